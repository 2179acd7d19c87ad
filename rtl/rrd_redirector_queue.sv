// Deferred bank queues in four SRAMs with the drain picker.
module rrd_redirector_queue
  import rrd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // push of a deferred request
  input  logic                           push_valid,
  input  logic [BANK_BITS-1:0]           push_bank,
  input  logic [ROW_BITS-1:0]            push_row,
  input  logic [COLUMN_BITS-1:0]         push_column,
  input  logic                           push_write,
  input  logic [WBUF_BITS-1:0]           push_wbuf,
  input  logic [TAG_BITS-1:0]            push_tag,

  // drain pick
  input  logic [BANKS-1:0]               closed,
  input  logic [BANKS-1:0]               blocked,
  output logic                           drain_request,
  output logic [BANK_BITS-1:0]           pick_bank,
  output logic                           pick_repeats,
  input  logic                           drain_grant,
  input  logic                           rewind,

  // bank state
  output logic [BANKS-1:0]               occupied,
  output logic [BANKS-1:0]               full,
  output logic [BANKS-1:0][4:0]          count,

  // entry read for the drain in flight
  output logic [ROW_BITS-1:0]            drain_row,
  output logic [COLUMN_BITS-1:0]         drain_column,
  output logic                           drain_write,
  output logic [WBUF_BITS-1:0]           drain_wbuf,
  output logic [TAG_BITS-1:0]            drain_tag
);

  localparam int SLOT_BITS = 4;
  localparam int ENTRY_BITS = ROW_BITS + COLUMN_BITS + 1 + WBUF_BITS + TAG_BITS;

  logic [BANKS-1:0][SLOT_BITS-1:0] head;
  logic [BANKS-1:0]                eligible;
  logic [BANKS-1:1]                drain_above_q;   // banks after the last pick
  logic [BANKS-1:0]                drain_above;
  logic [BANKS-1:0]                upper_request;
  logic [BANKS-1:0]                upper_grant;
  logic [BANKS-1:0]                whole_grant;
  logic [BANKS-1:0]                pick;
  logic [BANKS-1:0]                pick_higher;
  logic [SLOT_BITS-1:0]            pick_slot;
  logic                            inflight_valid;
  logic [BANK_BITS-1:0]            inflight_bank;
  logic [SLOT_BITS-1:0]            inflight_slot;
  logic [3:0]                      inflight_group;  // SRAM that holds the drained entry
  logic [BANKS-1:0]                give;            // rewind returns the entry
  logic [BANKS-1:0]                take;            // drain pick leaves
  logic [BANKS-1:0]                add;             // deferred request enters
  logic [BANKS-1:0][4:0]           count_up1;
  logic [BANKS-1:0][4:0]           count_up2;
  logic [BANKS-1:0][4:0]           count_down1;
  logic [SLOT_BITS-1:0]            tail;
  logic [3:0]                      read_enable;
  logic [5:0]                      read_address;
  logic [3:0]                      write_enable;
  logic [5:0]                      write_address;
  logic [63:0]                     write_data;
  logic [3:0][63:0]                read_data;
  logic [63:0]                     drain_data;

  // BANK STATE
  // The slot of a drained entry stays taken until the entry has passed the window compare,
  // because a rewind puts it back. A push is held off one entry early for that bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      occupied[b] = |count[b];
      full[b] = (count[b] == 5'd16) | ((count[b] == 5'd15) & inflight_valid & (inflight_bank == BANK_BITS'(b)));
    end
  end

  // DRAIN PICK
  assign eligible = occupied & ~closed & ~blocked;
  assign drain_above = {drain_above_q, 1'b0};
  assign upper_request = eligible & drain_above;

  rrd_lsb_pick #(.WIDTH(BANKS)) u_upper_pick (
    .request (upper_request),
    .grant   (upper_grant)
  );

  rrd_lsb_pick #(.WIDTH(BANKS)) u_whole_pick (
    .request (eligible),
    .grant   (whole_grant)
  );

  assign pick = (|upper_request) ? upper_grant : whole_grant;
  assign drain_request = |eligible;

  always_comb begin
    pick_bank = '0;
    pick_slot = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick_bank = pick_bank | (pick[b] ? BANK_BITS'(b) : '0);
      pick_slot = pick_slot | (pick[b] ? head[b] : '0);
    end
  end

  // A pick of the bank whose drained entry is rewound in this cycle is cancelled by the caller.
  assign pick_repeats = inflight_valid & pick[inflight_bank];

  assign pick_higher[0] = 1'b0;

  for (genvar b = 1; b < BANKS; b++) begin : g_higher
    assign pick_higher[b] = pick_higher[b-1] | pick[b-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_above_q <= '0;
      inflight_valid <= 1'b0;
      inflight_bank <= '0;
      inflight_slot <= '0;
      inflight_group <= '0;
    end else begin
      if (drain_grant) begin
        drain_above_q <= pick_higher[BANKS-1:1];
      end
      inflight_valid <= drain_grant;
      inflight_group <= read_enable;
      if (drain_grant) begin
        inflight_bank <= pick_bank;
        inflight_slot <= pick_slot;
      end
    end
  end

  // HEAD AND COUNT
  // A rewind puts the failed entry back at the head. A pick of the same bank in the same
  // cycle is cancelled, so its head and count change is dropped here.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      give[b] = rewind & (inflight_bank == BANK_BITS'(b));
      take[b] = drain_grant & pick[b] & ~give[b];
      add[b] = push_valid & (push_bank == BANK_BITS'(b));
      count_up1[b] = count[b] + 5'd1;
      count_up2[b] = count[b] + 5'd2;
      count_down1[b] = count[b] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (give[b]) begin
          head[b] <= inflight_slot;
        end else if (take[b]) begin
          head[b] <= head[b] + 1'b1;
        end
        if (give[b]) begin
          count[b] <= add[b] ? count_up2[b] : count_up1[b];
        end else if (take[b]) begin
          count[b] <= add[b] ? count[b] : count_down1[b];
        end else if (add[b]) begin
          count[b] <= count_up1[b];
        end
      end
    end
  end

  // SRAM PORTS
  assign tail = head[push_bank] + count[push_bank][SLOT_BITS-1:0];
  assign write_address = {push_bank[1:0], tail};
  assign write_data = {{(64 - ENTRY_BITS){1'b0}}, push_tag, push_wbuf, push_write, push_column, push_row};
  assign read_address = {pick_bank[1:0], pick_slot};

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign write_enable[g] = push_valid & (push_bank[3:2] == g);
    assign read_enable[g] = drain_grant & (pick_bank[3:2] == g);

    rrd_sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable[g]),
      .read_address  (read_address),
      .read_data     (read_data[g]),
      .write_enable  (write_enable[g]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // DRAINED ENTRY
  // The SRAM select is a one-hot register, so the read data starts the window compare at once.
  always_comb begin
    drain_data = '0;
    for (int g = 0; g < 4; g++) begin
      drain_data = drain_data | (inflight_group[g] ? read_data[g] : '0);
    end
  end

  assign drain_row = drain_data[ROW_BITS-1:0];
  assign drain_column = drain_data[ROW_BITS +: COLUMN_BITS];
  assign drain_write = drain_data[ROW_BITS + COLUMN_BITS];
  assign drain_wbuf = drain_data[ROW_BITS + COLUMN_BITS + 1 +: WBUF_BITS];
  assign drain_tag = drain_data[ROW_BITS + COLUMN_BITS + 1 + WBUF_BITS +: TAG_BITS];

  // ASSERTIONS
  no_push_into_full: assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> !full[push_bank]);
  no_drain_of_empty: assert property (@(posedge clk) disable iff (!rst_n) drain_grant |-> drain_request);

endmodule
