module rrd_tb_csr_master (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  output int          errors
);

  localparam int CSR_RESET_MARGIN = 4;   // csr_ack falls within 3 csr_clk cycles of csr_rst_n
  localparam int MAIN_RESET_MARGIN = 5;  // and within 3 clk and 3 csr_clk cycles of rst_n
  localparam int RDATA_CLEAR = 3;        // csr_rdata clears up to 3 cycles after a reset
  localparam int TIMEOUT = 4000;       // csr_clk cycles
  localparam int READ_ACK = 6;         // csr_clk periods from csr_req to csr_ack
  localparam int WRITE_ACK = 6;
  localparam int RELOAD_ACK = 32;      // first access after a reset

  int   csr_reset_cycles;
  int   main_reset_cycles;
  logic previous_req;
  logic previous_ack;
  logic previous_write;
  logic settled;
  logic armed = 1'b0;
  int   since_reset = 0;               // csr_clk cycles since both resets were last high
  int   late_acks = 0;
  int   worst_read_ack = 0;
  int   worst_write_ack = 0;

  initial begin
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    errors = 0;
    csr_reset_cycles = 0;
    main_reset_cycles = 0;
    previous_req = 1'b0;
    previous_ack = 1'b0;
    settled = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t register port: %s", $time, text);
  endfunction

  // Four-phase access. The master belongs to the csr_clk domain, so csr_rst_n
  // ends the access at once; through rst_n alone the request is held.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic acked);
    int waited;
    int limit;
    logic reset_seen;
    acked = 1'b0;
    rdata = '0;
    @(posedge csr_clk);
    reset_seen = since_reset < 40;
    limit = write ? WRITE_ACK : READ_ACK;
    csr_req   <= 1'b1;
    csr_write <= write;
    csr_addr  <= address;
    csr_wdata <= wdata;
    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (csr_rst_n !== 1'b1) begin
        csr_req <= 1'b0;
        return;
      end
      if (rst_n !== 1'b1) begin
        reset_seen = 1'b1;
        waited = 0;
      end
      if (csr_ack === 1'b1) begin
        waited++;
        // Late acknowledges are counted and reported once at the end of the run.
        if (!reset_seen) begin
          if (write && waited > worst_write_ack) worst_write_ack = waited;
          if (!write && waited > worst_read_ack) worst_read_ack = waited;
        end
        if (waited > (reset_seen ? RELOAD_ACK + limit : limit)) late_acks++;
        break;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("no csr_ack for %s of 0x%03h after %0d cycles", write ? "write" : "read", address, TIMEOUT));
        csr_req <= 1'b0;
        return;
      end
    end
    rdata = csr_rdata;
    acked = 1'b1;
    csr_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (csr_ack !== 1'b1 || csr_rst_n !== 1'b1) break;
      if (++waited > TIMEOUT) begin
        fail($sformatf("csr_ack held high after csr_req fell, address 0x%03h", address));
        break;
      end
    end
  endtask

  function automatic void final_check();
    $display("BENCH register port: slowest acknowledge %0d cycles for a read, %0d for a write", worst_read_ack,
             worst_write_ack);
    if (late_acks > 0)
      fail($sformatf("%0d accesses acknowledged late (limits %0d cycles for a read, %0d for a write, %0d more after a reset)",
                     late_acks, READ_ACK, WRITE_ACK, RELOAD_ACK));
  endfunction

  // RESET AND PROTOCOL CHECKS
  always @(posedge csr_clk) begin
    if (csr_rst_n === 1'b0 || rst_n === 1'b0) armed = 1'b1;
    csr_reset_cycles  = (csr_rst_n !== 1'b1) ? csr_reset_cycles + 1 : 0;
    since_reset = (csr_rst_n !== 1'b1 || rst_n !== 1'b1) ? 0 : since_reset + 1;
    main_reset_cycles = (rst_n !== 1'b1) ? main_reset_cycles + 1 : 0;
    if ((csr_reset_cycles >= CSR_RESET_MARGIN || main_reset_cycles >= MAIN_RESET_MARGIN) && csr_ack !== 1'b0)
      fail($sformatf("csr_ack %b while a reset is asserted (csr_rst_n low %0d cycles, rst_n low %0d cycles)",
                     csr_ack, csr_reset_cycles, main_reset_cycles));
    if (armed && csr_reset_cycles == 0 && main_reset_cycles == 0) begin
      if (settled && $isunknown(csr_ack))
        fail("csr_ack unknown");
      if (settled && csr_ack === 1'b1 && previous_ack !== 1'b1 && previous_req !== 1'b1)
        fail("csr_ack rose without csr_req");
      if (settled && since_reset > RDATA_CLEAR && csr_rdata !== '0 && (csr_ack !== 1'b1 || previous_write === 1'b1))
        fail($sformatf("csr_rdata 0x%08h while csr_ack is %b after a %s", csr_rdata, csr_ack,
                       previous_write === 1'b1 ? "write" : "read"));
      settled = 1'b1;
    end
    previous_req = csr_req;
    previous_write = csr_write;
    previous_ack = csr_ack;
  end

endmodule
