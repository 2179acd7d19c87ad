// Per-bank refresh picker and bank closing for one pseudo-channel.
module rrd_redirector_refresh
  import rrd_pkg::*;
#(
  parameter int REFRESH_LEAD = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         refresh_due,
  input  logic [DURATION_BITS-1:0]     cfg_refresh_duration,
  input  logic [LIMIT_BITS-1:0]        cfg_postpone_limit,
  input  logic                         cpl_refresh,

  input  logic [BANKS-1:0][4:0]        queue_count,
  input  logic [BANKS-1:0]             queue_occupied,
  input  logic [BANKS-1:0]             window_occupied,

  output logic                         refresh_request,
  output logic [BANK_BITS-1:0]         refresh_bank,
  input  logic                         refresh_grant,
  output logic [BANKS-1:0]             closed
);

  localparam int LEAD_BITS = $clog2(REFRESH_LEAD + 2);

  logic [3:0]                          pending;
  logic [BANKS-1:0]                    round_mask;
  logic [BANKS-1:1]                    refresh_above_q; // banks after the last refresh
  logic [BANKS-1:0]                    refresh_above;
  logic                                next_valid;
  logic [BANK_BITS-1:0]                next_bank;
  logic [LEAD_BITS-1:0]                lead;
  logic                                wait_valid;      // REFpb sent, cpl_refresh not yet seen
  logic [BANK_BITS-1:0]                wait_bank;
  logic [BANKS-1:0][DURATION_BITS-1:0] duration;

  logic [BANKS-1:0]                    candidate;
  logic [BANKS-1:0]                    idle;
  logic [BANKS-1:0]                    idle_upper;
  logic [BANKS-1:0]                    upper_grant;
  logic [BANKS-1:0]                    whole_grant;
  logic [BANKS-1:0]                    idle_pick;
  logic [BANK_BITS-1:0]                idle_bank;
  logic                                forced;
  logic                                choose;
  logic [BANK_BITS-1:0]                choice;
  logic [BANKS-1:0]                    granted;
  logic [BANKS-1:0]                    granted_higher;
  logic [BANKS-1:0]                    next_round;

  // smallest queue search, two register stages
  logic [3:0]                          group_valid;
  logic [3:0][BANK_BITS-1:0]           group_bank;
  logic [3:0][4:0]                     group_count;
  logic [3:0]                          group_valid_next;
  logic [3:0][BANK_BITS-1:0]           group_bank_next;
  logic [3:0][4:0]                     group_count_next;
  logic                                smallest_valid;
  logic [BANK_BITS-1:0]                smallest_bank;
  logic                                smallest_valid_next;
  logic [BANK_BITS-1:0]                smallest_bank_next;

  typedef struct packed {
    logic                 valid;
    logic [BANK_BITS-1:0] bank;
    logic [4:0]           count;
  } contender_t;

  // Ties go to the left contender, which holds the lower bank.
  function automatic contender_t smaller(contender_t left, contender_t right);
    if (right.valid & (~left.valid | (right.count < left.count))) begin
      return right;
    end
    return left;
  endfunction

  // CLOSED BANKS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      closed[b] = (wait_valid & (wait_bank == BANK_BITS'(b))) | (|duration[b]);
    end
  end

  // CANDIDATES
  assign candidate = ~round_mask & ~closed;
  assign idle = candidate & ~queue_occupied & ~window_occupied;
  assign refresh_above = {refresh_above_q, 1'b0};
  assign idle_upper = idle & refresh_above;

  rrd_lsb_pick #(.WIDTH(BANKS)) u_upper_pick (
    .request (idle_upper),
    .grant   (upper_grant)
  );

  rrd_lsb_pick #(.WIDTH(BANKS)) u_whole_pick (
    .request (idle),
    .grant   (whole_grant)
  );

  assign idle_pick = (|idle_upper) ? upper_grant : whole_grant;

  always_comb begin
    idle_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      idle_bank = idle_bank | (idle_pick[b] ? BANK_BITS'(b) : '0);
    end
  end

  // SMALLEST QUEUE
  // The search runs over two cycles, so its result is checked against the candidates again.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      contender_t level0 [4];
      contender_t level1 [2];
      contender_t winner;
      for (int i = 0; i < 4; i++) begin
        level0[i].valid = candidate[4*g + i];
        level0[i].bank = BANK_BITS'(4*g + i);
        level0[i].count = queue_count[4*g + i];
      end
      level1[0] = smaller(level0[0], level0[1]);
      level1[1] = smaller(level0[2], level0[3]);
      winner = smaller(level1[0], level1[1]);
      group_valid_next[g] = winner.valid;
      group_bank_next[g] = winner.bank;
      group_count_next[g] = winner.count;
    end
  end

  always_comb begin
    contender_t level0 [4];
    contender_t level1 [2];
    contender_t winner;
    for (int g = 0; g < 4; g++) begin
      level0[g].valid = group_valid[g];
      level0[g].bank = group_bank[g];
      level0[g].count = group_count[g];
    end
    level1[0] = smaller(level0[0], level0[1]);
    level1[1] = smaller(level0[2], level0[3]);
    winner = smaller(level1[0], level1[1]);
    smallest_valid_next = winner.valid;
    smallest_bank_next = winner.bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
      smallest_valid <= 1'b0;
    end else begin
      group_valid <= group_valid_next;
      smallest_valid <= smallest_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    group_bank <= group_bank_next;
    group_count <= group_count_next;
    smallest_bank <= smallest_bank_next;
  end

  // NEXT BANK
  // An idle bank is taken at once. Otherwise the refresh is postponed until the pending
  // count reaches the limit, and then the bank with the smallest queue is taken.
  assign forced = (pending >= cfg_postpone_limit) & smallest_valid & candidate[smallest_bank];
  assign choose = (pending != '0) & ~next_valid & ((|idle) | forced);
  assign choice = (|idle) ? idle_bank : smallest_bank;

  assign refresh_request = next_valid & (lead == '0) & ~wait_valid;
  assign refresh_bank = next_bank;

  // ROUND
  assign granted_higher[0] = 1'b0;

  for (genvar b = 1; b < BANKS; b++) begin : g_higher
    assign granted_higher[b] = granted_higher[b-1] | granted[b-1];
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = refresh_grant & (next_bank == BANK_BITS'(b));
    end
    next_round = round_mask | granted;
    if (&next_round) begin
      next_round = '0;
    end
  end

  // REFRESH STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      round_mask <= '0;
      refresh_above_q <= '0;
      next_valid <= 1'b0;
      next_bank <= '0;
      lead <= '0;
      wait_valid <= 1'b0;
      wait_bank <= '0;
    end else begin
      if (refresh_due & ~refresh_grant & (pending != 4'd15)) begin
        pending <= pending + 4'd1;
      end else if (refresh_grant & ~refresh_due) begin
        pending <= pending - 4'd1;
      end

      round_mask <= next_round;

      if (refresh_grant) begin
        refresh_above_q <= granted_higher[BANKS-1:1];
        next_valid <= 1'b0;
        wait_valid <= 1'b1;
        wait_bank <= next_bank;
      end else if (choose) begin
        next_valid <= 1'b1;
        next_bank <= choice;
        lead <= LEAD_BITS'(REFRESH_LEAD);
      end else if (lead != '0) begin
        lead <= lead - 1'b1;
      end

      if (cpl_refresh & wait_valid) begin
        wait_valid <= 1'b0;
      end
    end
  end

  // DURATION COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duration <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (cpl_refresh & wait_valid & (wait_bank == BANK_BITS'(b))) begin
          duration[b] <= cfg_refresh_duration;
        end else if (duration[b] != '0) begin
          duration[b] <= duration[b] - 1'b1;
        end
      end
    end
  end

  no_grant_without_request: assert property (@(posedge clk) disable iff (!rst_n) refresh_grant |-> refresh_request);

endmodule
