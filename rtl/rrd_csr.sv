// Register block on csr_clk, with the request side of the transfer to the clk domain.
module rrd_csr
  import rrd_pkg::*;
(
  input  logic                                       csr_clk,
  input  logic                                       rst_n,            // csr_rst_n only, holds the registers
  input  logic                                       crossing_rst_n,   // either reset
  input  logic                                       ack_enable,       // both synchronized resets released

  // register port
  input  logic                                       csr_req,
  input  logic                                       csr_write,
  input  logic [CSR_ADDRESS_BITS-1:0]                csr_addr,
  input  logic [CSR_DATA_BITS-1:0]                   csr_wdata,
  output logic                                       csr_ack,
  output logic [CSR_DATA_BITS-1:0]                   csr_rdata,

  // held data to the clk domain
  output logic                                       transfer_request,
  output logic [INTERVAL_BITS-1:0]                   interval,
  output logic [DURATION_BITS-1:0]                   duration,
  output logic [LIMIT_BITS-1:0]                      limit,
  output logic [HASH_MASKS-1:0][ROW_BITS-1:0]        mask,             // staged masks
  output logic                                       load,
  output logic                                       commit,
  output logic [LANES-1:0]                           clear,

  // held data from the clk domain
  input  logic                                       transfer_ack,     // asynchronous
  input  logic [INTERVAL_BITS-1:0]                   active_interval,
  input  logic [DURATION_BITS-1:0]                   active_duration,
  input  logic [LIMIT_BITS-1:0]                      active_limit,
  input  logic [HASH_MASKS-1:0][ROW_BITS-1:0]        active_mask,
  input  logic [LANES-1:0]                           status,
  input  logic                                       commit_pending
);

  // REGISTER MAP
  localparam logic [CSR_ADDRESS_BITS-1:0] ADDRESS_INTERVAL = 12'h000;
  localparam logic [CSR_ADDRESS_BITS-1:0] ADDRESS_DURATION = 12'h004;
  localparam logic [CSR_ADDRESS_BITS-1:0] ADDRESS_LIMIT = 12'h008;
  localparam logic [CSR_ADDRESS_BITS-1:0] ADDRESS_MASK = 12'h010;
  localparam logic [CSR_ADDRESS_BITS-1:0] ADDRESS_COMMIT = 12'h028;
  localparam logic [CSR_ADDRESS_BITS-1:0] ADDRESS_STATUS = 12'h02C;

  localparam logic [INTERVAL_BITS-1:0] RESET_INTERVAL = 16'd207;
  localparam logic [DURATION_BITS-1:0] RESET_DURATION = 8'd136;
  localparam logic [LIMIT_BITS-1:0] RESET_LIMIT = 4'd8;

  typedef enum logic [2:0] {
    RESYNC,          // first transfer after any reset
    RESYNC_WAIT,
    IDLE,
    REQUEST,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t                     state;
  logic                       ack_synced;
  logic                       start;
  logic                       reload;
  logic                       write_interval;
  logic                       write_duration;
  logic                       write_limit;
  logic [HASH_MASKS-1:0]      write_mask;
  logic [ROW_BITS-1:0]        read_value;      // no register is wider than 16 bits
  logic [ROW_BITS-1:0]        read_register;
  logic                       ack_register;

  rrd_sync u_ack_sync (
    .clk   (csr_clk),
    .rst_n (crossing_rst_n),
    .d     (transfer_ack),
    .q     (ack_synced)
  );

  // ACCESS DECODE
  // A new access starts only once the clk side has dropped the acknowledge of the
  // previous transfer.
  assign start = (state == IDLE) && csr_req && !ack_synced;
  assign reload = (state == RESYNC_WAIT) && ack_synced;

  assign write_interval = start && csr_write && (csr_addr == ADDRESS_INTERVAL);
  assign write_duration = start && csr_write && (csr_addr == ADDRESS_DURATION);
  assign write_limit = start && csr_write && (csr_addr == ADDRESS_LIMIT);

  always_comb begin
    for (int i = 0; i < HASH_MASKS; i++) begin
      write_mask[i] = start && csr_write && (csr_addr == ADDRESS_MASK + CSR_ADDRESS_BITS'(4 * i));
    end
  end

  // REGISTERS
  // Only csr_rst_n clears them. After any reset the first transfer reloads them from
  // the active configuration, which the clk side keeps through csr_rst_n.
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      interval <= RESET_INTERVAL;
      duration <= RESET_DURATION;
      limit <= RESET_LIMIT;
      mask <= '0;
    end else if (reload) begin
      interval <= active_interval;
      duration <= active_duration;
      limit <= active_limit;
      mask <= active_mask;
    end else begin
      if (write_interval) begin
        interval <= csr_wdata[INTERVAL_BITS-1:0];
      end
      if (write_duration) begin
        duration <= csr_wdata[DURATION_BITS-1:0];
      end
      if (write_limit) begin
        limit <= csr_wdata[LIMIT_BITS-1:0];
      end
      for (int i = 0; i < HASH_MASKS; i++) begin
        if (write_mask[i]) begin
          mask[i] <= csr_wdata[ROW_BITS-1:0];
        end
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    if (csr_addr == ADDRESS_INTERVAL) begin
      read_value = interval;
    end
    if (csr_addr == ADDRESS_DURATION) begin
      read_value[DURATION_BITS-1:0] = duration;
    end
    if (csr_addr == ADDRESS_LIMIT) begin
      read_value[LIMIT_BITS-1:0] = limit;
    end
    for (int i = 0; i < HASH_MASKS; i++) begin
      if (csr_addr == ADDRESS_MASK + CSR_ADDRESS_BITS'(4 * i)) begin
        read_value = mask[i];
      end
    end
    if (csr_addr == ADDRESS_COMMIT) begin
      read_value[0] = commit_pending;
    end
    if (csr_addr == ADDRESS_STATUS) begin
      read_value[LANES-1:0] = status;
    end
  end

  // TRANSFER AND HANDSHAKE
  // The command fields and registers change one cycle before the request rises, so
  // the held data is settled when the clk side sees the request.
  always_ff @(posedge csr_clk) begin
    if (!crossing_rst_n) begin
      state <= RESYNC;
      transfer_request <= 1'b0;
      load <= 1'b0;
      commit <= 1'b0;
      clear <= '0;
      ack_register <= 1'b0;
      read_register <= '0;
    end else begin
      case (state)
        RESYNC: begin
          if (!ack_synced) begin
            transfer_request <= 1'b1;
            state <= RESYNC_WAIT;
          end
        end
        RESYNC_WAIT: begin
          if (ack_synced) begin
            transfer_request <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            load <= write_interval | write_duration | write_limit | (|write_mask) | (csr_write && (csr_addr == ADDRESS_COMMIT));
            commit <= csr_write && (csr_addr == ADDRESS_COMMIT) && csr_wdata[0];
            clear <= (csr_write && (csr_addr == ADDRESS_STATUS)) ? csr_wdata[LANES-1:0] : '0;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          transfer_request <= 1'b1;
          state <= WAIT;
        end
        WAIT: begin
          if (ack_synced) begin
            transfer_request <= 1'b0;
            ack_register <= 1'b1;
            read_register <= csr_write ? '0 : read_value;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!csr_req) begin
            ack_register <= 1'b0;
            read_register <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign csr_ack = ack_register & ack_enable;
  assign csr_rdata = {{(CSR_DATA_BITS - ROW_BITS){1'b0}}, read_register};

endmodule
