// Two-entry dispatch buffer of one lane, sending to its redirector against four credits.
module rrd_front_end_lane
  import rrd_pkg::*;
#(
  localparam int ENTRY_BITS = TAG_BITS + WBUF_BITS + 1 + COLUMN_BITS + ROW_BITS + BANK_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // pushes of this cycle, older first
  input  logic                   push_older,
  input  logic [ENTRY_BITS-1:0]  older_entry,
  input  logic                   push_younger,
  input  logic [ENTRY_BITS-1:0]  younger_entry,
  output logic                   room_one,
  output logic                   room_two,
  output logic                   empty,

  // redirector request
  output logic                   req_valid,
  output logic [BANK_BITS-1:0]   req_bank,
  output logic [ROW_BITS-1:0]    req_row,
  output logic [COLUMN_BITS-1:0] req_column,
  output logic                   req_write,
  output logic [WBUF_BITS-1:0]   req_wbuf,
  output logic [TAG_BITS-1:0]    req_tag,
  input  logic                   req_credit
);

  localparam int CREDITS = 4;

  logic                  head_valid;
  logic                  tail_valid;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] tail;
  logic [2:0]            credits;
  logic                  credit_available;
  logic [2:0]            next_credits;
  logic                  send;
  logic                  push_any;
  logic [ENTRY_BITS-1:0] first;
  logic                  stay_valid;       // an entry remains at the head position
  logic [ENTRY_BITS-1:0] stay;
  logic                  stay_tail;        // the tail remains behind it

  // SEND
  assign send = head_valid & credit_available;
  assign req_valid = send;
  assign {req_tag, req_wbuf, req_write, req_column, req_row, req_bank} = head;

  // ROOM AFTER THIS CYCLE'S SEND
  assign room_one = !tail_valid | send;
  assign room_two = !head_valid | (send & !tail_valid);
  assign empty = !head_valid;

  // SHIFT AND PUSH
  assign push_any = push_older | push_younger;
  assign first = push_older ? older_entry : younger_entry;
  assign stay_valid = send ? tail_valid : head_valid;
  assign stay = send ? tail : head;
  assign stay_tail = !send & tail_valid;

  always_ff @(posedge clk) begin
    if (stay_valid) begin
      head <= stay;
    end else begin
      head <= first;
    end
    if (stay_valid && !stay_tail) begin
      tail <= first;
    end else if (!stay_valid) begin
      tail <= younger_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= stay_valid | push_any;
      tail_valid <= stay_tail | (stay_valid & push_any) | (push_older & push_younger);
    end
  end

  // CREDITS
  assign next_credits = credits - 3'(send) + 3'(req_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
      credit_available <= 1'b1;
    end else begin
      credits <= next_credits;
      credit_available <= next_credits != 3'd0;
    end
  end

  // CHECKS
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(stay_tail && push_any));
      assert (!(stay_valid && push_older && push_younger));
      assert (credits <= 3'(CREDITS));
    end
  end
`endif

endmodule
