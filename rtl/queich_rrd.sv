// Queich-RRD tile: front end, register block and the five partitions.
module queich_rrd
  import rrd_pkg::*;
(
  input  logic                        clk,
  input  logic                        csr_clk,
  input  logic                        rst_n,
  input  logic                        csr_rst_n,
  input  logic                        scan_en,
  input  logic [TOP_CHAINS-1:0]       scan_in,
  output logic [TOP_CHAINS-1:0]       scan_out,

  // request ports
  input  logic                        req0_valid,
  output logic                        req0_ready,
  input  logic [63:0]                 req0_data,
  input  logic                        req1_valid,
  output logic                        req1_ready,
  input  logic [63:0]                 req1_data,

  // release ports
  output logic                        rel0_valid,
  output logic [TAG_BITS-1:0]         rel0_tag,
  output logic [ID_BITS-1:0]          rel0_id,
  output logic                        rel0_write,
  output logic [WBUF_BITS-1:0]        rel0_wbuf,
  output logic                        rel1_valid,
  output logic [TAG_BITS-1:0]         rel1_tag,
  output logic [ID_BITS-1:0]          rel1_id,
  output logic                        rel1_write,
  output logic [WBUF_BITS-1:0]        rel1_wbuf,

  // register port
  input  logic                        csr_req,
  input  logic                        csr_write,
  input  logic [CSR_ADDRESS_BITS-1:0] csr_addr,
  input  logic [CSR_DATA_BITS-1:0]    csr_wdata,
  output logic                        csr_ack,
  output logic [CSR_DATA_BITS-1:0]    csr_rdata,

  // command lane 0
  output logic                        cmd0_valid,
  output logic                        cmd0_refresh,
  output logic [BANK_BITS-1:0]        cmd0_bank,
  output logic [ROW_BITS-1:0]         cmd0_row,
  output logic [COLUMN_BITS-1:0]      cmd0_column,
  output logic                        cmd0_write,
  output logic [WBUF_BITS-1:0]        cmd0_wbuf,
  output logic [TAG_BITS-1:0]         cmd0_tag,
  input  logic                        cpl0_valid,
  input  logic [TAG_BITS-1:0]         cpl0_tag,
  input  logic                        cpl0_refresh,

  // command lane 1
  output logic                        cmd1_valid,
  output logic                        cmd1_refresh,
  output logic [BANK_BITS-1:0]        cmd1_bank,
  output logic [ROW_BITS-1:0]         cmd1_row,
  output logic [COLUMN_BITS-1:0]      cmd1_column,
  output logic                        cmd1_write,
  output logic [WBUF_BITS-1:0]        cmd1_wbuf,
  output logic [TAG_BITS-1:0]         cmd1_tag,
  input  logic                        cpl1_valid,
  input  logic [TAG_BITS-1:0]         cpl1_tag,
  input  logic                        cpl1_refresh,

  // command lane 2
  output logic                        cmd2_valid,
  output logic                        cmd2_refresh,
  output logic [BANK_BITS-1:0]        cmd2_bank,
  output logic [ROW_BITS-1:0]         cmd2_row,
  output logic [COLUMN_BITS-1:0]      cmd2_column,
  output logic                        cmd2_write,
  output logic [WBUF_BITS-1:0]        cmd2_wbuf,
  output logic [TAG_BITS-1:0]         cmd2_tag,
  input  logic                        cpl2_valid,
  input  logic [TAG_BITS-1:0]         cpl2_tag,
  input  logic                        cpl2_refresh,

  // command lane 3
  output logic                        cmd3_valid,
  output logic                        cmd3_refresh,
  output logic [BANK_BITS-1:0]        cmd3_bank,
  output logic [ROW_BITS-1:0]         cmd3_row,
  output logic [COLUMN_BITS-1:0]      cmd3_column,
  output logic                        cmd3_write,
  output logic [WBUF_BITS-1:0]        cmd3_wbuf,
  output logic [TAG_BITS-1:0]         cmd3_tag,
  input  logic                        cpl3_valid,
  input  logic [TAG_BITS-1:0]         cpl3_tag,
  input  logic                        cpl3_refresh
);

  // Reset copies of the clk domain, one per destination.
  localparam int RESET_REDIRECTOR = 0;
  localparam int RESET_ORDERING = 4;
  localparam int RESET_FRONT_END = 5;
  localparam int RESET_COPIES = 6;

  logic                                clk_domain_rst_n;
  logic                                clk_remote_rst_n;
  logic [RESET_COPIES-1:0]             clk_local_rst_n;
  logic                                clk_crossing_rst_n;
  logic                                csr_domain_rst_n;
  logic                                csr_remote_rst_n;
  logic                                csr_local_rst_n;
  logic                                csr_crossing_rst_n;

  logic                                transfer_request;
  logic                                transfer_ack;
  logic [INTERVAL_BITS-1:0]            csr_interval;
  logic [DURATION_BITS-1:0]            csr_duration;
  logic [LIMIT_BITS-1:0]               csr_limit;
  logic [HASH_MASKS-1:0][ROW_BITS-1:0] csr_mask;
  logic                                csr_load;
  logic                                csr_commit;
  logic [LANES-1:0]                    csr_clear;
  logic [LANES-1:0]                    status_snapshot;
  logic                                pending_snapshot;
  logic                                configured;
  logic [INTERVAL_BITS-1:0]            active_interval;
  logic [DURATION_BITS-1:0]            active_duration;
  logic [LIMIT_BITS-1:0]               active_limit;
  logic [HASH_MASKS-1:0][ROW_BITS-1:0] active_mask;
  logic                                timer_restart;
  logic                                commit_pending;
  logic                                drained;
  logic                                req_ready;

  logic                                alloc0_valid;
  logic [TAG_BITS-1:0]                 alloc0_tag;
  logic [ID_BITS-1:0]                  alloc0_id;
  logic                                alloc0_write;
  logic [WBUF_BITS-1:0]                alloc0_wbuf;
  logic                                alloc1_valid;
  logic [TAG_BITS-1:0]                 alloc1_tag;
  logic [ID_BITS-1:0]                  alloc1_id;
  logic                                alloc1_write;
  logic [WBUF_BITS-1:0]                alloc1_wbuf;
  logic [TAG_SRAMS-1:0]                free_valid;
  logic [TAG_SRAMS-1:0][6:0]           free_tag;

  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0][BANK_BITS-1:0]     lane_bank;
  logic [LANES-1:0][ROW_BITS-1:0]      lane_row;
  logic [LANES-1:0][COLUMN_BITS-1:0]   lane_column;
  logic [LANES-1:0]                    lane_write;
  logic [LANES-1:0][WBUF_BITS-1:0]     lane_wbuf;
  logic [LANES-1:0][TAG_BITS-1:0]      lane_tag;
  logic [LANES-1:0]                    lane_credit;
  logic [LANES-1:0]                    refresh_due;
  logic [LANES-1:0]                    unknown_tag;
  logic [LANES-1:0]                    done_valid;
  logic [LANES-1:0][TAG_BITS-1:0]      done_tag;
  logic [LANES-1:0]                    repeated_valid;
  logic [LANES-1:0][TAG_BITS-1:0]      repeated_tag;
  logic [LANES:0][PARTITION_CHAINS-1:0] chain;

  // RESETS
  rrd_reset_sync #(.COPIES(RESET_COPIES)) u_reset_clk (
    .clk               (clk),
    .raw_rst_n         (rst_n),
    .remote_rst_n      (csr_domain_rst_n),
    .domain_rst_n      (clk_domain_rst_n),
    .remote_sync_rst_n (clk_remote_rst_n),
    .local_rst_n       (clk_local_rst_n),
    .crossing_rst_n    (clk_crossing_rst_n)
  );

  rrd_reset_sync #(.COPIES(1)) u_reset_csr (
    .clk               (csr_clk),
    .raw_rst_n         (csr_rst_n),
    .remote_rst_n      (clk_domain_rst_n),
    .domain_rst_n      (csr_domain_rst_n),
    .remote_sync_rst_n (csr_remote_rst_n),
    .local_rst_n       (csr_local_rst_n),
    .crossing_rst_n    (csr_crossing_rst_n)
  );

  // REGISTER BLOCK
  rrd_csr u_csr (
    .csr_clk          (csr_clk),
    .rst_n            (csr_local_rst_n),
    .crossing_rst_n   (csr_crossing_rst_n),
    .ack_enable       (csr_domain_rst_n & csr_remote_rst_n),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .transfer_request (transfer_request),
    .interval         (csr_interval),
    .duration         (csr_duration),
    .limit            (csr_limit),
    .mask             (csr_mask),
    .load             (csr_load),
    .commit           (csr_commit),
    .clear            (csr_clear),
    .transfer_ack     (transfer_ack),
    .active_interval  (active_interval),
    .active_duration  (active_duration),
    .active_limit     (active_limit),
    .active_mask      (active_mask),
    .status           (status_snapshot),
    .commit_pending   (pending_snapshot)
  );

  rrd_csr_config u_config (
    .clk              (clk),
    .rst_n            (clk_local_rst_n[RESET_FRONT_END]),
    .crossing_rst_n   (clk_crossing_rst_n),
    .transfer_request (transfer_request),
    .interval         (csr_interval),
    .duration         (csr_duration),
    .limit            (csr_limit),
    .mask             (csr_mask),
    .load             (csr_load),
    .commit           (csr_commit),
    .clear            (csr_clear),
    .transfer_ack     (transfer_ack),
    .status_snapshot  (status_snapshot),
    .pending_snapshot (pending_snapshot),
    .configured       (configured),
    .active_interval  (active_interval),
    .active_duration  (active_duration),
    .active_limit     (active_limit),
    .active_mask      (active_mask),
    .timer_restart    (timer_restart),
    .commit_pending   (commit_pending),
    .drained          (drained),
    .unknown_tag      (unknown_tag)
  );

  // FRONT END
  // Both ports share one ready, taken low at once by the synchronized reset.
  assign req0_ready = req_ready;
  assign req1_ready = req_ready;

  rrd_front_end u_front_end (
    .clk            (clk),
    .rst_n          (clk_local_rst_n[RESET_FRONT_END]),
    .port_enable    (clk_domain_rst_n),
    .req0_valid     (req0_valid),
    .req0_data      (req0_data),
    .req1_valid     (req1_valid),
    .req1_data      (req1_data),
    .req_ready      (req_ready),
    .configured     (configured),
    .commit_pending (commit_pending),
    .mask           (active_mask),
    .drained        (drained),
    .free_valid     (free_valid),
    .free_tag       (free_tag),
    .alloc0_valid   (alloc0_valid),
    .alloc0_tag     (alloc0_tag),
    .alloc0_id      (alloc0_id),
    .alloc0_write   (alloc0_write),
    .alloc0_wbuf    (alloc0_wbuf),
    .alloc1_valid   (alloc1_valid),
    .alloc1_tag     (alloc1_tag),
    .alloc1_id      (alloc1_id),
    .alloc1_write   (alloc1_write),
    .alloc1_wbuf    (alloc1_wbuf),
    .rel0_valid     (rel0_valid),
    .rel1_valid     (rel1_valid),
    .lane_valid     (lane_valid),
    .lane_bank      (lane_bank),
    .lane_row       (lane_row),
    .lane_column    (lane_column),
    .lane_write     (lane_write),
    .lane_wbuf      (lane_wbuf),
    .lane_tag       (lane_tag),
    .lane_credit    (lane_credit)
  );

  // REFRESH TIMERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_timer
    rrd_refresh_timer #(.INDEX(lane)) u_timer (
      .clk      (clk),
      .rst_n    (clk_local_rst_n[RESET_FRONT_END]),
      .restart  (timer_restart),
      .interval (active_interval),
      .due      (refresh_due[lane])
    );
  end

  // OUTGOING TAG REPEATERS
  always_ff @(posedge clk) begin
    repeated_tag <= done_tag;
  end

  always_ff @(posedge clk) begin
    if (!clk_local_rst_n[RESET_FRONT_END]) begin
      repeated_valid <= '0;
    end else begin
      repeated_valid <= done_valid;
    end
  end

  // REDIRECTORS
  // The top's own flops and the csr_clk chain (scan_in[8], scan_out[8]) are stitched in layout.
  assign chain[0] = scan_in[PARTITION_CHAINS-1:0];

  rrd_redirector u_redirector_0 (
    .clk                  (clk),
    .rst_n                (clk_local_rst_n[RESET_REDIRECTOR + 0]),
    .scan_en              (scan_en),
    .scan_in              (chain[0]),
    .scan_out             (chain[1]),
    .req_valid            (lane_valid[0]),
    .req_bank             (lane_bank[0]),
    .req_row              (lane_row[0]),
    .req_column           (lane_column[0]),
    .req_write            (lane_write[0]),
    .req_wbuf             (lane_wbuf[0]),
    .req_tag              (lane_tag[0]),
    .req_credit           (lane_credit[0]),
    .refresh_due          (refresh_due[0]),
    .cfg_refresh_duration (active_duration),
    .cfg_postpone_limit   (active_limit),
    .done_valid           (done_valid[0]),
    .done_tag             (done_tag[0]),
    .unknown_tag          (unknown_tag[0]),
    .cmd_valid            (cmd0_valid),
    .cmd_refresh          (cmd0_refresh),
    .cmd_bank             (cmd0_bank),
    .cmd_row              (cmd0_row),
    .cmd_column           (cmd0_column),
    .cmd_write            (cmd0_write),
    .cmd_wbuf             (cmd0_wbuf),
    .cmd_tag              (cmd0_tag),
    .cpl_valid            (cpl0_valid),
    .cpl_tag              (cpl0_tag),
    .cpl_refresh          (cpl0_refresh)
  );

  rrd_redirector u_redirector_1 (
    .clk                  (clk),
    .rst_n                (clk_local_rst_n[RESET_REDIRECTOR + 1]),
    .scan_en              (scan_en),
    .scan_in              (chain[1]),
    .scan_out             (chain[2]),
    .req_valid            (lane_valid[1]),
    .req_bank             (lane_bank[1]),
    .req_row              (lane_row[1]),
    .req_column           (lane_column[1]),
    .req_write            (lane_write[1]),
    .req_wbuf             (lane_wbuf[1]),
    .req_tag              (lane_tag[1]),
    .req_credit           (lane_credit[1]),
    .refresh_due          (refresh_due[1]),
    .cfg_refresh_duration (active_duration),
    .cfg_postpone_limit   (active_limit),
    .done_valid           (done_valid[1]),
    .done_tag             (done_tag[1]),
    .unknown_tag          (unknown_tag[1]),
    .cmd_valid            (cmd1_valid),
    .cmd_refresh          (cmd1_refresh),
    .cmd_bank             (cmd1_bank),
    .cmd_row              (cmd1_row),
    .cmd_column           (cmd1_column),
    .cmd_write            (cmd1_write),
    .cmd_wbuf             (cmd1_wbuf),
    .cmd_tag              (cmd1_tag),
    .cpl_valid            (cpl1_valid),
    .cpl_tag              (cpl1_tag),
    .cpl_refresh          (cpl1_refresh)
  );

  rrd_redirector u_redirector_2 (
    .clk                  (clk),
    .rst_n                (clk_local_rst_n[RESET_REDIRECTOR + 2]),
    .scan_en              (scan_en),
    .scan_in              (chain[2]),
    .scan_out             (chain[3]),
    .req_valid            (lane_valid[2]),
    .req_bank             (lane_bank[2]),
    .req_row              (lane_row[2]),
    .req_column           (lane_column[2]),
    .req_write            (lane_write[2]),
    .req_wbuf             (lane_wbuf[2]),
    .req_tag              (lane_tag[2]),
    .req_credit           (lane_credit[2]),
    .refresh_due          (refresh_due[2]),
    .cfg_refresh_duration (active_duration),
    .cfg_postpone_limit   (active_limit),
    .done_valid           (done_valid[2]),
    .done_tag             (done_tag[2]),
    .unknown_tag          (unknown_tag[2]),
    .cmd_valid            (cmd2_valid),
    .cmd_refresh          (cmd2_refresh),
    .cmd_bank             (cmd2_bank),
    .cmd_row              (cmd2_row),
    .cmd_column           (cmd2_column),
    .cmd_write            (cmd2_write),
    .cmd_wbuf             (cmd2_wbuf),
    .cmd_tag              (cmd2_tag),
    .cpl_valid            (cpl2_valid),
    .cpl_tag              (cpl2_tag),
    .cpl_refresh          (cpl2_refresh)
  );

  rrd_redirector u_redirector_3 (
    .clk                  (clk),
    .rst_n                (clk_local_rst_n[RESET_REDIRECTOR + 3]),
    .scan_en              (scan_en),
    .scan_in              (chain[3]),
    .scan_out             (chain[4]),
    .req_valid            (lane_valid[3]),
    .req_bank             (lane_bank[3]),
    .req_row              (lane_row[3]),
    .req_column           (lane_column[3]),
    .req_write            (lane_write[3]),
    .req_wbuf             (lane_wbuf[3]),
    .req_tag              (lane_tag[3]),
    .req_credit           (lane_credit[3]),
    .refresh_due          (refresh_due[3]),
    .cfg_refresh_duration (active_duration),
    .cfg_postpone_limit   (active_limit),
    .done_valid           (done_valid[3]),
    .done_tag             (done_tag[3]),
    .unknown_tag          (unknown_tag[3]),
    .cmd_valid            (cmd3_valid),
    .cmd_refresh          (cmd3_refresh),
    .cmd_bank             (cmd3_bank),
    .cmd_row              (cmd3_row),
    .cmd_column           (cmd3_column),
    .cmd_write            (cmd3_write),
    .cmd_wbuf             (cmd3_wbuf),
    .cmd_tag              (cmd3_tag),
    .cpl_valid            (cpl3_valid),
    .cpl_tag              (cpl3_tag),
    .cpl_refresh          (cpl3_refresh)
  );

  // ORDERING
  rrd_ordering u_ordering (
    .clk          (clk),
    .rst_n        (clk_local_rst_n[RESET_ORDERING]),
    .scan_en      (scan_en),
    .scan_in      (chain[LANES]),
    .scan_out     (scan_out[PARTITION_CHAINS-1:0]),
    .alloc0_valid (alloc0_valid),
    .alloc0_tag   (alloc0_tag),
    .alloc0_id    (alloc0_id),
    .alloc0_write (alloc0_write),
    .alloc0_wbuf  (alloc0_wbuf),
    .alloc1_valid (alloc1_valid),
    .alloc1_tag   (alloc1_tag),
    .alloc1_id    (alloc1_id),
    .alloc1_write (alloc1_write),
    .alloc1_wbuf  (alloc1_wbuf),
    .free_valid   (free_valid),
    .free_tag0    (free_tag[0]),
    .free_tag1    (free_tag[1]),
    .free_tag2    (free_tag[2]),
    .free_tag3    (free_tag[3]),
    .done_valid   (repeated_valid),
    .done_tag0    (repeated_tag[0]),
    .done_tag1    (repeated_tag[1]),
    .done_tag2    (repeated_tag[2]),
    .done_tag3    (repeated_tag[3]),
    .rel0_valid   (rel0_valid),
    .rel0_tag     (rel0_tag),
    .rel0_id      (rel0_id),
    .rel0_write   (rel0_write),
    .rel0_wbuf    (rel0_wbuf),
    .rel1_valid   (rel1_valid),
    .rel1_tag     (rel1_tag),
    .rel1_id      (rel1_id),
    .rel1_write   (rel1_write),
    .rel1_wbuf    (rel1_wbuf)
  );

  assign scan_out[TOP_CHAINS-1] = 1'b0;

endmodule
