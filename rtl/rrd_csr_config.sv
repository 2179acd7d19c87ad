// Active configuration and status in the clk domain, the far end of the register transfer.
module rrd_csr_config
  import rrd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,            // rst_n only, holds configured and status
  input  logic                                 crossing_rst_n,   // either reset

  // held data from the csr_clk domain
  input  logic                                 transfer_request, // asynchronous
  input  logic [INTERVAL_BITS-1:0]             interval,
  input  logic [DURATION_BITS-1:0]             duration,
  input  logic [LIMIT_BITS-1:0]                limit,
  input  logic [HASH_MASKS-1:0][ROW_BITS-1:0]  mask,
  input  logic                                 load,
  input  logic                                 commit,
  input  logic [LANES-1:0]                     clear,

  // held data to the csr_clk domain
  output logic                                 transfer_ack,
  output logic [LANES-1:0]                     status_snapshot,
  output logic                                 pending_snapshot,

  // active configuration
  output logic                                 configured,
  output logic [INTERVAL_BITS-1:0]             active_interval,
  output logic [DURATION_BITS-1:0]             active_duration,
  output logic [LIMIT_BITS-1:0]                active_limit,
  output logic [HASH_MASKS-1:0][ROW_BITS-1:0]  active_mask,
  output logic                                 timer_restart,

  // hash commit
  output logic                                 commit_pending,
  input  logic                                 drained,

  // status
  input  logic [LANES-1:0]                     unknown_tag
);

  logic                                 request_synced;
  logic                                 serve;
  logic                                 load_all;
  logic                                 load_registers;
  logic                                 apply;
  logic [HASH_MASKS-1:0][ROW_BITS-1:0]  staged_mask;
  logic [LANES-1:0]                     status;

  rrd_sync u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (transfer_request),
    .q     (request_synced)
  );

  // TRANSFER
  // Every transfer is served in the cycle it is seen. Before the first load after
  // rst_n any transfer loads everything and applies the masks at once, because no
  // tag can be outstanding. After that only a write loads, and masks wait for a commit.
  assign serve = request_synced && !transfer_ack;
  assign load_all = serve && !configured;
  assign load_registers = serve && configured && load;
  assign apply = commit_pending && drained;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      transfer_ack <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (serve) begin
        transfer_ack <= 1'b1;
      end else if (!request_synced) begin
        transfer_ack <= 1'b0;
      end
      if (serve && configured && commit) begin
        commit_pending <= 1'b1;
      end else if (apply) begin
        commit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      status_snapshot <= status;
      pending_snapshot <= commit_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
      timer_restart <= 1'b0;
    end else begin
      if (load_all) begin
        configured <= 1'b1;
      end
      timer_restart <= load_all | (load_registers && (interval != active_interval));
    end
  end

  // ACTIVE CONFIGURATION
  // No reset here. Nothing reads these before the first load after rst_n, and a
  // reset that cuts a transfer must not change what the register side is reading back.
  always_ff @(posedge clk) begin
    if (load_all || load_registers) begin
      active_interval <= interval;
      active_duration <= duration;
      active_limit <= limit;
      staged_mask <= mask;
    end
    if (load_all) begin
      active_mask <= mask;
    end else if (apply) begin
      active_mask <= staged_mask;
    end
  end

  // STATUS
  // A new unknown tag wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~(serve ? clear : '0)) | unknown_tag;
    end
  end

endmodule
