// Request front end: hash, tag attach and allocation in acceptance order, and dispatch to the lanes.
module rrd_front_end
  import rrd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   port_enable,

  // request ports
  input  logic                                   req0_valid,
  input  logic [63:0]                            req0_data,
  input  logic                                   req1_valid,
  input  logic [63:0]                            req1_data,
  output logic                                   req_ready,

  // configuration
  input  logic                                   configured,
  input  logic                                   commit_pending,
  input  logic [HASH_MASKS-1:0][ROW_BITS-1:0]    mask,
  output logic                                   drained,

  // ordering partition
  input  logic [TAG_SRAMS-1:0]                   free_valid,
  input  logic [TAG_SRAMS-1:0][6:0]              free_tag,
  output logic                                   alloc0_valid,
  output logic [TAG_BITS-1:0]                    alloc0_tag,
  output logic [ID_BITS-1:0]                     alloc0_id,
  output logic                                   alloc0_write,
  output logic [WBUF_BITS-1:0]                   alloc0_wbuf,
  output logic                                   alloc1_valid,
  output logic [TAG_BITS-1:0]                    alloc1_tag,
  output logic [ID_BITS-1:0]                     alloc1_id,
  output logic                                   alloc1_write,
  output logic [WBUF_BITS-1:0]                   alloc1_wbuf,
  input  logic                                   rel0_valid,
  input  logic                                   rel1_valid,

  // redirector requests, one lane per pseudo-channel
  output logic [LANES-1:0]                       lane_valid,
  output logic [LANES-1:0][BANK_BITS-1:0]        lane_bank,
  output logic [LANES-1:0][ROW_BITS-1:0]         lane_row,
  output logic [LANES-1:0][COLUMN_BITS-1:0]      lane_column,
  output logic [LANES-1:0]                       lane_write,
  output logic [LANES-1:0][WBUF_BITS-1:0]        lane_wbuf,
  output logic [LANES-1:0][TAG_BITS-1:0]         lane_tag,
  input  logic [LANES-1:0]                       lane_credit
);

  localparam int QUEUE_BITS = ID_BITS + WBUF_BITS + 1 + ROW_BITS + BANK_BITS + COLUMN_BITS + PC_BITS;
  localparam int KEY_BITS = ID_BITS + PC_BITS;
  localparam int LANE_BITS = TAG_BITS + WBUF_BITS + 1 + COLUMN_BITS + ROW_BITS + BANK_BITS;

  logic [1:0]                    head_valid;
  logic [1:0][QUEUE_BITS-1:0]    head;
  logic [1:0]                    head_write;
  logic [1:0][WBUF_BITS-1:0]     head_wbuf;
  logic [1:0][ID_BITS-1:0]       head_id;
  logic [1:0][KEY_BITS-1:0]      head_key;
  logic [1:0][ID_BITS-1:0]       lookup_id;
  logic [1:0][COLUMN_BITS-1:0]   column;
  logic [1:0][BANK_BITS-1:0]     bank;
  logic [1:0][PC_BITS-1:0]       pc;
  logic [1:0][ROW_BITS-1:0]      row;
  logic                          tag_ok0;
  logic                          tag_ok1;
  logic [TAG_BITS-1:0]           tag0;
  logic [TAG_BITS-1:0]           tag1;
  logic [LANES-1:0]              room_one;
  logic [LANES-1:0]              room_two;
  logic [LANES-1:0]              lane_empty;
  logic                          same_lane;
  logic                          lane_ok0;
  logic                          lane_ok1;
  logic                          go0;
  logic                          go1;
  logic                          queue_empty;
  logic                          ready_register;
  logic [1:0][LANE_BITS-1:0]     lane_entry;
  logic [9:0]                    outstanding;     // tags allocated and not released

  // QUEUE
  rrd_front_end_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_enable    (port_enable),
    .open           (configured & !commit_pending),
    .mask           (mask),
    .req0_valid     (req0_valid),
    .req0_data      (req0_data),
    .req1_valid     (req1_valid),
    .req1_data      (req1_data),
    .req_ready      (req_ready),
    .head_valid     (head_valid),
    .head           (head),
    .head_key       (head_key),
    .take_one       (go0 & !go1),
    .take_two       (go1),
    .empty          (queue_empty),
    .ready_register (ready_register)
  );

  // HEAD FIELDS
  for (genvar i = 0; i < 2; i++) begin : g_head
    logic [PC_BITS-1:0] entry_pc;

    assign {head_id[i], head_wbuf[i], head_write[i], row[i], bank[i], column[i], entry_pc} = head[i];
    assign {lookup_id[i], pc[i]} = head_key[i];
    assign lane_entry[i] = {(i == 0) ? tag0 : tag1, head_wbuf[i], head_write[i], column[i], row[i], bank[i]};
  end

  // TAGS
  rrd_front_end_tags u_tags (
    .clk        (clk),
    .rst_n      (rst_n),
    .free_valid (free_valid),
    .free_tag   (free_tag),
    .id0        (lookup_id[0]),
    .id1        (lookup_id[1]),
    .tag_ok0    (tag_ok0),
    .tag_ok1    (tag_ok1),
    .tag0       (tag0),
    .tag1       (tag1),
    .go0        (go0),
    .go1        (go1)
  );

  // IN-ORDER TAKE
  // The younger head goes only with the older one, so acceptance order holds for
  // tags, allocations and each lane whatever the state of the lanes.
  assign same_lane = pc[0] == pc[1];
  assign lane_ok0 = room_one[pc[0]];
  assign lane_ok1 = same_lane ? room_two[pc[1]] : room_one[pc[1]];
  assign go0 = head_valid[0] & lane_ok0 & tag_ok0;
  assign go1 = go0 & head_valid[1] & lane_ok1 & tag_ok1;

  // DISPATCH BUFFERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rrd_front_end_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .push_older    (go0 && (pc[0] == PC_BITS'(lane))),
      .older_entry   (lane_entry[0]),
      .push_younger  (go1 && (pc[1] == PC_BITS'(lane))),
      .younger_entry (lane_entry[1]),
      .room_one      (room_one[lane]),
      .room_two      (room_two[lane]),
      .empty         (lane_empty[lane]),
      .req_valid     (lane_valid[lane]),
      .req_bank      (lane_bank[lane]),
      .req_row       (lane_row[lane]),
      .req_column    (lane_column[lane]),
      .req_write     (lane_write[lane]),
      .req_wbuf      (lane_wbuf[lane]),
      .req_tag       (lane_tag[lane]),
      .req_credit    (lane_credit[lane])
    );
  end

  // ALLOCATIONS
  always_ff @(posedge clk) begin
    alloc0_tag <= tag0;
    alloc0_id <= head_id[0];
    alloc0_write <= head_write[0];
    alloc0_wbuf <= head_wbuf[0];
    alloc1_tag <= tag1;
    alloc1_id <= head_id[1];
    alloc1_write <= head_write[1];
    alloc1_wbuf <= head_wbuf[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc0_valid <= 1'b0;
      alloc1_valid <= 1'b0;
    end else begin
      alloc0_valid <= go0;
      alloc1_valid <= go1;
    end
  end

  // DRAIN FOR A HASH COMMIT
  // With the commit waiting and ready low for a cycle, nothing is accepted in the
  // cycle the masks change. A request that has left the queue is counted from its
  // allocation until its release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      drained <= 1'b0;
    end else begin
      outstanding <= outstanding + 10'(alloc0_valid) + 10'(alloc1_valid) - 10'(rel0_valid) - 10'(rel1_valid);
      drained <= commit_pending && !ready_register && queue_empty && (&lane_empty) && !alloc0_valid && !alloc1_valid
                 && (outstanding == '0);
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
      assert (outstanding <= 10'(TAGS));
    end
  end
`endif

endmodule
