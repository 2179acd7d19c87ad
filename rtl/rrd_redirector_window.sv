// In-flight window of commands granted to the lane and not yet completed.
module rrd_redirector_window
  import rrd_pkg::*;
#(
  parameter int DEPTH = 32,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // check of the input buffer head
  input  logic [BANK_BITS-1:0]   check_bank,
  input  logic [ROW_BITS-1:0]    check_row,
  input  logic [COLUMN_BITS-1:0] check_column,
  input  logic                   check_write,
  output logic                   check_hit,
  input  logic                   check_block,

  // allocation at the slot grant
  output logic                   free_any,
  output logic [INDEX_BITS-1:0]  alloc_index,
  input  logic                   alloc_valid,
  input  logic                   alloc_known,
  input  logic [BANK_BITS-1:0]   alloc_bank,
  input  logic [ROW_BITS-1:0]    alloc_row,
  input  logic [COLUMN_BITS-1:0] alloc_column,
  input  logic                   alloc_write,
  input  logic [TAG_BITS-1:0]    alloc_tag,

  // compare of the drained entry
  input  logic                   drain_valid,
  input  logic                   drain_cancel,
  input  logic [INDEX_BITS-1:0]  drain_index,
  input  logic [BANK_BITS-1:0]   drain_bank,
  input  logic [ROW_BITS-1:0]    drain_row,
  input  logic [COLUMN_BITS-1:0] drain_column,
  input  logic                   drain_write,
  input  logic [TAG_BITS-1:0]    drain_tag,
  output logic                   drain_hit,

  // completions
  input  logic                   cpl_valid,
  input  logic [TAG_BITS-1:0]    cpl_tag,
  output logic                   done_valid,
  output logic [TAG_BITS-1:0]    done_tag,
  output logic                   unknown_tag,

  // per-bank summaries
  output logic [BANKS-1:0]       bank_blocked,
  output logic [BANKS-1:0]       bank_occupied
);

  // ENTRIES
  logic [DEPTH-1:0]                  valid;
  logic [DEPTH-1:0]                  known;     // address written
  logic [DEPTH-1:0]                  blocking;
  logic [DEPTH-1:0][BANK_BITS-1:0]   bank;
  logic [DEPTH-1:0][ROW_BITS-1:0]    row;
  logic [DEPTH-1:0][COLUMN_BITS-1:0] column;
  logic [DEPTH-1:0]                  write;
  logic [DEPTH-1:0][TAG_BITS-1:0]    tag;

  logic [DEPTH-1:0] check_match;
  logic [DEPTH-1:0] drain_match;
  logic [DEPTH-1:0] tag_match;
  logic [DEPTH-1:0] alloc_pick;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] drained;
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] release_entry;
  logic [DEPTH-1:0] block;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][BANKS-1:0] bank_select;
  logic [BANKS-1:0] blocked_seen;
  logic [BANKS-1:0] just_blocked;
  logic [BANKS-1:0] next_blocked;
  logic [BANKS-1:0] next_occupied;

  // ADDRESS COMPARES
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      check_match[e] = valid[e] & known[e] & (bank[e] == check_bank) & (row[e] == check_row)
                     & (column[e] == check_column) & (write[e] | check_write);
      drain_match[e] = valid[e] & known[e] & (bank[e] == drain_bank) & (row[e] == drain_row)
                     & (column[e] == drain_column) & (write[e] | drain_write);
      tag_match[e] = valid[e] & known[e] & (tag[e] == cpl_tag);
    end
  end

  assign check_hit = |check_match;
  assign drain_hit = drain_valid & (|drain_match);

  // ALLOCATION
  rrd_lsb_pick #(.WIDTH(DEPTH)) u_alloc_pick (
    .request (~valid),
    .grant   (alloc_pick)
  );

  assign free_any = ~&valid;

  always_comb begin
    alloc_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      alloc_index = alloc_index | (alloc_pick[e] ? INDEX_BITS'(e) : '0);
    end
  end

  // ENTRY EVENTS
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      allocate[e] = alloc_valid & alloc_pick[e];
      drained[e] = drain_index == INDEX_BITS'(e);
      fill[e] = drain_valid & ~drain_hit & drained[e];
      release_entry[e] = (cpl_valid & tag_match[e]) | ((drain_hit | drain_cancel) & drained[e]);
      block[e] = (check_block & check_match[e]) | (drain_valid & drain_match[e]);
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      known <= '0;
      blocking <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (allocate[e]) begin
          valid[e] <= 1'b1;
          known[e] <= alloc_known;
          blocking[e] <= 1'b0;
        end else if (release_entry[e]) begin
          valid[e] <= 1'b0;
          known[e] <= 1'b0;
          blocking[e] <= 1'b0;
        end else begin
          known[e] <= known[e] | fill[e];
          blocking[e] <= blocking[e] | block[e];
        end
      end
    end
  end

  // ENTRY FIELDS
  // An entry is written at its grant and again when its drained address arrives.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    rrd_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[e] | fill[e]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [BANK_BITS-1:0]   entry_bank;
    logic [ROW_BITS-1:0]    entry_row;
    logic [COLUMN_BITS-1:0] entry_column;
    logic                   entry_write;
    logic [TAG_BITS-1:0]    entry_tag;

    always_ff @(posedge entry_clk[e]) begin
      if (fill[e]) begin
        entry_bank <= drain_bank;
        entry_row <= drain_row;
        entry_column <= drain_column;
        entry_write <= drain_write;
        entry_tag <= drain_tag;
      end else begin
        entry_bank <= alloc_bank;
        entry_row <= alloc_row;
        entry_column <= alloc_column;
        entry_write <= alloc_write;
        entry_tag <= alloc_tag;
      end
    end

    assign bank[e] = entry_bank;
    assign row[e] = entry_row;
    assign column[e] = entry_column;
    assign write[e] = entry_write;
    assign tag[e] = entry_tag;
  end

  // COMPLETIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_tag <= '0;
      unknown_tag <= 1'b0;
    end else begin
      done_valid <= cpl_valid & (|tag_match);
      done_tag <= cpl_tag;
      unknown_tag <= cpl_valid & ~(|tag_match);
    end
  end

  // BANK SUMMARIES
  // The summaries are taken from the entries one cycle late. Blocks set in the last cycle
  // are added from just_blocked, so a bank stops draining in the cycle after its block.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_select[e][b] = valid[e] & (bank[e] == BANK_BITS'(b));
      end
    end
    next_blocked = '0;
    next_occupied = '0;
    for (int e = 0; e < DEPTH; e++) begin
      next_blocked = next_blocked | (blocking[e] ? bank_select[e] : '0);
      next_occupied = next_occupied | bank_select[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_seen <= '0;
      just_blocked <= '0;
      bank_occupied <= '0;
    end else begin
      blocked_seen <= next_blocked;
      for (int b = 0; b < BANKS; b++) begin
        just_blocked[b] <= (check_block & check_hit & (check_bank == BANK_BITS'(b))) | (drain_hit & (drain_bank == BANK_BITS'(b)));
      end
      bank_occupied <= next_occupied;
    end
  end

  assign bank_blocked = blocked_seen | just_blocked;

endmodule
