// Reads one register some csr_clk periods after both resets end and waits out the handshake.
module netlist_csr_read #(
  parameter int          START   = 40,
  parameter logic [11:0] ADDRESS = 12'h000,
  parameter int          LIMIT   = 64
) (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        rst_n,
  input  logic        csr_ack,
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  output logic        done
);

  int waited;

  initial begin
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = ADDRESS;
    csr_wdata = '0;
    done      = 1'b0;
    wait (csr_rst_n === 1'b1 && rst_n === 1'b1);
    repeat (START) @(posedge csr_clk);
    csr_req <= 1'b1;
    for (waited = 0; waited < LIMIT && csr_ack !== 1'b1; waited++)
      @(posedge csr_clk);
    if (csr_ack !== 1'b1)
      $error("no csr_ack within %0d csr_clk periods of csr_req", LIMIT);
    csr_req <= 1'b0;
    for (waited = 0; waited < LIMIT && csr_ack !== 1'b0; waited++)
      @(posedge csr_clk);
    if (csr_ack !== 1'b0)
      $error("csr_ack still high %0d csr_clk periods after csr_req fell", LIMIT);
    done = 1'b1;
  end

endmodule
