`timescale 1ns/1ps

module rrd_redirector_starvation_tb;

  import rrd_pkg::*;

  localparam int WINDOW_DEPTH = 48;
  localparam int REFRESH_LEAD = 4;
  localparam int DRAIN_STARVE_LIMIT = 8;
  localparam int SLOTS = 16;                 // entries per bank queue
  localparam int SETTLE_CYCLES = 20000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  // DUT
  logic                     scan_en = 1'b0;
  logic [7:0]               scan_in = '0;
  wire  [7:0]               scan_out;
  logic                     req_valid = 1'b0;
  logic [BANK_BITS-1:0]     req_bank = '0;
  logic [ROW_BITS-1:0]      req_row = '0;
  logic [COLUMN_BITS-1:0]   req_column = '0;
  logic                     req_write = 1'b0;
  logic [WBUF_BITS-1:0]     req_wbuf = '0;
  logic [TAG_BITS-1:0]      req_tag = '0;
  wire                      req_credit;
  logic                     refresh_due = 1'b0;
  logic [DURATION_BITS-1:0] cfg_refresh_duration = 8'd2;
  logic [LIMIT_BITS-1:0]    cfg_postpone_limit = 4'd1;
  wire                      done_valid;
  wire  [TAG_BITS-1:0]      done_tag;
  wire                      unknown_tag;
  wire                      cmd_valid;
  wire                      cmd_refresh;
  wire  [BANK_BITS-1:0]     cmd_bank;
  wire  [ROW_BITS-1:0]      cmd_row;
  wire  [COLUMN_BITS-1:0]   cmd_column;
  wire                      cmd_write;
  wire  [WBUF_BITS-1:0]     cmd_wbuf;
  wire  [TAG_BITS-1:0]      cmd_tag;
  logic                     cpl_valid = 1'b0;
  logic [TAG_BITS-1:0]      cpl_tag = '0;
  logic                     cpl_refresh = 1'b0;

  rrd_redirector #(
    .WINDOW_DEPTH       (WINDOW_DEPTH),
    .REFRESH_LEAD       (REFRESH_LEAD),
    .DRAIN_STARVE_LIMIT (DRAIN_STARVE_LIMIT)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .req_valid            (req_valid),
    .req_bank             (req_bank),
    .req_row              (req_row),
    .req_column           (req_column),
    .req_write            (req_write),
    .req_wbuf             (req_wbuf),
    .req_tag              (req_tag),
    .req_credit           (req_credit),
    .refresh_due          (refresh_due),
    .cfg_refresh_duration (cfg_refresh_duration),
    .cfg_postpone_limit   (cfg_postpone_limit),
    .done_valid           (done_valid),
    .done_tag             (done_tag),
    .unknown_tag          (unknown_tag),
    .cmd_valid            (cmd_valid),
    .cmd_refresh          (cmd_refresh),
    .cmd_bank             (cmd_bank),
    .cmd_row              (cmd_row),
    .cmd_column           (cmd_column),
    .cmd_write            (cmd_write),
    .cmd_wbuf             (cmd_wbuf),
    .cmd_tag              (cmd_tag),
    .cpl_valid            (cpl_valid),
    .cpl_tag              (cpl_tag),
    .cpl_refresh          (cpl_refresh)
  );

  // PHASE SETTINGS
  typedef enum {IDLE, RING, RANDOM} traffic_t;

  traffic_t traffic = IDLE;
  string    phase_name = "reset";
  int       refill [BANKS];                  // ring: depth kept by a request at the bank's own pick, 0 for converted banks
  int       keep_empty = 2;                  // ring: empty banks that take the checked requests
  bit       ring_filled = 1'b0;
  bit       checks_only = 1'b0;              // ring: no deferred request at the head, so only the rule drains
  int       window_target = 0;               // completions wait until this many window entries are valid
  int       latency_low = 1;
  int       latency_high = 1;
  int       due_interval = 0;                // refresh_due period, 0 for none
  int       reply_low = 1;                   // REFpb on the lane to cpl_refresh, at least 1
  int       reply_high = 1;
  int       send_percent = 100;              // random traffic
  int       write_percent = 30;
  int       pool_percent = 30;               // share of requests to a small set of addresses
  int       pool_rows = 4;
  int       hot_percent = 0;
  int       hot_bank = 0;

  // BOUNDS
  int slot_bound = 144;                      // per position in the bank queue
  int cycle_bound = 160;

  // BENCH STATE
  int     seed = 1;
  bit     trace = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  int     credits = 4;
  int     free_tags [$];
  int     address_next = 32'h400;            // fresh addresses start above the random pool
  int     convert_tag [BANKS];               // write a later read of the bank can hit, -1 for none
  bit     convert_granted [BANKS];
  longint convert_cycle [BANKS];
  logic [ROW_BITS-1:0]    convert_row [BANKS];
  logic [COLUMN_BITS-1:0] convert_column [BANKS];
  int     pattern_misses = 0;                // ring cycles with no request to fit the pattern
  int     refresh_grants = 0;
  longint last_refresh_grant = -1;
  int     refresh_spacing_min = 0;
  int     starve_peak = 0;
  int     window_full_cycles = 0;
  int     phase_full_cycles = 0;
  int     phase_occupancy_peak = 0;          // below a full window

  typedef struct {
    int     tag;
    longint due;
  } command_t;

  command_t lane [$];
  longint   replies [$];                     // cycles of cpl_refresh pulses to come

  // WAIT RECORDS
  // One record per deferred entry, found by bank and queue slot. A segment is a run of cycles
  // in which the bank is eligible; the bound applies to the segment that ends in the pick.
  typedef struct {
    int     tag;
    longint defer_cycle;
    int     first_n;
    bit     rewound;
    bit     closed_seen;
    bit     blocked_seen;
    bit     restarted;
    bit     failed;
    bit     segment;
    longint segment_start;
    int     segment_n;
    int     segment_slots;
    int     segment_cycles;
    int     segment_drains;
    int     segment_refreshes;
    bit     segment_full;
  } wait_t;

  wait_t  waits [BANKS][SLOTS];
  bit     waiting [BANKS][SLOTS];

  // Picks whose command is due on the lane two cycles later, unless the compare rewinds them
  typedef struct {
    int     tag;
    int     bank;
    int     slot;
    longint cycle;
  } pick_t;

  pick_t  picks [$];
  int     picks_confirmed = 0;

  // Results by scope (0 run, 1 phase), class and position
  typedef enum int {CLEAN, CLEAN_FULL, RESTART, RESTART_FULL} class_t;
  localparam int CLASSES = 4;

  int measured [2][CLASSES][SLOTS+1];
  int worst_cycles [2][CLASSES][SLOTS+1];
  int worst_slots [2][CLASSES][SLOTS+1];
  int worst_drains [2][CLASSES][SLOTS+1];
  int worst_refreshes [2][CLASSES][SLOTS+1];
  int outside_count [2][3];                  // closed, blocked, rewound
  int outside_longest [2][3];
  int deferrals [2];
  longint phase_start = 0;

  // HELPERS
  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d %s: %s", cycle, phase_name, text);
  endfunction

  function automatic int random_between(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int ones(input logic [WINDOW_DEPTH-1:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < WINDOW_DEPTH; i++) total += int'(bits[i]);
    return total;
  endfunction

  // REQUESTS
  task automatic send(input int bank, input logic [ROW_BITS-1:0] row, input logic [COLUMN_BITS-1:0] column,
                      input bit write, output int tag);
    tag = -1;
    if (credits == 0 || free_tags.size() == 0) return;
    tag = free_tags.pop_front();
    credits--;
    req_valid <= 1'b1;
    req_bank <= BANK_BITS'(bank);
    req_row <= row;
    req_column <= column;
    req_write <= write;
    req_wbuf <= WBUF_BITS'(tag);
    req_tag <= TAG_BITS'(tag);
  endtask

  task automatic send_fresh(input int bank, input bit write, output int tag);
    send(bank, ROW_BITS'(address_next >> COLUMN_BITS), COLUMN_BITS'(address_next), write, tag);
    address_next++;
  endtask

  // MONITOR
  // Runs at the falling edge, where every grant of the cycle is settled: the grants read only
  // registers, and the bench changes its inputs after this.
  function automatic int position(input int bank, input int slot);
    return ((slot - int'(dut.u_queue.head[bank])) & (SLOTS - 1)) + 1;
  endfunction

  function automatic void open_wait(input int bank, input int slot, input int tag, input bit rewound);
    if (waiting[bank][slot]) fail($sformatf("bank %0d slot %0d taken twice", bank, slot));
    waiting[bank][slot] = 1'b1;
    waits[bank][slot] = '{tag: tag, defer_cycle: cycle, first_n: 0, rewound: rewound, closed_seen: 1'b0,
                          blocked_seen: 1'b0, restarted: rewound, failed: 1'b0, segment: 1'b0,
                          segment_start: 0, segment_n: 0, segment_slots: 0, segment_cycles: 0,
                          segment_drains: 0, segment_refreshes: 0, segment_full: 1'b0};
    if (!rewound) begin
      deferrals[0]++;
      deferrals[1]++;
    end
  endfunction

  function automatic void record(input int scope, input wait_t w, input longint wait_cycles);
    class_t kind;
    int     n;
    n = w.segment_n;
    if (w.restarted) kind = w.segment_full ? RESTART_FULL : RESTART;
    else kind = w.segment_full ? CLEAN_FULL : CLEAN;
    measured[scope][kind][n]++;
    if (w.segment_cycles > worst_cycles[scope][kind][n]) worst_cycles[scope][kind][n] = w.segment_cycles;
    if (w.segment_slots > worst_slots[scope][kind][n]) worst_slots[scope][kind][n] = w.segment_slots;
    if (w.segment_drains > worst_drains[scope][kind][n]) worst_drains[scope][kind][n] = w.segment_drains;
    if (w.segment_refreshes > worst_refreshes[scope][kind][n]) worst_refreshes[scope][kind][n] = w.segment_refreshes;
    if (w.closed_seen) begin
      outside_count[scope][0]++;
      if (wait_cycles > outside_longest[scope][0]) outside_longest[scope][0] = int'(wait_cycles);
    end
    if (w.blocked_seen) begin
      outside_count[scope][1]++;
      if (wait_cycles > outside_longest[scope][1]) outside_longest[scope][1] = int'(wait_cycles);
    end
    if (w.rewound) begin
      outside_count[scope][2]++;
      if (wait_cycles > outside_longest[scope][2]) outside_longest[scope][2] = int'(wait_cycles);
    end
  endfunction

  function automatic void monitor();
    logic [BANKS-1:0] eligible;
    bit               slot_open;

    eligible = dut.u_queue.eligible;
    slot_open = !dut.grant_refresh && dut.window_free;

    // Entries already waiting, from the cycle after their deferral
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SLOTS; s++)
        if (waiting[b][s]) begin
          wait_t w;
          w = waits[b][s];
          if (w.first_n == 0) w.first_n = position(b, s);
          if (eligible[b]) begin
            if (!w.segment) begin
              w.segment = 1'b1;
              w.segment_start = cycle;
              w.segment_n = position(b, s);
              w.segment_slots = 0;
              w.segment_cycles = 0;
              w.segment_drains = 0;
              w.segment_refreshes = 0;
              w.segment_full = 1'b0;
            end
            w.segment_cycles++;
            w.segment_slots += int'(slot_open);
            w.segment_drains += int'(dut.grant_drain === 1'b1);
            w.segment_refreshes += int'(dut.grant_refresh === 1'b1);
            if (!dut.window_free) w.segment_full = 1'b1;
            if (!w.failed && w.segment_slots > slot_bound * w.segment_n) begin
              w.failed = 1'b1;
              fail($sformatf("bank %0d slot %0d, n=%0d%s, deferred in cycle %0d: %0d slots without a pick (bound %0d)",
                             b, s, w.segment_n, w.restarted ? " after a restart" : "", w.defer_cycle,
                             w.segment_slots, slot_bound * w.segment_n));
            end
            if (!w.failed && !w.segment_full && w.segment_cycles > cycle_bound * w.segment_n) begin
              w.failed = 1'b1;
              fail($sformatf("bank %0d slot %0d, n=%0d%s, deferred in cycle %0d: %0d cycles without a pick (bound %0d)",
                             b, s, w.segment_n, w.restarted ? " after a restart" : "", w.defer_cycle,
                             w.segment_cycles, cycle_bound * w.segment_n));
            end
          end else begin
            w.segment = 1'b0;
            w.restarted = 1'b1;
            if (dut.closed[b]) w.closed_seen = 1'b1;
            else if (dut.bank_blocked[b]) w.blocked_seen = 1'b1;
            else fail($sformatf("bank %0d not eligible with slot %0d waiting, neither closed nor blocked", b, s));
          end
          if (dut.u_queue.take[b] && int'(dut.u_queue.pick_slot) == s) begin
            if (!w.segment) fail($sformatf("bank %0d slot %0d picked outside an eligible cycle", b, s));
            waiting[b][s] = 1'b0;
            picks.push_back('{tag: w.tag, bank: b, slot: s, cycle: cycle});
            if (trace)
              $display("STARVATION trace %s bank %0d slot %0d tag %0d: deferred %0d n=%0d, picked %0d, segment from %0d n=%0d %0d cycles %0d slots%s%s%s%s",
                       phase_name, b, s, w.tag, w.defer_cycle, w.first_n, cycle, w.segment_start, w.segment_n,
                       w.segment_cycles, w.segment_slots, w.restarted ? " restarted" : "", w.closed_seen ? " closed" : "",
                       w.blocked_seen ? " blocked" : "", w.segment_full ? " window-full" : "");
            record(0, w, cycle - w.defer_cycle);
            record(1, w, cycle - w.defer_cycle);
          end else begin
            waits[b][s] = w;
          end
        end

    // Picks of earlier cycles: a rewind in the next cycle, else the command two cycles later
    for (int i = picks.size() - 1; i >= 0; i--) begin
      pick_t p;
      p = picks[i];
      if (p.cycle == cycle - 1 && dut.u_queue.give[p.bank]) begin
        if (int'(dut.u_queue.inflight_slot) != p.slot)
          fail($sformatf("bank %0d rewinds slot %0d, slot %0d was picked", p.bank, dut.u_queue.inflight_slot, p.slot));
        open_wait(p.bank, p.slot, p.tag, 1'b1);
        picks.delete(i);
      end else if (p.cycle == cycle - 2) begin
        if (cmd_valid === 1'b1 && cmd_refresh === 1'b0 && int'(cmd_tag) == p.tag && int'(cmd_bank) == p.bank)
          picks_confirmed++;
        else
          fail($sformatf("tag %0d of bank %0d, picked in cycle %0d, is not on the lane", p.tag, p.bank, p.cycle));
        picks.delete(i);
      end
    end

    // New entries
    if (dut.defer_go) open_wait(int'(dut.head.bank), int'(dut.u_queue.tail), int'(dut.head.tag), 1'b0);

    // Figures behind the bound
    if (int'(dut.starve_count) > starve_peak) starve_peak = int'(dut.starve_count);
    if (!dut.window_free) begin
      window_full_cycles++;
      phase_full_cycles++;
    end else if (ones(dut.u_window.valid) > phase_occupancy_peak) begin
      phase_occupancy_peak = ones(dut.u_window.valid);
    end
    if (dut.grant_refresh) begin
      if (last_refresh_grant >= 0 && (refresh_spacing_min == 0 || cycle - last_refresh_grant < refresh_spacing_min))
        refresh_spacing_min = int'(cycle - last_refresh_grant);
      last_refresh_grant = cycle;
      refresh_grants++;
    end

    // Conversion writes granted or lost
    if (dut.head_valid) begin
      int bank;
      bank = int'(dut.head.bank);
      if (convert_tag[bank] == int'(dut.head.tag)) begin
        if (dut.grant_check) begin
          convert_granted[bank] = 1'b1;
          convert_cycle[bank] = cycle;
        end else if (dut.defer_go) begin
          convert_tag[bank] = -1;
        end
      end
    end
  endfunction

  // SCHEDULER
  // Commands complete one a cycle, oldest due first, once the window holds window_target entries.
  task automatic scheduler();
    cpl_valid <= 1'b0;
    cpl_refresh <= 1'b0;
    if (cmd_valid === 1'b1) begin
      if (cmd_refresh) replies.push_back(cycle + random_between(reply_low, reply_high));
      else lane.push_back('{tag: int'(cmd_tag), due: cycle + random_between(latency_low, latency_high)});
    end
    if (replies.size() > 0 && replies[0] <= cycle) begin
      void'(replies.pop_front());
      cpl_refresh <= 1'b1;
    end
    if (lane.size() > 0 && ones(dut.u_window.valid) >= window_target) begin
      int pick;
      pick = -1;
      foreach (lane[i])
        if (lane[i].due <= cycle && (pick < 0 || lane[i].due < lane[pick].due)) pick = i;
      if (pick >= 0) begin
        int tag;
        tag = lane[pick].tag;
        lane.delete(pick);
        cpl_valid <= 1'b1;
        cpl_tag <= TAG_BITS'(tag);
        free_tags.push_back(tag);
        for (int b = 0; b < BANKS; b++)
          if (convert_tag[b] == tag) convert_tag[b] = -1;
      end
    end
    refresh_due <= due_interval > 0 && (cycle % due_interval) == 0;
  endtask

  // RING TRAFFIC
  // Each request is sent so that it heads the input buffer in the next cycle. A deferred head
  // hands the slot to a drain without counting, so deferrals go only into cycles that the
  // counter already gives to a drain: a request of the bank being picked, which lands behind
  // its own queue just after the pick start has passed it, or a read that hits a granted write
  // of an empty bank and so gives that bank an entry. Every other cycle carries a read of an
  // empty bank, granted against the drains.
  task automatic ring_traffic();
    logic [BANKS-1:0]     remaining;
    int                   count_next [BANKS];
    logic [BANKS-1:0]     closed_next;
    logic [BANKS-1:0]     blocked_next;
    logic [BANKS-1:0]     eligible_next;
    logic [BANKS-1:0]     above_next;
    logic [WINDOW_DEPTH-1:0] valid_next;
    bit                   wait_next;
    bit                   next_valid_next;
    int                   lead_next;
    bit                   refresh_next;
    bit                   free_next;
    int                   starve_next;
    bit                   drain_next;
    int                   pick_next;
    int                   inflight_next;
    int                   nonempty;
    int                   empties;
    int                   topup;
    int                   lagging;
    int                   convert;
    int                   check;
    int                   tag;

    remaining = dut.buffer_pop ? {1'b0, dut.buffer_valid[3:1]} : dut.buffer_valid;
    if (remaining != '0 || credits == 0) return;

    // Queue counts and bank state in the next cycle, as the RTL will have them
    wait_next = dut.grant_refresh ? 1'b1 : (dut.cpl_refresh_q && dut.u_refresh.wait_valid) ? 1'b0
              : dut.u_refresh.wait_valid;
    for (int b = 0; b < BANKS; b++) begin
      int duration_next;
      int count;
      count = int'(dut.u_queue.count[b]);
      if (dut.u_queue.give[b]) count_next[b] = count + (dut.u_queue.add[b] ? 2 : 1);
      else if (dut.u_queue.take[b]) count_next[b] = count - (dut.u_queue.add[b] ? 0 : 1);
      else count_next[b] = count + int'(dut.u_queue.add[b]);
      if (((dut.u_refresh.choose && int'(dut.u_refresh.choice) == b)
           || (dut.u_refresh.next_valid && int'(dut.u_refresh.next_bank) == b)) && !dut.u_refresh.wait_valid)
        duration_next = 1;
      else if (dut.cpl_refresh_q && dut.u_refresh.wait_valid && int'(dut.u_refresh.wait_bank) == b)
        duration_next = int'(dut.duration_q);
      else if (dut.u_refresh.duration[b] != '0)
        duration_next = int'(dut.u_refresh.duration[b]) - 1;
      else
        duration_next = 0;
      closed_next[b] = (wait_next && int'(dut.grant_refresh ? dut.u_refresh.next_bank : dut.u_refresh.wait_bank) == b)
                     || duration_next != 0;
      blocked_next[b] = dut.u_window.next_blocked[b]
                      || (dut.check_block && dut.check_hit && int'(dut.head.bank) == b)
                      || (dut.drain_hit && int'(dut.issue.bank) == b);
      eligible_next[b] = count_next[b] != 0 && !closed_next[b] && !blocked_next[b];
    end

    // Slot of the next cycle
    next_valid_next = dut.grant_refresh ? 1'b0 : dut.u_refresh.choose ? 1'b1 : dut.u_refresh.next_valid;
    if (dut.u_refresh.wait_valid) lead_next = REFRESH_LEAD + 1;
    else if (dut.grant_refresh) lead_next = int'(dut.u_refresh.lead);
    else if (dut.u_refresh.choose) lead_next = REFRESH_LEAD;
    else lead_next = dut.u_refresh.lead != '0 ? int'(dut.u_refresh.lead) - 1 : 0;
    refresh_next = next_valid_next && lead_next == 0 && !wait_next;
    valid_next = (dut.u_window.valid & ~dut.u_window.release_entry) | dut.u_window.allocate;
    free_next = !(&valid_next);
    if (dut.grant_drain) starve_next = 0;
    else if (dut.grant_check && dut.drain_request && !dut.drain_first) starve_next = int'(dut.starve_count) + 1;
    else starve_next = int'(dut.starve_count);
    drain_next = eligible_next != '0 && free_next && !refresh_next && starve_next == DRAIN_STARVE_LIMIT;

    // Drain pick of the next cycle
    above_next = dut.grant_drain ? {dut.u_queue.pick_higher[BANKS-1:1], 1'b0} : {dut.u_queue.drain_above_q, 1'b0};
    pick_next = -1;
    for (int b = BANKS - 1; b >= 0; b--) if (eligible_next[b]) pick_next = b;
    for (int b = BANKS - 1; b >= 0; b--) if (eligible_next[b] && above_next[b]) pick_next = b;
    inflight_next = dut.grant_drain ? int'(dut.u_queue.pick_bank) : -1;

    nonempty = 0;
    empties = 0;
    for (int b = 0; b < BANKS; b++) begin
      nonempty += int'(count_next[b] != 0);
      empties += int'(count_next[b] == 0);
    end
    if (drain_next && count_next[pick_next] == 1 && refill[pick_next] == 0) empties++;
    topup = refill_short(count_next);
    if (!ring_filled && nonempty >= BANKS - keep_empty && topup < 0) begin
      ring_filled = 1'b1;
      $display("STARVATION phase %s: ring filled in cycle %0d", phase_name, cycle);
    end

    // Empty bank that can be given an entry: closed, or holding a granted write to hit
    convert = -1;
    for (int b = 0; b < BANKS; b++)
      if (count_next[b] == 0 && b != inflight_next
          && (closed_next[b] || (convert_tag[b] >= 0 && convert_granted[b])))
        if (convert < 0 || convert_rank(b, closed_next[b]) > convert_rank(convert, closed_next[convert])
            || (convert_rank(b, closed_next[b]) == convert_rank(convert, closed_next[convert])
                && convert_cycle[b] < convert_cycle[convert]))
          convert = b;
    if (ring_filled ? empties <= keep_empty : nonempty >= BANKS - keep_empty) convert = -1;

    // Empty open bank for a checked request, one without a write to hit first
    check = -1;
    for (int b = 0; b < BANKS; b++)
      if (count_next[b] == 0 && !closed_next[b] && b != inflight_next
          && !(dut.u_refresh.next_valid && int'(dut.u_refresh.next_bank) == b)
          && !(dut.u_refresh.choose && int'(dut.u_refresh.choice) == b))
        if (check < 0 || check_rank(b) > check_rank(check)
            || (check_rank(b) == check_rank(check) && convert_cycle[b] > convert_cycle[check]))
          check = b;

    // A bank whose queue would be full at its own pick is refilled at a later drain instead,
    // because a stalled head gives the drains free slots.
    lagging = -1;
    for (int b = 0; b < BANKS; b++)
      if (refill[b] > 0 && count_next[b] > 0 && count_next[b] < refill[b] && b != pick_next
          && (count_next[b] < SLOTS - 1 || (count_next[b] == SLOTS - 1 && b != inflight_next)))
        lagging = b;

    if (checks_only) begin
      if (check >= 0) send_fresh(check, 1'b0, tag);
      else pattern_misses++;
    end else if (drain_next && refill[pick_next] > 0 && count_next[pick_next] <= refill[pick_next]
        && count_next[pick_next] < SLOTS) begin
      send_fresh(pick_next, 1'b0, tag);
    end else if (drain_next && ring_filled && lagging >= 0) begin
      send_fresh(lagging, 1'b0, tag);
    end else if (convert >= 0 && (drain_next || refresh_next || !free_next || !ring_filled)) begin
      if (closed_next[convert] || convert_tag[convert] < 0) send_fresh(convert, 1'b0, tag);
      else send(convert, convert_row[convert], convert_column[convert], 1'b0, tag);
      convert_tag[convert] = -1;
    end else if (!ring_filled && topup >= 0) begin
      send_fresh(topup, 1'b0, tag);
    end else if (drain_next || refresh_next || !free_next) begin
      return;
    end else if (check >= 0) begin
      if (convert_tag[check] < 0) begin
        convert_row[check] = ROW_BITS'(address_next >> COLUMN_BITS);
        convert_column[check] = COLUMN_BITS'(address_next);
        send_fresh(check, 1'b1, tag);
        convert_tag[check] = tag;
        convert_granted[check] = 1'b0;
      end else begin
        send_fresh(check, 1'b0, tag);
      end
    end else begin
      pattern_misses++;
    end
  endtask

  // While the ring fills, the refilled banks are given their entries first.
  function automatic int convert_rank(input int bank, input bit closed);
    return (!ring_filled && refill[bank] > 0 ? 2 : 0) + int'(closed);
  endfunction

  function automatic int check_rank(input int bank);
    return (!ring_filled && refill[bank] > 0 ? 2 : 0) + int'(convert_tag[bank] < 0);
  endfunction

  // Refill bank below its depth that already holds an entry, so that a read to it is deferred
  function automatic int refill_short(input int count_next [BANKS]);
    for (int b = 0; b < BANKS; b++)
      if (refill[b] > 0 && count_next[b] > 0 && count_next[b] < refill[b]) return b;
    return -1;
  endfunction

  // RANDOM TRAFFIC
  task automatic random_traffic();
    int bank;
    int tag;
    bit write;
    if (credits == 0 || int'($urandom_range(99)) >= send_percent) return;
    bank = int'($urandom_range(99)) < hot_percent ? hot_bank : int'($urandom_range(BANKS - 1));
    write = int'($urandom_range(99)) < write_percent;
    if (int'($urandom_range(99)) < pool_percent)
      send(bank, ROW_BITS'($urandom_range(pool_rows - 1)), COLUMN_BITS'($urandom_range(1)), write, tag);
    else
      send_fresh(bank, write, tag);
  endtask

  // CYCLE
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk)
    if (rst_n) begin
      req_valid <= 1'b0;
      if (req_credit) credits++;
      monitor();
      scheduler();
      case (traffic)
        RING:   ring_traffic();
        RANDOM: random_traffic();
        default: ;
      endcase
    end

  // REPORT
  function automatic string class_label(input int kind);
    case (kind)
      CLEAN:        return "worst";
      CLEAN_FULL:   return "window full";
      RESTART:      return "after restart";
      default:      return "after restart, window full";
    endcase
  endfunction

  function automatic void report(input int scope);
    string prefix;
    prefix = scope == 0 ? "STARVATION" : {"STARVATION phase ", phase_name};
    for (int kind = 0; kind < CLASSES; kind++)
      for (int n = 1; n <= SLOTS; n++)
        if (measured[scope][kind][n] > 0)
          $display("%s %s n=%0d: %0d cycles (%s), %0d slots (bound %0d), up to %0d drains and %0d REFpb in a wait, %0d deferrals",
                   prefix, class_label(kind), n, worst_cycles[scope][kind][n],
                   (kind == CLEAN || kind == RESTART) ? $sformatf("bound %0d", cycle_bound * n) : "no cycle bound",
                   worst_slots[scope][kind][n], slot_bound * n, worst_drains[scope][kind][n],
                   worst_refreshes[scope][kind][n], measured[scope][kind][n]);
    $display("%s outside: %0d closed (longest wait %0d cycles), %0d blocked (longest %0d), %0d rewound (longest %0d)",
             prefix, outside_count[scope][0], outside_longest[scope][0], outside_count[scope][1],
             outside_longest[scope][1], outside_count[scope][2], outside_longest[scope][2]);
  endfunction

  function automatic int class_total(input int scope, input int kind);
    int total;
    total = 0;
    for (int n = 1; n <= SLOTS; n++) total += measured[scope][kind][n];
    return total;
  endfunction

  function automatic void clear_results(input int scope);
    for (int kind = 0; kind < CLASSES; kind++)
      for (int n = 0; n <= SLOTS; n++) begin
        measured[scope][kind][n] = 0;
        worst_cycles[scope][kind][n] = 0;
        worst_slots[scope][kind][n] = 0;
        worst_drains[scope][kind][n] = 0;
        worst_refreshes[scope][kind][n] = 0;
      end
    for (int i = 0; i < 3; i++) begin
      outside_count[scope][i] = 0;
      outside_longest[scope][i] = 0;
    end
    deferrals[scope] = 0;
  endfunction

  // PHASES
  task automatic start_phase(input string name, input traffic_t kind);
    @(posedge clk);
    phase_name = name;
    phase_start = cycle;
    clear_results(1);
    ring_filled = 1'b0;
    pattern_misses = 0;
    phase_full_cycles = 0;
    phase_occupancy_peak = 0;
    traffic = kind;
  endtask

  // Traffic stops and every queue and the window empty before the next phase.
  task automatic settle();
    int quiet;
    int saved [4];
    @(posedge clk);
    saved = '{window_target, due_interval, latency_low, latency_high};
    traffic = IDLE;
    due_interval = 0;
    window_target = 0;
    latency_low = 1;
    latency_high = 4;
    quiet = 0;
    for (int i = 0; i < SETTLE_CYCLES && quiet < 8; i++) begin
      bit busy;
      @(posedge clk);
      busy = dut.buffer_valid != '0 || dut.u_window.valid != '0 || lane.size() > 0;
      for (int b = 0; b < BANKS; b++) busy |= dut.u_queue.count[b] != '0;
      quiet = busy ? 0 : quiet + 1;
    end
    if (quiet < 8) fail("queues and window still busy after the phase");
    window_target = saved[0];
    due_interval = saved[1];
    latency_low = saved[2];
    latency_high = saved[3];
    foreach (waiting[b, s])
      if (waiting[b][s]) fail($sformatf("bank %0d slot %0d never picked", b, s));
    $display("STARVATION phase %s: cycles %0d to %0d, %0d deferrals and %0d rewound: %0d clean, %0d clean with the window full, %0d after a restart, %0d pattern misses, window up to %0d entries when not full, full in %0d cycles",
             phase_name, phase_start, cycle, deferrals[1], outside_count[1][2], class_total(1, CLEAN), class_total(1, CLEAN_FULL),
             class_total(1, RESTART) + class_total(1, RESTART_FULL), pattern_misses, phase_occupancy_peak,
             phase_full_cycles);
    report(1);
  endtask

  // Pairs of bank and depth. The phase runs for the given rounds of the ring beyond the deepest
  // wait, and then for the given cycles with checked requests only.
  task automatic ring(input string name, input int depths [$], input int pressure = 0, input int rounds = 8);
    int deepest;
    deepest = 1;
    foreach (refill[b]) refill[b] = 0;
    for (int i = 0; i + 1 < depths.size(); i += 2) begin
      refill[depths[i]] = depths[i + 1];
      if (depths[i + 1] > deepest) deepest = depths[i + 1];
    end
    start_phase(name, RING);
    repeat ((deepest + rounds) * 160) @(posedge clk);
    if (pressure > 0) begin
      checks_only = 1'b1;
      $display("STARVATION phase %s: checked requests only from cycle %0d", phase_name, cycle);
      repeat (pressure) @(posedge clk);
      checks_only = 1'b0;
    end
    settle();
  endtask

  task automatic random_run(input string name, input int cycles);
    start_phase(name, RANDOM);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (i % 500 == 0) hot_bank = int'($urandom_range(BANKS - 1));
    end
    settle();
  endtask

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("slot_bound=%d", slot_bound));
    void'($value$plusargs("cycle_bound=%d", cycle_bound));
    void'($urandom(seed));
    $display("STARVATION seed %0d, bound %0d slots and %0d cycles per position", seed, slot_bound, cycle_bound);

    for (int t = 0; t < TAGS; t++) free_tags.push_back(t);
    for (int b = 0; b < BANKS; b++) begin
      convert_tag[b] = -1;
      convert_granted[b] = 1'b0;
      convert_cycle[b] = 0;
      refill[b] = 0;
    end
    foreach (waiting[b, s]) waiting[b][s] = 1'b0;
    clear_results(0);
    clear_results(1);

    // Reset
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Checked requests at full rate against drains, window near full, no refresh
    window_target = 45;
    ring("ring_a", '{3, 1, 8, 2, 13, 4, 5, 16});
    ring("ring_b", '{1, 3, 6, 5, 11, 6, 14, 7});
    ring("ring_c", '{0, 9, 5, 10, 10, 11, 15, 12});
    ring("ring_d", '{2, 13, 7, 14, 12, 15, 0, 8});

    // Then only checked requests at the head, so that nothing but the rule gives a drain its slot
    ring("ring_pressure", '{3, 1, 9, 4}, 1000);

    // The same with REFpb at the highest rate, closing banks for their lead, and at a third of it
    due_interval = 11;
    reply_low = 1;
    reply_high = 1;
    cfg_refresh_duration = 8'd2;
    cfg_postpone_limit = 4'd1;
    ring("ring_refresh", '{4, 1, 9, 2, 14, 3}, 0, 40);
    due_interval = 33;
    ring("ring_refresh_slow", '{4, 1, 9, 2, 14, 3});

    // The same with the window full for stretches
    window_target = WINDOW_DEPTH;
    ring("ring_window_full", '{2, 1, 7, 3});

    // Random traffic with hits, rewinds, refresh and slow completions
    send_percent = 100;
    write_percent = 30;
    pool_percent = 30;
    pool_rows = 4;
    hot_percent = 0;
    latency_low = 1;
    latency_high = 40;
    window_target = 0;
    due_interval = 23;
    reply_low = 1;
    reply_high = 6;
    cfg_refresh_duration = 8'd12;
    cfg_postpone_limit = 4'd2;
    random_run("random", 6000);

    hot_percent = 60;
    write_percent = 50;
    pool_percent = 60;
    latency_low = 20;
    latency_high = 120;
    due_interval = 13;
    cfg_refresh_duration = 8'd4;
    cfg_postpone_limit = 4'd1;
    random_run("random_hot", 6000);

    // Summary
    $display("STARVATION deferrals measured: %0d, and %0d rewound entries again: %0d clean, %0d clean with the window full, %0d after a restart",
             deferrals[0], outside_count[0][2], class_total(0, CLEAN), class_total(0, CLEAN_FULL),
             class_total(0, RESTART) + class_total(0, RESTART_FULL));
    report(0);
    $display("STARVATION starvation count peak %0d, %0d REFpb, closest two %0d cycles apart, %0d cycles with the window full",
             starve_peak, refresh_grants, refresh_spacing_min, window_full_cycles);
    $display("STARVATION %0d picks of measured entries followed on the lane by their command", picks_confirmed);
    if (class_total(0, CLEAN) == 0 || measured[0][CLEAN][1] == 0)
      fail("no deferred entry at n=1 was measured with its bank eligible throughout");
    if (errors > 0) begin
      $display("STARVATION FAIL with %0d errors, seed %0d", errors, seed);
      $error("starvation bound exceeded");
    end else begin
      $display("STARVATION PASS, seed %0d", seed);
    end
    $finish;
  end

endmodule
