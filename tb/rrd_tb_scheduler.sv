module rrd_tb_scheduler
  import rrd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int          lane,
  input  logic        cmd_valid,
  input  logic        cmd_refresh,
  input  logic [3:0]  cmd_bank,
  input  logic [15:0] cmd_row,
  input  logic [4:0]  cmd_column,
  input  logic        cmd_write,
  input  logic [8:0]  cmd_wbuf,
  input  logic [8:0]  cmd_tag,
  output logic        cpl_valid,
  output logic [8:0]  cpl_tag,
  output logic        cpl_refresh,
  input  int          delay_min,          // completion delay, cycles
  input  int          delay_max,
  input  int          refresh_delay_min,  // REFpb arrival to cpl_refresh, cycles
  input  int          refresh_delay_max,
  input  int          duration,           // REFRESH_DURATION in force
  input  logic        stall,              // hold every completion
  input  logic        hold_enable,        // hold completions of one row
  input  logic [15:0] hold_row,
  input  logic [15:0] hold_banks,         // hold completions to these banks
  output logic [15:0] closed,
  output int          refresh_count,
  output longint      last_refresh_cycle,
  output logic [3:0]  last_refresh_bank,
  output longint      last_pulse_cycle,
  output int          depth,
  output int          max_depth,
  output int          errors
);

  localparam int SLOTS = 64;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  logic       entry_valid   [SLOTS];
  logic       entry_retiring[SLOTS];      // completed last cycle, still in flight for the hazard check
  logic       entry_refresh [SLOTS];
  logic [8:0] entry_tag     [SLOTS];
  logic [3:0] entry_bank    [SLOTS];
  logic [15:0] entry_row    [SLOTS];
  logic [4:0] entry_column  [SLOTS];
  logic       entry_write   [SLOTS];
  longint     entry_due     [SLOTS];
  longint     entry_arrival [SLOTS];

  logic       refresh_waiting [16];
  logic       refresh_answered [16];      // cpl_refresh driven last cycle
  longint     reopen_cycle    [16];
  longint     cycle;
  logic       armed = 1'b0;         // no output is judged before the first reset
  logic       inject_pending;
  logic       spurious_pending;
  int         injected;

  initial begin
    cpl_valid = 1'b0;
    cpl_tag = '0;
    cpl_refresh = 1'b0;
    errors = 0;
    max_depth = 0;
    injected = 0;
    cycle = 0;
    clear();
  end

  function automatic void clear();
    for (int i = 0; i < SLOTS; i++) begin
      entry_valid[i] = 1'b0;
      entry_retiring[i] = 1'b0;
    end
    for (int b = 0; b < 16; b++) begin
      refresh_waiting[b] = 1'b0;
      refresh_answered[b] = 1'b0;
      reopen_cycle[b] = 0;
    end
    inject_pending = 1'b0;
    spurious_pending = 1'b0;
    depth = 0;
    refresh_count = 0;
    last_refresh_cycle = -1;
    last_refresh_bank = '0;
    last_pulse_cycle = -1;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t lane %0d scheduler: %s", $time, lane, text);
  endfunction

  function automatic int random_between(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int free_slot();
    for (int i = 0; i < SLOTS; i++)
      if (!entry_valid[i]) return i;
    return -1;
  endfunction

  function automatic logic bank_closed(input logic [3:0] bank);
    return refresh_waiting[bank] || cycle < reopen_cycle[bank];
  endfunction

  // A bank reopens REFRESH_DURATION + 4 cycles after the cycle of its cpl_refresh
  // pulse. Counted in sampling edges from the edge that drives the pulse, that is 5.

  // Cycle from which a bank is open again, or -1 while its REFpb waits.
  function automatic longint reopen_at(input logic [3:0] bank);
    return (refresh_waiting[bank] && !refresh_answered[bank]) ? -1 : reopen_cycle[bank];
  endfunction

  // An unknown completion carries a tag that no command on this lane holds.
  task automatic inject_unknown_tag();
    inject_pending = 1'b1;
  endtask

  // A cpl_refresh pulse while no REFpb of this lane waits.
  task automatic inject_spurious_refresh();
    spurious_pending = 1'b1;
  endtask

  function automatic logic [8:0] unknown_tag();
    logic [8:0] tag;
    logic taken;
    do begin
      tag = 9'($urandom);
      taken = 1'b0;
      for (int i = 0; i < SLOTS; i++)
        if (entry_valid[i] && !entry_refresh[i] && entry_tag[i] == tag) taken = 1'b1;
    end while (taken);
    return tag;
  endfunction

  always @(posedge clk) begin
    int slot;
    int pick;
    longint best;
    cycle++;

    if (rst_n === 1'b0) armed = 1'b1;
    if (rst_n !== 1'b1 || !armed) begin
      clear();
      cpl_valid   <= 1'b0;
      cpl_refresh <= 1'b0;
    end else begin

      // ARRIVAL
      if (cmd_valid === 1'b1) begin
        if (depth >= SCHEDULER_DEPTH)
          fail($sformatf("queue overflow, %0d entries held and a command arrives", depth));
        slot = free_slot();
        entry_valid[slot]   = 1'b1;
        entry_retiring[slot] = 1'b0;
        entry_refresh[slot] = cmd_refresh;
        entry_tag[slot]     = cmd_tag;
        entry_bank[slot]    = cmd_bank;
        entry_row[slot]     = cmd_row;
        entry_column[slot]  = cmd_column;
        entry_write[slot]   = cmd_write;
        entry_arrival[slot] = cycle;
        if (cmd_refresh === 1'b1) begin
          for (int b = 0; b < 16; b++)
            if (refresh_waiting[b])
              fail($sformatf("REFpb to bank %0d while the REFpb to bank %0d waits for cpl_refresh", cmd_bank, b));
          if (bank_closed(cmd_bank))
            fail($sformatf("REFpb to bank %0d, which is still closed", cmd_bank));
          refresh_waiting[cmd_bank] = 1'b1;
          entry_due[slot] = cycle + random_between(refresh_delay_min, refresh_delay_max);
          refresh_count++;
          last_refresh_cycle = cycle;
          last_refresh_bank = cmd_bank;
        end else begin
          if (bank_closed(cmd_bank))
            fail($sformatf("command tag %0d to bank %0d under refresh (reopens at cycle %0d, now %0d)",
                           cmd_tag, cmd_bank, reopen_cycle[cmd_bank], cycle));
          for (int i = 0; i < SLOTS; i++)
            if (i != slot && entry_valid[i] && !entry_refresh[i] && entry_bank[i] == cmd_bank
                && entry_row[i] == cmd_row && entry_column[i] == cmd_column && (entry_write[i] || cmd_write))
              fail($sformatf("tag %0d (write %0b) and tag %0d (write %0b) in flight together to bank %0d row %h column %0d",
                             entry_tag[i], entry_write[i], cmd_tag, cmd_write, cmd_bank, cmd_row, cmd_column));
          entry_due[slot] = cycle + random_between(delay_min < 1 ? 1 : delay_min, delay_max);
        end
        depth++;
        if (depth > max_depth) max_depth = depth;
      end

      // A completion or cpl_refresh driven last cycle ends its command only now, so a
      // command on the lane in the same cycle as the completion still counts as overlapping.
      for (int i = 0; i < SLOTS; i++)
        if (entry_retiring[i]) begin
          entry_valid[i] = 1'b0;
          entry_retiring[i] = 1'b0;
        end
      for (int b = 0; b < 16; b++)
        if (refresh_answered[b]) begin
          refresh_waiting[b] = 1'b0;
          refresh_answered[b] = 1'b0;
        end

      // COMPLETION
      pick = -1;
      best = NEVER;
      for (int i = 0; i < SLOTS; i++)
        if (entry_valid[i] && !entry_retiring[i] && !entry_refresh[i] && entry_due[i] <= cycle && entry_due[i] < best
            && !stall && !(hold_enable && entry_row[i] == hold_row) && !hold_banks[entry_bank[i]]) begin
          pick = i;
          best = entry_due[i];
        end
      if (pick >= 0) begin
        cpl_valid <= 1'b1;
        cpl_tag   <= entry_tag[pick];
        entry_retiring[pick] = 1'b1;
        depth--;
      end else if (inject_pending) begin
        cpl_valid <= 1'b1;
        cpl_tag   <= unknown_tag();
        inject_pending = 1'b0;
        injected++;
      end else begin
        cpl_valid <= 1'b0;
      end

      // REFRESH ISSUE
      // A REFpb is issued only after the older commands to its bank have completed.
      pick = -1;
      for (int i = 0; i < SLOTS; i++)
        if (entry_valid[i] && !entry_retiring[i] && entry_refresh[i] && entry_due[i] <= cycle) pick = i;
      if (pick >= 0) begin
        slot = pick;
        for (int i = 0; i < SLOTS; i++)
          if (entry_valid[i] && !entry_retiring[i] && !entry_refresh[i] && entry_bank[i] == entry_bank[slot]
              && entry_arrival[i] < entry_arrival[slot]) pick = -1;
      end
      if (pick >= 0) begin
        cpl_refresh <= 1'b1;
        entry_retiring[pick] = 1'b1;
        depth--;
        refresh_answered[entry_bank[pick]] = 1'b1;
        reopen_cycle[entry_bank[pick]] = cycle + 5 + duration;
        last_pulse_cycle = cycle;
      end else if (spurious_pending && refresh_count > 0) begin
        pick = 0;
        for (int b = 0; b < 16; b++) if (refresh_waiting[b]) pick = 1;
        cpl_refresh <= pick == 0;
        if (pick == 0) spurious_pending = 1'b0;
      end else begin
        cpl_refresh <= 1'b0;
      end
    end

    for (int b = 0; b < 16; b++) closed[b] = bank_closed(4'(b));
  end

endmodule
