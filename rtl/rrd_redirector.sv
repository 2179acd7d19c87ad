// Redirector partition: checks each request of one pseudo-channel and issues it, defers it or drains it.
module rrd_redirector
  import rrd_pkg::*;
#(
  parameter int WINDOW_DEPTH = 48,  // set from the first synthesis, nearest the planned size
  parameter int REFRESH_LEAD = 4,
  parameter int DRAIN_STARVE_LIMIT = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  // requests
  input  logic                     req_valid,
  input  logic [BANK_BITS-1:0]     req_bank,
  input  logic [ROW_BITS-1:0]      req_row,
  input  logic [COLUMN_BITS-1:0]   req_column,
  input  logic                     req_write,
  input  logic [WBUF_BITS-1:0]     req_wbuf,
  input  logic [TAG_BITS-1:0]      req_tag,
  output logic                     req_credit,

  // refresh and configuration
  input  logic                     refresh_due,
  input  logic [DURATION_BITS-1:0] cfg_refresh_duration,
  input  logic [LIMIT_BITS-1:0]    cfg_postpone_limit,

  // outgoing tags
  output logic                     done_valid,
  output logic [TAG_BITS-1:0]      done_tag,
  output logic                     unknown_tag,

  // command lane
  output logic                     cmd_valid,
  output logic                     cmd_refresh,
  output logic [BANK_BITS-1:0]     cmd_bank,
  output logic [ROW_BITS-1:0]      cmd_row,
  output logic [COLUMN_BITS-1:0]   cmd_column,
  output logic                     cmd_write,
  output logic [WBUF_BITS-1:0]     cmd_wbuf,
  output logic [TAG_BITS-1:0]      cmd_tag,

  // completions
  input  logic                     cpl_valid,
  input  logic [TAG_BITS-1:0]      cpl_tag,
  input  logic                     cpl_refresh
);

  localparam int INDEX_BITS = $clog2(WINDOW_DEPTH);
  localparam int BUFFER_DEPTH = 4;
  localparam int STARVE_BITS = $clog2(DRAIN_STARVE_LIMIT + 1);

  typedef struct packed {
    logic [BANK_BITS-1:0]   bank;
    logic [ROW_BITS-1:0]    row;
    logic [COLUMN_BITS-1:0] column;
    logic                   write;
    logic [WBUF_BITS-1:0]   wbuf;
    logic [TAG_BITS-1:0]    tag;
  } request_t;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic                     refresh_due_q;
  logic [DURATION_BITS-1:0] duration_q;
  logic [LIMIT_BITS-1:0]    limit_q;
  logic                     cpl_valid_q;
  logic [TAG_BITS-1:0]      cpl_tag_q;
  logic                     cpl_refresh_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_due_q <= 1'b0;
      duration_q <= '0;
      limit_q <= '0;
      cpl_valid_q <= 1'b0;
      cpl_tag_q <= '0;
      cpl_refresh_q <= 1'b0;
    end else begin
      refresh_due_q <= refresh_due;
      duration_q <= cfg_refresh_duration;
      limit_q <= cfg_postpone_limit;
      cpl_valid_q <= cpl_valid;
      cpl_tag_q <= cpl_tag;
      cpl_refresh_q <= cpl_refresh;
    end
  end

  // INPUT BUFFER
  // Entry 0 is the head, so the check reads a register with no select in front of it.
  request_t                    incoming;
  request_t [BUFFER_DEPTH-1:0] buffer;
  logic [BUFFER_DEPTH-1:0]     buffer_valid;
  request_t [BUFFER_DEPTH-1:0] shifted;
  logic [BUFFER_DEPTH-1:0]     shifted_valid;
  logic [BUFFER_DEPTH-1:0]     buffer_load;
  logic                        buffer_pop;
  request_t                    head;
  logic                        head_valid;

  assign incoming.bank = req_bank;
  assign incoming.row = req_row;
  assign incoming.column = req_column;
  assign incoming.write = req_write;
  assign incoming.wbuf = req_wbuf;
  assign incoming.tag = req_tag;

  always_comb begin
    if (buffer_pop) begin
      shifted = {buffer[BUFFER_DEPTH-1], buffer[BUFFER_DEPTH-1:1]};
      shifted_valid = {1'b0, buffer_valid[BUFFER_DEPTH-1:1]};
    end else begin
      shifted = buffer;
      shifted_valid = buffer_valid;
    end
    buffer_load[0] = req_valid & ~shifted_valid[0];
    for (int i = 1; i < BUFFER_DEPTH; i++) begin
      buffer_load[i] = req_valid & shifted_valid[i-1] & ~shifted_valid[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= shifted_valid | buffer_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      buffer[i] <= buffer_load[i] ? incoming : shifted[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= buffer_pop;
    end
  end

  assign head = buffer[0];
  assign head_valid = buffer_valid[0];

  // UNITS
  logic                   check_hit;
  logic                   check_block;
  logic                   window_free;
  logic [INDEX_BITS-1:0]  alloc_index;
  logic                   alloc_valid;
  logic [BANK_BITS-1:0]   alloc_bank;
  logic                   drain_compare;
  logic                   drain_cancel;
  logic                   drain_hit;
  logic [BANKS-1:0]       bank_blocked;
  logic [BANKS-1:0]       window_occupied;
  logic                   drain_request;
  logic [BANK_BITS-1:0]   pick_bank;
  logic                   pick_repeats;
  logic [BANKS-1:0]       queue_occupied;
  logic [BANKS-1:0]       queue_full;
  logic [BANKS-1:0][4:0]  queue_count;
  logic [ROW_BITS-1:0]    drain_row;
  logic [COLUMN_BITS-1:0] drain_column;
  logic                   drain_write;
  logic [WBUF_BITS-1:0]   drain_wbuf;
  logic [TAG_BITS-1:0]    drain_tag;
  logic                   refresh_request;
  logic [BANK_BITS-1:0]   refresh_bank;
  logic [BANKS-1:0]       closed;

  // ISSUE REGISTER
  logic                   issue_refresh;
  logic                   issue_request;
  logic                   issue_drain;
  logic                   issue_cancel;    // drain of a bank rewound in its pick cycle
  request_t               issue;
  logic [INDEX_BITS-1:0]  issue_index;

  // CHECK
  logic defer;
  logic defer_go;
  logic check_request;
  logic head_inflight;

  // A drain of the same bank picked in the last cycle has no address in the window yet,
  // so the request defers behind it.
  assign head_inflight = issue_drain & (issue.bank == head.bank);
  assign defer = closed[head.bank] | queue_occupied[head.bank] | head_inflight | check_hit;
  assign defer_go = head_valid & defer & ~queue_full[head.bank];
  assign check_request = head_valid & ~defer;
  assign check_block = head_valid & ~queue_full[head.bank];

  // SLOT GRANT
  // The slot granted here loads the command register at the end of the next cycle.
  logic [STARVE_BITS-1:0] starve_count;
  logic                   drain_first;
  logic                   slot_open;
  logic                   grant_refresh;
  logic                   grant_check;
  logic                   grant_drain;

  assign drain_first = starve_count == STARVE_BITS'(DRAIN_STARVE_LIMIT);
  assign slot_open = ~refresh_request & window_free;
  assign grant_refresh = refresh_request;
  assign grant_drain = slot_open & drain_request & (drain_first | ~check_request);
  assign grant_check = slot_open & check_request & ~(drain_first & drain_request);
  assign buffer_pop = grant_check | defer_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
    end else if (grant_drain) begin
      starve_count <= '0;
    end else if (grant_check & drain_request & ~drain_first) begin
      starve_count <= starve_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_refresh <= 1'b0;
      issue_request <= 1'b0;
      issue_drain <= 1'b0;
      issue_cancel <= 1'b0;
    end else begin
      issue_refresh <= grant_refresh;
      issue_request <= grant_check;
      issue_drain <= grant_drain;
      issue_cancel <= grant_drain & drain_compare & drain_hit & pick_repeats;
    end
  end

  always_ff @(posedge clk) begin
    issue.bank <= grant_refresh ? refresh_bank : alloc_bank;
    issue.row <= head.row;
    issue.column <= head.column;
    issue.write <= head.write;
    issue.wbuf <= head.wbuf;
    issue.tag <= head.tag;
    issue_index <= alloc_index;
  end

  // WINDOW
  assign alloc_valid = grant_check | grant_drain;
  assign alloc_bank = grant_check ? head.bank : pick_bank;
  assign drain_compare = issue_drain & ~issue_cancel;
  assign drain_cancel = issue_drain & issue_cancel;

  rrd_redirector_window #(.DEPTH(WINDOW_DEPTH)) u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .check_bank    (head.bank),
    .check_row     (head.row),
    .check_column  (head.column),
    .check_write   (head.write),
    .check_hit     (check_hit),
    .check_block   (check_block),
    .free_any      (window_free),
    .alloc_index   (alloc_index),
    .alloc_valid   (alloc_valid),
    .alloc_known   (grant_check),
    .alloc_bank    (alloc_bank),
    .alloc_row     (head.row),
    .alloc_column  (head.column),
    .alloc_write   (head.write),
    .alloc_tag     (head.tag),
    .drain_valid   (drain_compare),
    .drain_cancel  (drain_cancel),
    .drain_index   (issue_index),
    .drain_bank    (issue.bank),
    .drain_row     (drain_row),
    .drain_column  (drain_column),
    .drain_write   (drain_write),
    .drain_tag     (drain_tag),
    .drain_hit     (drain_hit),
    .cpl_valid     (cpl_valid_q),
    .cpl_tag       (cpl_tag_q),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .unknown_tag   (unknown_tag),
    .bank_blocked  (bank_blocked),
    .bank_occupied (window_occupied)
  );

  // DEFERRED QUEUES
  rrd_redirector_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_valid    (defer_go),
    .push_bank     (head.bank),
    .push_row      (head.row),
    .push_column   (head.column),
    .push_write    (head.write),
    .push_wbuf     (head.wbuf),
    .push_tag      (head.tag),
    .closed        (closed),
    .blocked       (bank_blocked),
    .drain_request (drain_request),
    .pick_bank     (pick_bank),
    .pick_repeats  (pick_repeats),
    .drain_grant   (grant_drain),
    .rewind        (drain_hit),
    .occupied      (queue_occupied),
    .full          (queue_full),
    .count         (queue_count),
    .drain_row     (drain_row),
    .drain_column  (drain_column),
    .drain_write   (drain_write),
    .drain_wbuf    (drain_wbuf),
    .drain_tag     (drain_tag)
  );

  // REFRESH
  rrd_redirector_refresh #(.REFRESH_LEAD(REFRESH_LEAD)) u_refresh (
    .clk                  (clk),
    .rst_n                (rst_n),
    .refresh_due          (refresh_due_q),
    .cfg_refresh_duration (duration_q),
    .cfg_postpone_limit   (limit_q),
    .cpl_refresh          (cpl_refresh_q),
    .queue_count          (queue_count),
    .queue_occupied       (queue_occupied),
    .window_occupied      (window_occupied),
    .refresh_request      (refresh_request),
    .refresh_bank         (refresh_bank),
    .refresh_grant        (grant_refresh),
    .closed               (closed)
  );

  // COMMAND REGISTER
  logic command_load;

  assign command_load = issue_refresh | issue_request | (drain_compare & ~drain_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_refresh <= 1'b0;
      cmd_bank <= '0;
      cmd_row <= '0;
      cmd_column <= '0;
      cmd_write <= 1'b0;
      cmd_wbuf <= '0;
      cmd_tag <= '0;
    end else begin
      cmd_valid <= command_load;
      cmd_refresh <= issue_refresh;
      cmd_bank <= (issue_refresh | issue_request | issue_drain) ? issue.bank : '0;
      if (issue_request) begin
        cmd_row <= issue.row;
        cmd_column <= issue.column;
        cmd_write <= issue.write;
        cmd_wbuf <= issue.wbuf;
        cmd_tag <= issue.tag;
      end else if (issue_drain) begin
        cmd_row <= drain_row;
        cmd_column <= drain_column;
        cmd_write <= drain_write;
        cmd_wbuf <= drain_wbuf;
        cmd_tag <= drain_tag;
      end else begin
        cmd_row <= '0;
        cmd_column <= '0;
        cmd_write <= 1'b0;
        cmd_wbuf <= '0;
        cmd_tag <= '0;
      end
    end
  end

  // ASSERTIONS
  // rst_n can be high for some cycles before the first reset, while every register is
  // still unknown, so the checks wait until a reset has been seen. A random start state can
  // shift a few low cycles through the reset pipeline, so a reset counts after eight.
`ifndef SYNTHESIS
  bit [3:0] reset_cycles = 4'd0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd15) reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd8) reset_seen <= 1'b1;
  end

  no_buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    req_valid |-> !(&buffer_valid) || buffer_pop);
  one_grant_per_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((grant_refresh & grant_check) | (grant_refresh & grant_drain) | (grant_check & grant_drain)));
`endif

endmodule
