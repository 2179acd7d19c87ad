  // LANE HELPERS
  longint bank_command_cycle [64];
  int     bank_command_count [64];

  always @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      if (rst_n === 1'b1 && cmd_valid[lane] === 1'b1 && cmd_refresh[lane] === 1'b0) begin
        bank_command_cycle[{lane[1:0], cmd_bank[4*lane +: 4]}] = cycle;
        bank_command_count[{lane[1:0], cmd_bank[4*lane +: 4]}]++;
      end

  // IDLE REFRESH ORDER
  // With no traffic every bank is an idle candidate, so the rotating pick steps
  // through the banks and each round of 16 takes every bank once.
  logic refresh_order_on = 1'b0;
  int   refresh_previous [4] = '{15, 15, 15, 15};
  int   refresh_history [4][$];             // REFpb banks since rst_n

  always @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      if (rst_n !== 1'b1) begin
        refresh_previous[lane] = 15;
        refresh_history[lane].delete();
      end else if (cmd_valid[lane] === 1'b1 && cmd_refresh[lane] === 1'b1) begin
        refresh_history[lane].push_back(int'(cmd_bank[4*lane +: 4]));
        if (refresh_order_on && int'(cmd_bank[4*lane +: 4]) != (refresh_previous[lane] + 1) % 16)
          fail($sformatf("lane %0d: idle REFpb to bank %0d after bank %0d, expected bank %0d", lane,
                         cmd_bank[4*lane +: 4], refresh_previous[lane], (refresh_previous[lane] + 1) % 16));
        refresh_previous[lane] = int'(cmd_bank[4*lane +: 4]);
      end

  function automatic longint reopen_of(input int lane, input logic [3:0] bank);
    case (lane)
      0: return scheduler0.reopen_at(bank);
      1: return scheduler1.reopen_at(bank);
      2: return scheduler2.reopen_at(bank);
      default: return scheduler3.reopen_at(bank);
    endcase
  endfunction

  task automatic inject_unknown(input int lane);
    case (lane)
      0: scheduler0.inject_unknown_tag();
      1: scheduler1.inject_unknown_tag();
      2: scheduler2.inject_unknown_tag();
      default: scheduler3.inject_unknown_tag();
    endcase
  endtask

  task automatic wait_refresh(input int lane, output logic [3:0] bank);
    int count;
    int waited;
    count = refresh_count[lane];
    waited = 0;
    while (refresh_count[lane] == count) begin
      @(posedge clk);
      if (++waited > 50000) begin
        fail($sformatf("no REFpb on lane %0d for 50000 cycles", lane));
        break;
      end
    end
    bank = last_refresh_bank[lane];
  endtask

  function automatic int open_bank(input int lane);
    int bank;
    do bank = int'($urandom_range(15)); while (closed[lane][bank]);
    return bank;
  endfunction

  function automatic void phase(input string text);
    $display("BENCH %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  task automatic default_profile();
    traffic_percent = 100;
    id_low = 0;
    id_high = 255;
    lane_enable = 4'hF;
    bank_enable = 16'hFFFF;
    write_percent = 30;
    row_low = 0;
    row_high = 65535;
    column_low = 0;
    column_high = 31;
    row_exclude_on = 1'b0;
  endtask

  // Interval, duration and limit load with rst_n, which starts the refresh timers.
  task automatic load_refresh_config(input int interval, input int duration, input int limit);
    register_write(REG_REFRESH_INTERVAL, 32'(interval));
    register_write(REG_REFRESH_DURATION, 32'(duration));
    register_write(REG_POSTPONE_LIMIT, 32'(limit));
    pulse_reset(1'b1, 1'b0);
    wait_ready();
    for (int lane = 0; lane < 4; lane++) refresh_debt_peak[lane] = 0;
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    int     multi_cycles;
    int     single_cycles;
    int     start_accepted;
    longint start_cycle;
    longint span;
    int     lane;
    int     bank;
    if (!$value$plusargs("multi_cycles=%d", multi_cycles)) multi_cycles = 6000;
    if (!$value$plusargs("single_cycles=%d", single_cycles)) single_cycles = 3000;
    commit_masks(random_masks());
    set_delays(8, 40);
    set_refresh_delays(4, 24);

    // Uncontended requests to idle banks, at random alignments
    phase("Uncontended requests to idle banks, at random alignments");
    probe_enable = 1'b1;
    for (int k = 0; k < 16; k++) begin
      lane = k % 4;
      bank = open_bank(lane);
      send(k % 2, make_request(lane, bank, int'($urandom_range(65535)), int'($urandom_range(31)), k % 3 == 0, k));
      wait_drained();
      wait_cycles(int'($urandom_range(7)));
    end
    probe_enable = 1'b0;
    if (pass_latency == 0) fail("no latency probe was counted");
    if (pass_latency > 7)
      fail($sformatf("uncontended request took %0d cycles from port to command lane, more than 7", pass_latency));

    // Many IDs, then one ID, with refresh running throughout
    phase("Many IDs, then one ID, with refresh running throughout");
    default_profile();
    start_accepted = accepted;
    start_cycle = cycle;
    window_open = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(multi_cycles);
    id_low = 90;
    id_high = 90;
    wait_cycles(single_cycles);
    window_open = 1'b0;
    span = cycle - start_cycle;
    traffic_on = 1'b0;
    $display("BENCH throughput window: cycles %0d to %0d, %0d accepted, %0d released, one-ID phase %0d cycles",
             start_cycle, cycle, accepted - start_accepted, window_releases, single_cycles);
    $display("FIGURE requests_per_kcycle %0d", ((accepted - start_accepted) * 1000) / span);
    $display("FIGURE releases_per_kcycle %0d", (window_releases * 1000) / span);
    $display("FIGURE pass_latency_cycles %0d", pass_latency);
  endtask

  // TAG SRAM PICKS
  // The tag of each command, by its wbuf, which make_request numbers.
  logic [8:0] wbuf_tag [512];
  logic       wbuf_seen [512];

  always @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      if (rst_n === 1'b1 && cmd_valid[lane] === 1'b1 && cmd_refresh[lane] === 1'b0) begin
        wbuf_tag[cmd_wbuf[9*lane +: 9]] = cmd_tag[9*lane +: 9];
        wbuf_seen[cmd_wbuf[9*lane +: 9]] = 1'b1;
      end

  function automatic logic [3:0] lowest_bit(input logic [3:0] request);
    for (int k = 0; k < 4; k++)
      if (request[k]) return 4'b0001 << k;
    return 4'b0000;
  endfunction

  // Lowest candidate after the SRAM taken last, else the lowest candidate.
  function automatic logic [3:0] rotating_pick(input logic [3:0] request, input logic [3:0] above);
    return (request & above) != 0 ? lowest_bit(request & above) : lowest_bit(request);
  endfunction

  function automatic int sram_of(input logic [3:0] pick);
    for (int k = 0; k < 4; k++)
      if (pick[k]) return k;
    return -1;
  endfunction

  // With requests spaced out every free-tag buffer holds a tag, so the SRAM of each
  // tag follows from the rotating start and the last-SRAM table alone, both known
  // from rst_n on.
  task automatic test_tag_pick();
    logic [3:0]  above;
    logic [1:0]  last_sram [256];
    logic [3:0]  pick [2];
    logic [3:0]  exclude;
    logic [8:0]  wbuf [2];
    logic [63:0] word [2];
    int          id [2];
    int          count;
    int          waited;
    phase("Tag SRAM of single requests and pairs from rst_n on");
    set_delays(2, 6);
    pulse_reset(1'b1, 1'b0);
    wait_ready();
    wait_cycles(20);
    above = 4'hF;
    foreach (last_sram[i]) last_sram[i] = 2'd0;
    for (int step = 0; step < 200; step++) begin
      count = 1 + int'($urandom_range(1));
      id[0] = int'($urandom_range(5));
      id[1] = $urandom_range(3) == 0 ? id[0] : int'($urandom_range(5));
      for (int k = 0; k < count; k++) begin
        wbuf[k] = wbuf_counter;
        wbuf_seen[wbuf[k]] = 1'b0;
        word[k] = make_request(int'($urandom_range(3)), int'($urandom_range(15)), int'($urandom_range(65535)),
                               int'($urandom_range(31)), $urandom_range(1) == 1, id[k]);
      end
      for (int k = 0; k < count; k++) send(k, word[k]);

      // Model of the two picks
      pick[0] = rotating_pick(4'hF & ~(4'b0001 << last_sram[id[0]]), above);
      if (count == 2) begin
        exclude = id[1] != id[0] ? 4'b0001 << last_sram[id[1]] : 4'b0000;
        pick[1] = rotating_pick(4'hF & ~exclude & ~pick[0], above);
      end
      above = 4'h0;
      for (int k = 0; k < 4; k++) above[k] = (pick[count - 1] & ((4'b0001 << k) - 4'b0001)) != 0;
      for (int k = 0; k < count; k++) last_sram[id[k]] = 2'(sram_of(pick[k]));

      waited = 0;
      while (!(wbuf_seen[wbuf[0]] && (count == 1 || wbuf_seen[wbuf[1]])) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      for (int k = 0; k < count; k++)
        if (!wbuf_seen[wbuf[k]])
          fail($sformatf("tag pick step %0d: request %0d of id %0d never reached its lane", step, k, id[k]));
        else if (int'(wbuf_tag[wbuf[k]][8:7]) != sram_of(pick[k]))
          fail($sformatf("tag pick step %0d: request %0d of %0d, id %0d, got tag %0d of SRAM %0d, expected SRAM %0d", step,
                         k, count, id[k], wbuf_tag[wbuf[k]], wbuf_tag[wbuf[k]][8:7], sram_of(pick[k])));
      wait_cycles(4);
    end
    wait_drained();
  endtask

  // PER-ID ORDER
  task automatic test_order();
    int backpressure_before;
    refresh_check_on = 1'b0;
    commit_masks(random_masks());
    test_tag_pick();

    // Two IDs whose links and tails meet in the tag SRAMs, releases as fast as allocations
    phase("Two IDs whose links and tails meet in the tag SRAMs, releases as fast as allocations");
    default_profile();
    set_delays(1, 6);
    id_low = 5;
    id_high = 7;
    traffic_on = 1'b1;
    wait_cycles(2500);
    stop_traffic();
    wait_drained();

    // Few IDs, completions far out of order
    phase("Few IDs, completions far out of order");
    set_delays(1, 200);
    id_low = 0;
    id_high = 3;
    write_percent = 50;
    traffic_on = 1'b1;
    wait_cycles(3000);
    stop_traffic();
    wait_drained();

    // One ID on both ports while lane 1 is full
    phase("One ID on both ports while lane 1 is full");
    set_delays(8, 40);
    stall[1] = 1'b1;
    for (int i = 0; i < WINDOW_DEPTH + 16; i++)
      send(i % 2, make_request(1, i % 16, int'($urandom_range(65535)), int'($urandom_range(31)), 1'b0, 20 + i % 8));
    wait_cycles(150);
    if (scheduler_depth[1] < WINDOW_DEPTH)
      fail($sformatf("lane 1 holds %0d commands, the window should be full", scheduler_depth[1]));
    backpressure_before = backpressure_cycles;
    for (int i = 0; i < 8; i++) begin
      send(0, make_request(1, int'($urandom_range(15)), int'($urandom_range(65535)), 0, 1'b0, 9));
      send(1, make_request(2, int'($urandom_range(15)), int'($urandom_range(65535)), 0, 1'b0, 9));
      send(0, make_request(3, int'($urandom_range(15)), int'($urandom_range(65535)), 0, 1'b1, 9));
      send(1, make_request(1, int'($urandom_range(15)), int'($urandom_range(65535)), 0, 1'b0, 9));
    end
    wait_cycles(300);
    if (backpressure_cycles == backpressure_before) fail("ready never fell while lane 1 was full");
    stall[1] = 1'b0;
    wait_drained();
  endtask

  // SAME-ADDRESS HAZARDS
  task automatic test_hazard();
    int lane;
    int bank;
    int row;
    int column;
    logic first_write;
    logic second_write;
    logic [3:0] refreshed;
    longint reopen;
    commit_masks(random_masks());
    load_refresh_config(60, 40, 8);
    set_delays(40, 60);
    set_refresh_delays(10, 20);

    // Two accesses to one address on an idle bank, 0 to 3 cycles apart
    phase("Two accesses to one address on an idle bank, 0 to 3 cycles apart");
    for (int gap = 0; gap < 4; gap++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        lane = (gap + pattern) % 4;
        bank = open_bank(lane);
        row = int'($urandom_range(65535));
        column = int'($urandom_range(31));
        first_write = pattern == 0 || pattern == 2;
        second_write = pattern == 1 || pattern == 2;
        send(0, make_request(lane, bank, row, column, first_write, 1));
        if (gap > 0) wait_cycles(gap);
        send(gap == 0 ? 1 : int'($urandom_range(1)), make_request(lane, bank, row, column, second_write, 2));
        if (pattern == 3) begin
          wait_cycles(1);
          send(0, make_request(lane, bank, row, column, 1'b1, 3));
        end
        wait_drained();
      end

    // Read, write, read of one address deferred behind a refresh and drained back to back
    phase("Read, write, read of one address deferred behind a refresh and drained back to back");
    for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
      lane = repeat_index % 4;
      wait_refresh(lane, refreshed);
      row = int'($urandom_range(65535));
      // Odd columns first, so the compare sees column bit 0 set
      column = repeat_index < 4 ? 2 * int'($urandom_range(15)) + 1 : int'($urandom_range(31));
      send(0, make_request(lane, refreshed, row, column, 1'b0, 11));
      send(1, make_request(lane, refreshed, row, column, 1'b1, 12));
      wait_cycles(1);
      send(0, make_request(lane, refreshed, row, column, 1'b0, 13));
      send(1, make_request(lane, refreshed, row, column ^ 1, 1'b1, 14));
      wait_cycles(1);
      send(0, make_request(lane, refreshed, row, column ^ 1, 1'b0, 15));
      if (repeat_index >= 4) begin
        send(1, make_request(lane, refreshed, row, column, 1'b1, 16));
        send(0, make_request(lane, refreshed, row, column, 1'b1, 17));
      end
      wait_drained();
    end

    // A write alone in its bank queue, and a read of its address checked
    // in each cycle around the write's drain
    phase("A write alone in its bank queue, a read of its address around the drain");
    for (int offset = -6; offset <= 8; offset++) begin
      lane = (offset + 8) % 4;
      wait_refresh(lane, refreshed);
      row = int'($urandom_range(65535));
      column = int'($urandom_range(31));
      send(0, make_request(lane, refreshed, row, column, 1'b1, 21));
      do @(posedge clk); while (reopen_of(lane, refreshed) < 0);
      reopen = reopen_of(lane, refreshed);
      while (cycle < reopen + offset - 4) @(posedge clk);
      send(1, make_request(lane, refreshed, row, column, 1'b0, 22));
      wait_drained();
    end

    test_drain_hit_sweep();
  endtask

  // Waits until every lane holds a number of commands at its scheduler and all
  // accepted requests have reached their lanes.
  task automatic wait_all_lanes(input int count, input string what);
    int waited;
    waited = 0;
    while (driver0.depth() > 0 || driver1.depth() > 0 || commanded < accepted
           || scheduler_depth[0] != count || scheduler_depth[1] != count
           || scheduler_depth[2] != count || scheduler_depth[3] != count) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail($sformatf("%s: lanes hold %0d %0d %0d %0d commands, %0d expected", what, scheduler_depth[0],
                       scheduler_depth[1], scheduler_depth[2], scheduler_depth[3], count));
        break;
      end
    end
  endtask

  // DRAIN HITS AT EVERY WINDOW INDEX
  // On every lane at once, held reads to a filler bank take the lowest window entries
  // and a held write X takes the next. A read and a write of X's address, and a read of
  // another row, are deferred behind it. Once X completes the read drains into X's entry
  // and the write, drained in the next cycle, must hit it and rewind, or both are in
  // flight together. More reads of the bank reach the check around the rewind, at a
  // delay that steps with the index, so in some steps one is deferred in the rewind's
  // cycle. The second pass repeats every step with bank, row and column inverted.
  task automatic test_drain_hit_sweep();
    localparam int STEPS = WINDOW_DEPTH - 1;
    logic [3:0]  filler_bank [4];
    logic [15:0] filler_row [4];
    logic [3:0]  bank [STEPS][4];
    logic [15:0] row [STEPS][4];
    logic [4:0]  column [STEPS][4];
    refresh_check_on = 1'b0;
    load_refresh_config(0, 16, 8);
    set_delays(6, 10);
    for (int lane = 0; lane < 4; lane++) begin
      filler_bank[lane] = 4'($urandom);
      filler_row[lane] = 16'($urandom);
      for (int index = 0; index < STEPS; index++) begin
        bank[index][lane] = filler_bank[lane] + 4'd1 + 4'(index % 15);
        row[index][lane] = 16'($urandom);
        column[index][lane] = 5'($urandom);
      end
    end

    for (int pass = 0; pass < 2; pass++) begin
      phase($sformatf("Drained write against a read in flight at each window index of every lane, pass %0d", pass));
      if (pass == 1)
        for (int lane = 0; lane < 4; lane++) begin
          filler_bank[lane] = ~filler_bank[lane];
          for (int index = 0; index < STEPS; index++) begin
            bank[index][lane] = ~bank[index][lane];
            row[index][lane] = ~row[index][lane];
            column[index][lane] = ~column[index][lane];
          end
        end
      for (int lane = 0; lane < 4; lane++) hold_banks[lane] = 16'h1 << filler_bank[lane];

      for (int index = 0; index < STEPS; index++) begin
        if (index > 0)
          for (int lane = 0; lane < 4; lane++)
            send(lane % 2, make_request(lane, filler_bank[lane], filler_row[lane] + 16'(index), index % 32, 1'b0,
                                        130 + lane));
        wait_all_lanes(index, $sformatf("fillers of step %0d", index));

        for (int lane = 0; lane < 4; lane++) begin
          hold_row[lane] = row[index][lane];
          hold_enable[lane] = 1'b1;
          send(lane % 2, make_request(lane, bank[index][lane], row[index][lane], column[index][lane], 1'b1, 134 + lane));
        end
        wait_all_lanes(index + 1, $sformatf("held write of step %0d", index));

        for (int lane = 0; lane < 4; lane++) begin
          send(lane % 2, make_request(lane, bank[index][lane], row[index][lane], column[index][lane], 1'b0, 134 + lane));
          send(lane % 2, make_request(lane, bank[index][lane], row[index][lane], column[index][lane], 1'b1, 134 + lane));
          send(lane % 2, make_request(lane, bank[index][lane], row[index][lane] + 16'd1, 0, 1'b0, 134 + lane));
        end
        wait_cycles(16);
        for (int k = 0; k < 6; k++)
          for (int lane = 0; lane < 4; lane++)
            send(lane % 2, make_request(lane, bank[index][lane], row[index][lane] + 16'(k + 2), k, 1'b0, 134 + lane));
        wait_cycles(2 + index % 8);
        for (int lane = 0; lane < 4; lane++) hold_enable[lane] = 1'b0;
        wait_all_lanes(index, $sformatf("drains of step %0d", index));
        wait_cycles(4);
      end

      for (int lane = 0; lane < 4; lane++) hold_banks[lane] = 16'h0;
      wait_drained();
    end
    set_delays(8, 40);
    load_refresh_config(207, 136, 8);
    refresh_check_on = 1'b1;
  endtask

  // REFRESH AND POSTPONEMENT
  // Every interval here is longer than the slowest REFpb answer of the
  // schedulers, which hold a REFpb until the older commands to its bank have
  // completed. A shorter one would let the refresh debt grow without a fault.
  task automatic test_refresh();
    int start_count [4];
    commit_masks(random_masks());
    load_refresh_config(40, 24, 4);
    set_delays(2, 8);
    set_refresh_delays(2, 20);

    // Idle tile: one REFpb per lane each interval
    phase("Idle tile: one REFpb per lane each interval");
    for (int lane = 0; lane < 4; lane++) start_count[lane] = refresh_count[lane];
    refresh_order_on = 1'b1;
    wait_cycles(1000);
    refresh_order_on = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (refresh_count[lane] - start_count[lane] < 1000 / 40 - 2)
        fail($sformatf("lane %0d: %0d REFpb in 1000 idle cycles at interval 40", lane, refresh_count[lane] - start_count[lane]));

    // Eight busy banks per lane: the round ends on busy banks and waits for the limit
    phase("Eight busy banks per lane: the round ends on busy banks and waits for the limit");
    load_refresh_config(120, 24, 4);
    default_profile();
    bank_enable = 16'h00FF;
    set_delays(40, 80);
    set_refresh_delays(2, 16);
    for (int lane = 0; lane < 4; lane++) refresh_debt_peak[lane] = 0;
    traffic_on = 1'b1;
    wait_cycles(4000);
    stop_traffic();
    for (int lane = 0; lane < 4; lane++) begin
      $display("BENCH lane %0d refresh debt peak %0d, limit %0d", lane, refresh_debt_peak[lane], config_limit);
      if (refresh_debt_peak[lane] < config_limit - 1)
        fail($sformatf("lane %0d never postponed to the limit (debt peak %0d)", lane, refresh_debt_peak[lane]));
    end
    wait_drained();

    // One bank fills the window with row conflicts while refreshes wait at the limit
    phase("One bank fills the window with row conflicts while refreshes wait at the limit");
    load_refresh_config(100, 24, 8);
    delay_min[0] = 150;
    delay_max[0] = 200;
    default_profile();
    lane_enable = 4'b0001;
    bank_enable = 16'h0001;
    traffic_percent = 15;
    traffic_on = 1'b1;
    wait_cycles(3500);
    stop_traffic();
    wait_drained();
    $display("BENCH lane 0 scheduler queue peak %0d of %0d", scheduler_peak[0], SCHEDULER_DEPTH);
    if (scheduler_peak[0] < SCHEDULER_DEPTH)
      fail($sformatf("lane 0 never held a full window and a REFpb (peak %0d)", scheduler_peak[0]));
    set_delays(8, 40);

    // An interval of 0 stops the timers. A change to an interval of 3 restarts them, and
    // lane 0's first quarter, which rounds to 0, counts as one cycle. That interval is
    // below the register's range and serves only this check, so the debt is not judged.
    phase("Interval 0 keeps every lane from refreshing, a change to 3 starts all four");
    refresh_check_on = 1'b0;
    load_refresh_config(0, 24, 4);
    for (int lane = 0; lane < 4; lane++) start_count[lane] = refresh_count[lane];
    wait_cycles(1000);
    for (int lane = 0; lane < 4; lane++)
      if (refresh_count[lane] != start_count[lane])
        fail($sformatf("lane %0d: %0d REFpb with an interval of 0", lane, refresh_count[lane] - start_count[lane]));
    register_write(REG_REFRESH_INTERVAL, 32'd3);
    wait_cycles(200);
    for (int lane = 0; lane < 4; lane++)
      if (refresh_count[lane] == start_count[lane])
        fail($sformatf("lane %0d: no REFpb within 200 cycles of a change to an interval of 3", lane));
    load_refresh_config(207, 136, 8);
    refresh_check_on = 1'b1;
  endtask

  // FORCED REFRESH ORDER
  // Every bank of lane 0 holds a write whose completion is held, with a read of the
  // same address deferred behind it and a queue of the scenario's length. No bank is
  // idle, so every REFpb of the round waits for the postponement limit and must go to
  // the candidate with the smallest queue, the lower bank on a tie.
  task automatic test_refresh_pick();
    int queue_length [16];
    logic [15:0] candidates;
    logic [15:0] row;
    int refreshed;
    int expected;
    int waited;
    int sent;
    int idle_order [15] = '{0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15, 2};
    int scenario;
    int lane;
    refresh_check_on = 1'b0;
    commit_masks(random_masks());
    set_delays(2, 8);
    set_refresh_delays(2, 6);
    // Idle picks step past a busy bank and come back to a bank that was busy
    // when its turn passed, once the rotation wraps.
    phase("Idle REFpbs on lane 0 around busy banks 2 and 14");
    register_write(REG_REFRESH_INTERVAL, 32'd40);
    register_write(REG_REFRESH_DURATION, 32'd8);
    register_write(REG_POSTPONE_LIMIT, 32'd15);
    hold_banks[0] = 16'h4004;
    pulse_reset(1'b1, 1'b0);
    row = 16'($urandom);
    send(0, make_request(0, 2, row, 0, 1'b1, 220));
    send(1, make_request(0, 14, row, 0, 1'b1, 221));
    wait_ready();
    foreach (idle_order[step]) begin
      waited = 0;
      while (refresh_history[0].size() <= step && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      if (refresh_history[0].size() <= step) begin
        fail($sformatf("no idle REFpb %0d on lane 0 within 4000 cycles", step));
        break;
      end
      if (refresh_history[0][step] != idle_order[step])
        fail($sformatf("idle REFpb %0d on lane 0 to bank %0d, expected bank %0d", step, refresh_history[0][step],
                       idle_order[step]));
      if (step == 3) hold_banks[0][2] = 1'b0;
    end
    hold_banks[0] = 16'h0;
    wait_drained();

    // Every scenario on lane 0, then one scenario on each other lane
    for (int run = 0; run < 7; run++) begin
      scenario = run < 4 ? run : run - 3;
      lane = run < 4 ? 0 : run - 3;
      phase($sformatf("Forced REFpbs on lane %0d, queue lengths of scenario %0d", lane, scenario));
      for (int b = 0; b < 16; b++)
        case (scenario)
          0: queue_length[b] = (5 * b + 3) % 16;
          1: queue_length[b] = 15 - b;
          2: queue_length[b] = b;
          default: queue_length[b] = (b * 11 + 6) % 7;
        endcase

      // The first due comes after every held write is in the window, and the
      // second, which reaches the limit, after every queue is written.
      register_write(REG_REFRESH_INTERVAL, 32'd128);
      register_write(REG_REFRESH_DURATION, 32'd8);
      register_write(REG_POSTPONE_LIMIT, 32'd2);
      hold_banks[lane] = 16'hFFFF;
      pulse_reset(1'b1, 1'b0);
      row = 16'($urandom);
      sent = 0;
      for (int b = 0; b < 16; b++)
        send(sent++ % 2, make_request(lane, b, row, 0, 1'b1, 200 + b));
      for (int b = 0; b < 16; b++)
        for (int k = 0; k < queue_length[b]; k++)
          send(sent++ % 2, make_request(lane, b, row, k, 1'b0, 200 + b));
      wait_ready();

      candidates = 16'hFFFF;
      for (int step = 0; step < 16; step++) begin
        expected = -1;
        for (int b = 0; b < 16; b++)
          if (candidates[b] && (expected < 0 || queue_length[b] < queue_length[expected])) expected = b;
        waited = 0;
        while (refresh_history[lane].size() <= step && waited < 4000) begin
          @(posedge clk);
          waited++;
        end
        if (refresh_history[lane].size() <= step) begin
          fail($sformatf("scenario %0d: no forced REFpb %0d on lane %0d within 4000 cycles", scenario, step, lane));
          break;
        end
        refreshed = refresh_history[lane][step];
        if (refreshed != expected)
          fail($sformatf("lane %0d scenario %0d step %0d: forced REFpb to bank %0d (queue %0d), expected bank %0d (queue %0d)",
                         lane, scenario, step, refreshed, queue_length[refreshed], expected, queue_length[expected]));
        candidates[refreshed] = 1'b0;
        hold_banks[lane][refreshed] = 1'b0;
        // Shorter interval once the queues stand, so the limit is reached again sooner
        if (step == 0) register_write(REG_REFRESH_INTERVAL, 32'd24);
      end
      hold_banks[lane] = 16'h0;
      wait_drained();
    end
    load_refresh_config(207, 136, 8);
  endtask

  // DRAIN BURSTS AND STARVATION
  task automatic test_drain();
    logic [3:0] refreshed;
    longint reopen;
    longint issued;
    int     waited;
    int     first_row;
    int     start_count;
    int     idle_slots;
    int     lane;
    logic [15:0] blocked;
    commit_masks(random_masks());
    load_refresh_config(80, 40, 6);

    // Deferred bursts on two lanes with REFpbs due and the window filling
    phase("Deferred bursts on two lanes with REFpbs due and the window filling");
    default_profile();
    lane_enable = 4'b0011;
    row_high = 3;
    column_high = 3;
    write_percent = 50;
    id_high = 15;
    set_delays(20, 40);
    set_refresh_delays(2, 16);
    traffic_on = 1'b1;
    wait_cycles(4000);
    stop_traffic();
    wait_drained();

    // Every bank of lane 2 while REFpbs come and go
    phase("Every bank of lane 2 while REFpbs come and go");
    default_profile();
    lane_enable = 4'b0100;
    traffic_percent = 60;
    set_delays(4, 12);
    traffic_on = 1'b1;
    wait_cycles(2000);
    stop_traffic();
    wait_drained();

    // A request deferred behind a refresh must issue while a stream keeps the check stage busy
    phase("A request deferred behind a refresh must issue while a stream keeps the check stage busy");
    load_refresh_config(600, 120, 8);
    set_delays(2, 6);
    set_refresh_delays(40, 60);
    wait_refresh(2, refreshed);
    send(0, make_request(2, refreshed, int'($urandom_range(65535)), 0, 1'b0, 99));
    bank_command_cycle[{2'd2, refreshed}] = -1;
    default_profile();
    lane_enable = 4'b0100;
    bank_enable = (16'h1 << ((refreshed + 1) % 16)) | (16'h1 << ((refreshed + 2) % 16));
    id_low = 100;
    id_high = 110;
    traffic_on = 1'b1;
    do @(posedge clk); while (reopen_of(2, refreshed) < 0);
    reopen = reopen_of(2, refreshed);
    waited = 0;
    while (bank_command_cycle[{2'd2, refreshed}] < 0 && waited < 1200) begin
      @(posedge clk);
      waited++;
    end
    issued = bank_command_cycle[{2'd2, refreshed}];
    $display("BENCH deferred request on lane 2 bank %0d: bank open from cycle %0d, issued at %0d",
             refreshed, reopen, issued);
    if (issued < 0 || issued - reopen > 256)
      fail($sformatf("deferred request to lane 2 bank %0d not issued within 256 cycles of its bank opening", refreshed));
    wait_cycles(200);
    stop_traffic();
    wait_drained();
    set_refresh_delays(4, 24);

    // Three banks of lane 0 in turn, each with a full queue deferred behind its
    // refresh, drain back to back although nothing completes for hundreds of
    // cycles. Together their drains take every window entry. One bank of each
    // other lane follows.
    phase("Full bank queues drain back to back with slow completions, three on lane 0 and one per other lane");
    load_refresh_config(40, 16, 8);
    for (int burst = 0; burst < 6; burst++) begin
      lane = burst < 3 ? 0 : burst - 2;
      delay_min[lane] = 500;
      delay_max[lane] = 520;
      wait_refresh(lane, refreshed);
      first_row = int'($urandom_range(65535));
      for (int i = 0; i < 16; i++)
        send(i % 2, make_request(lane, refreshed, (first_row + 3 * i) % 65536, int'($urandom_range(31)), i % 2 == 0, 120 + i));
      start_count = bank_command_count[{lane[1:0], refreshed}];
      do @(posedge clk); while (reopen_of(lane, refreshed) < 0);
      reopen = reopen_of(lane, refreshed);
      while (cycle < reopen + 32) @(posedge clk);
      if (bank_command_count[{lane[1:0], refreshed}] - start_count != 16)
        fail($sformatf("lane %0d bank %0d drained %0d of 16 deferred requests in the 32 cycles after it reopened",
                       lane, refreshed, bank_command_count[{lane[1:0], refreshed}] - start_count));
    end
    set_delays(8, 40);
    wait_drained();

    // A stream to the open banks of lane 0 takes every slot while the other banks
    // hold deferred requests behind writes whose completions are held. A forced
    // REFpb to a held bank waits for its write, so the refresh debt is not judged here.
    refresh_check_on = 1'b0;
    // Both passes on lane 0, then one on each other lane
    for (int pass = 0; pass < 5; pass++) begin
      lane = pass < 2 ? 0 : pass - 1;
      phase($sformatf("Stream on lane %0d past eight blocked banks, pass %0d", lane, pass));
      blocked = pass % 2 == 0 ? 16'h00FF : 16'hFF00;
      // No REFpb falls in the pass, because one to a held bank would keep it closed
      load_refresh_config(4000, 16, 8);
      hold_banks[lane] = blocked;
      set_delays(2, 8);
      first_row = int'($urandom_range(65535));
      // The second pass puts sixteen held reads of the open banks first, so the
      // blocking writes sit higher in the window
      hold_row[lane] = 16'(first_row + 2);
      hold_enable[lane] = pass % 2 == 1;
      if (pass % 2 == 1)
        for (int i = 0; i < 16; i++) send(i % 2, make_request(lane, i % 8, first_row + 2, i, 1'b0, 72));
      for (int bank = 0; bank < 16; bank++)
        if (blocked[bank]) send(bank % 2, make_request(lane, bank, first_row, 0, 1'b1, 70));
      wait_cycles(20);
      for (int bank = 0; bank < 16; bank++)
        if (blocked[bank]) begin
          send(0, make_request(lane, bank, first_row, 0, 1'b0, 71));
          send(1, make_request(lane, bank, first_row + 1, 1, 1'b0, 71));
        end
      wait_cycles(20);
      default_profile();
      lane_enable = 4'b0001 << lane;
      bank_enable = ~blocked;
      row_exclude = 16'(first_row + 2);
      row_exclude_on = 1'b1;
      traffic_on = 1'b1;
      wait_cycles(100);
      idle_slots = 0;
      repeat (300) begin
        @(posedge clk);
        if (cmd_valid[lane] !== 1'b1) idle_slots++;
      end
      stop_traffic();
      $display("BENCH lane %0d stream past blocked banks %04h: %0d of 300 slots empty", lane, blocked, idle_slots);
      if (idle_slots > 12)
        fail($sformatf("lane %0d left %0d of 300 slots empty with a stream waiting and banks %04h blocked",
                       lane, idle_slots, blocked));
      hold_banks[lane] = 16'h0;
      hold_enable[lane] = 1'b0;
      row_exclude_on = 1'b0;
      set_delays(8, 40);
      wait_drained();
    end
    load_refresh_config(207, 136, 8);
    refresh_check_on = 1'b1;
  endtask

  // Waits until no command has gone out for 200 cycles.
  task automatic wait_stalled();
    int quiet;
    int waited;
    int marker;
    quiet = 0;
    waited = 0;
    marker = commanded;
    while (quiet < 200 && waited < 20000) begin
      @(posedge clk);
      waited++;
      if (commanded != marker) begin
        marker = commanded;
        quiet = 0;
      end else
        quiet++;
    end
    if (quiet < 200) fail("commands still flowing after 20000 cycles, no stall");
  endtask

  // With the oldest request waiting for a tag and the lanes idle, every tag that is not on
  // a lane must be in the SRAM of that request's ID's last tag. A free tag anywhere else
  // would have been offered and taken.
  task automatic check_free_tags(input string what);
    int excluded;
    int free_count;
    logic [3:0] free_srams;
    excluded = scoreboard.waiting_sram();
    free_srams = '0;
    free_count = 0;
    for (int t = 0; t < 512; t++)
      if (scoreboard.tag_request[t] < 0) begin
        free_srams[t / 128] = 1'b1;
        free_count++;
      end
    $display("BENCH %s stalled with %0d tags off the lanes, in SRAMs %b, the waiting request excluded from SRAM %0d",
             what, free_count, free_srams, excluded);
    if (excluded < 0) fail($sformatf("%s stalled with no request waiting", what));
    else if ((free_srams & ~(4'b0001 << excluded)) != 0)
      fail($sformatf("%s stalled with %0d tags off the lanes in SRAMs %b, while the waiting request may use any but SRAM %0d",
                     what, free_count, free_srams, excluded));
  endtask

  // FULL WINDOW, FULL BANK QUEUE, NO FREE TAG, UNKNOWN TAG
  task automatic test_limits();
    int backpressure_before;
    int peak;
    int column;
    int lane;
    int bank;
    logic [3:0] refreshed;
    logic [15:0] held_row;
    refresh_check_on = 1'b0;
    commit_masks(random_masks());
    set_delays(8, 40);

    // Full window on lane 0
    phase("Full window on lane 0");
    stall[0] = 1'b1;
    backpressure_before = backpressure_cycles;
    for (int i = 0; i < WINDOW_DEPTH + 24; i++)
      send(i % 2, make_request(0, i % 16, int'($urandom_range(65535)), int'($urandom_range(31)), i % 4 == 0, 30 + i % 4));
    wait_cycles(300);
    if (scheduler_depth[0] < WINDOW_DEPTH)
      fail($sformatf("lane 0 holds %0d commands with completions stalled, expected a full window", scheduler_depth[0]));
    if (backpressure_cycles == backpressure_before) fail("ready never fell with the lane 0 window full");
    stall[0] = 1'b0;
    wait_drained();

    // Full bank queue on lane 1, held closed by a slow cpl_refresh
    phase("Full bank queue on lane 1, held closed by a slow cpl_refresh");
    refresh_delay_min[1] = 400;
    refresh_delay_max[1] = 400;
    wait_refresh(1, refreshed);
    backpressure_before = backpressure_cycles;
    for (int i = 0; i < 30; i++)
      send(i % 2, make_request(1, refreshed, 7 * i + 1, int'($urandom_range(31)), i % 3 == 0, 40 + i % 4));
    for (int i = 0; i < 10; i++)
      send(i % 2, make_request(3, int'($urandom_range(15)), int'($urandom_range(65535)), 0, 1'b0, 50));
    wait_cycles(250);
    if (backpressure_cycles == backpressure_before) fail("ready never fell with the lane 1 bank queue full");
    refresh_delay_min[1] = 4;
    refresh_delay_max[1] = 24;
    wait_drained();

    // Full bank queue on each bank of lane 0 in turn. A read blocked behind a held
    // write heads the queue, then a write and a read of one address that rewinds on
    // it, and more requests of the bank wait at the check while the queue drains.
    phase("Full bank queues with a rewind near the head and requests of the bank waiting, every bank of lane 0 first");
    for (int run = 0; run < 25; run++) begin
      lane = run < 16 ? 0 : (run - 16) % 3 + 1;
      bank = run < 16 ? run : (run % 2 == 0 ? 13 : int'($urandom_range(15)));
      held_row = 16'($urandom);
      column = int'($urandom_range(31));
      hold_banks[lane] = 16'h1 << bank;
      send(0, make_request(lane, bank, held_row, column, 1'b1, 60));
      wait_cycles(12);
      send(0, make_request(lane, bank, held_row, column, 1'b0, 61));
      send(1, make_request(lane, bank, held_row + 16'd1, column, 1'b1, 62));
      send(0, make_request(lane, bank, held_row + 16'd1, column, 1'b0, 63));
      for (int i = 0; i < 17; i++)
        send(1 - i % 2, make_request(lane, bank, held_row + 16'(7 * i + 2), int'($urandom_range(31)), i % 3 == 0, 64 + i % 4));
      wait_cycles(40);
      hold_banks[lane] = 16'h0;
      wait_drained();
    end

    // No free tag: the oldest request of ID 3 is held, so no later tag of ID 3 can release
    phase("No free tag: the oldest request of ID 3 is held, so no later tag of ID 3 can release");
    held_row = 16'($urandom);
    hold_row[2] = held_row;
    hold_enable[2] = 1'b1;
    send(0, make_request(2, open_bank(2), held_row, 0, 1'b0, 3));
    wait_cycles(20);
    default_profile();
    id_low = 3;
    id_high = 3;
    lane_enable = 4'b1011;
    set_delays(2, 10);
    backpressure_before = backpressure_cycles;
    peak = 0;
    traffic_on = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (outstanding > peak) peak = outstanding;
    end
    check_free_tags("the train of id 3");
    traffic_on = 1'b0;
    $display("BENCH outstanding peak %0d with one tag held", peak);
    if (peak < 512) fail($sformatf("tags never ran out, outstanding peak %0d", peak));
    if (peak > 520) fail($sformatf("%0d requests accepted with 512 tags", peak));
    if (backpressure_cycles - backpressure_before < 1000) fail("ready did not stay low with no free tag");
    hold_enable[2] = 1'b0;
    stop_traffic();
    wait_drained();

    // A held train of ID 4 takes the tags from the bottom of each SRAM while lone requests
    // of other IDs complete and release just above it, so every tag index is met as a lone
    // head. The train stalls once no SRAM but that of its last tag has a free tag left.
    // The second pass swaps the ports, and its stall also shows that every tag of the
    // first train came back to the free supply.
    for (int pass = 0; pass < 2; pass++) begin
      phase($sformatf("Lone heads at every tag index above a held train, until the train stalls, pass %0d", pass));
      held_row = 16'($urandom);
      hold_row[2] = held_row;
      hold_enable[2] = 1'b1;
      send(pass, make_request(2, open_bank(2), held_row, 0, 1'b0, 4));
      wait_cycles(20);
      set_delays(2, 6);
      for (int i = 0; i < 600; i++) begin
        send(pass, make_request(i % 2, int'($urandom_range(15)), int'($urandom_range(65535)), int'($urandom_range(31)),
                                i % 4 == 0, 4));
        send(1 - pass, make_request(i % 3 == 2 ? 3 : i % 3, int'($urandom_range(15)), int'($urandom_range(65535)),
                                    int'($urandom_range(31)), i % 5 == 0, 5 + i % 250));
      end
      wait_stalled();
      check_free_tags("the train of id 4");
      hold_enable[2] = 1'b0;
      set_delays(8, 40);
      wait_drained();
    end

    // Unknown completion tags set their lane's STATUS bit
    phase("Unknown completion tags set their lane's STATUS bit");
    default_profile();
    set_delays(8, 40);
    traffic_percent = 30;
    traffic_on = 1'b1;
    wait_cycles(200);
    inject_unknown(3);
    wait_cycles(100);
    register_expect(REG_STATUS, 32'h8);
    register_write(REG_STATUS, 32'h0);
    register_expect(REG_STATUS, 32'h8);
    register_write(REG_STATUS, 32'h8);
    register_expect(REG_STATUS, 32'h0);
    inject_unknown(0);
    inject_unknown(2);
    wait_cycles(100);
    register_expect(REG_STATUS, 32'h5);
    register_write(REG_STATUS, 32'h1);
    register_expect(REG_STATUS, 32'h4);
    register_write(REG_STATUS, 32'h4);
    register_expect(REG_STATUS, 32'h0);

    // Spurious cpl_refresh
    phase("A cpl_refresh with no REFpb waiting is ignored and not flagged");
    scheduler1.inject_spurious_refresh();
    wait_cycles(300);
    register_expect(REG_STATUS, 32'h0);
    stop_traffic();
    wait_drained();
    if (unknown_completions != 3)
      fail($sformatf("%0d unknown completions seen, 3 injected", unknown_completions));
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic test_reset();
    logic [95:0] masks;
    commit_masks(random_masks());
    set_delays(8, 40);
    default_profile();
    traffic_on = 1'b1;
    wait_cycles(600);

    // rst_n alone: the clk side reloads the registers, a read waits in the first cycle after
    phase("rst_n alone: the clk side reloads the registers, a read waits in the first cycle after");
    pulse_reset(1'b1, 1'b0);
    expect_registers();
    wait_ready();
    wait_cycles(600);

    // csr_rst_n alone with a mask staged: the hash in force stays and the registers reload from it
    phase("csr_rst_n alone with a mask staged: the hash in force stays and the registers reload from it");
    register_write(REG_HASH_MASK_0 + 8, 32'($urandom) & 32'hFFFF);
    wait_cycles(int'($urandom_range(200)));
    pulse_reset(1'b0, 1'b1);
    expect_registers();
    wait_cycles(1000);

    // rst_n alone with a mask staged: the staged mask applies at once
    phase("rst_n alone with a mask staged: the staged mask applies at once");
    register_write(REG_HASH_MASK_0 + 12, 32'($urandom) & 32'hFFFF);
    wait_cycles(int'($urandom_range(200)));
    pulse_reset(1'b1, 1'b0);
    expect_registers();
    wait_ready();
    wait_cycles(600);

    // Both together
    phase("Both together");
    pulse_reset(1'b1, 1'b1);
    expect_registers();
    wait_ready();
    wait_cycles(600);

    // Both, overlapping: csr_rst_n first, rst_n 30 ns later
    phase("Both, overlapping: csr_rst_n first, rst_n 30 ns later");
    stop_traffic();
    wait_drained();
    commit_masks(random_masks());
    traffic_on = 1'b1;
    wait_cycles(300);
    #(0.37);
    csr_rst_n = 1'b0;
    #(30.0);
    active_masks = '0;
    staged_masks = '0;
    config_interval = 207;
    config_duration = 136;
    config_limit = 8;
    rst_n = 1'b0;
    phase("both resets asserted");
    #(reset_ns - 30.0);
    csr_rst_n = 1'b1;
    #(30.0);
    rst_n = 1'b1;
    phase("both resets released");
    expect_registers();
    wait_ready();
    wait_cycles(600);
    read_masks(masks);
    if (masks != 0) fail("hash masks not at reset values after both resets");
  endtask

  // RESETS DURING CONFIGURATION TRANSFERS
  task automatic test_reset_transfer();
    logic [95:0] old_active;
    logic [95:0] old_staged;
    logic [95:0] readback;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [11:0] address;
    logic        acked;
    logic        main;
    logic        register_port;
    int          steps;
    set_delays(4, 20);
    default_profile();
    traffic_percent = 50;
    commit_masks(random_masks());

    for (int kind = 0; kind < 3; kind++)
      for (int transfer = 0; transfer < 2; transfer++) begin
        steps = transfer == 0 ? 6 : 2;
        for (int step = 0; step < steps; step++) begin
          main = kind != 1;
          register_port = kind != 0;
          if (active_masks == 0) commit_masks(random_masks());
          if (transfer == 1) register_write(REG_HASH_MASK_0 + 4, 32'($urandom) & 32'hFFFF);
          old_active = active_masks;
          old_staged = staged_masks;
          address = transfer == 0 ? REG_HASH_MASK_0 : REG_HASH_COMMIT;
          value = transfer == 0 ? (32'($urandom) & 32'hFFFF) : 32'h1;

          fork
            master.access(1'b1, address, value, rdata, acked);
            begin
              repeat (transfer == 0 ? step + 1 : 2 * step + 2) @(posedge csr_clk);
              #($urandom_range(9900) * 0.001 + 0.011);
              if (main) rst_n = 1'b0;
              if (register_port) csr_rst_n = 1'b0;
              #(reset_ns);
              if (main) rst_n = 1'b1;
              if (register_port) csr_rst_n = 1'b1;
            end
          join

          // Only masks 0 and 1 take part in a transfer here, the others follow the reset.
          readback = kind == 2 ? '0 : (kind == 1 ? old_active : old_staged);
          for (int i = 0; i < 2; i++) begin
            register_read(REG_HASH_MASK_0 + 12'(4 * i), rdata);
            readback[16*i +: 16] = rdata[15:0];
          end
          if (kind == 2) begin
            if (readback != 0) fail($sformatf("kind both step %0d: masks %h after both resets", step, readback));
            config_interval = 207;
            config_duration = 136;
            config_limit = 8;
          end else if (kind == 1) begin
            if (transfer == 0 && readback != old_active)
              fail($sformatf("csr_rst_n during a mask write, step %0d: registers %h, hash in force %h", step, readback, old_active));
            if (transfer == 1 && readback != old_active && readback != old_staged)
              fail($sformatf("csr_rst_n during a commit, step %0d: registers %h, neither old %h nor committed %h",
                             step, readback, old_active, old_staged));
          end else begin
            if (transfer == 0) begin
              if (readback[95:16] != old_staged[95:16]
                  || (readback[15:0] != old_staged[15:0] && readback[15:0] != value[15:0]))
                fail($sformatf("rst_n during a mask write, step %0d: registers %h, before %h, written %h",
                               step, readback, old_staged, value[15:0]));
              if (acked && readback[15:0] != value[15:0])
                fail($sformatf("rst_n during a mask write, step %0d: write acknowledged but not loaded", step));
            end else if (readback != old_staged)
              fail($sformatf("rst_n during a commit, step %0d: registers %h, staged %h", step, readback, old_staged));
          end
          active_masks = readback;
          staged_masks = readback;
          register_expect(REG_HASH_COMMIT, 32'h0);

          wait_ready();
          traffic_on = 1'b1;
          wait_cycles(60);
          stop_traffic();
          wait_drained();
        end
      end
  endtask

  // RELEASE RATE AND CHAIN YIELD
  int     id_release_count [256];
  longint id_first_release [256];
  longint id_last_release [256];
  int     double_release_cycles = 0;

  always @(posedge clk)
    if (rst_n === 1'b1) begin
      if (rel0_valid === 1'b1) begin
        if (id_release_count[rel0_id] == 0) id_first_release[rel0_id] = cycle;
        id_release_count[rel0_id]++;
        id_last_release[rel0_id] = cycle;
      end
      if (rel1_valid === 1'b1) begin
        if (id_release_count[rel1_id] == 0) id_first_release[rel1_id] = cycle;
        id_release_count[rel1_id]++;
        id_last_release[rel1_id] = cycle;
      end
      if (rel0_valid === 1'b1 && rel1_valid === 1'b1) double_release_cycles++;
    end

  function automatic void clear_release_counts(input int id);
    id_release_count[id] = 0;
    id_first_release[id] = -1;
    id_last_release[id] = -1;
  endfunction

  // Lanes 0 and 1 complete a train of one ID behind its oldest request, which
  // lane 2 holds. Returns once every request of the train has completed.
  task automatic build_train(input int id, input int length, input logic [15:0] held_row);
    int waited;
    hold_row[2] = held_row;
    hold_enable[2] = 1'b1;
    send(0, make_request(2, open_bank(2), held_row, 0, 1'b0, id));
    wait_cycles(20);
    for (int i = 0; i < length; i++)
      send(i % 2, make_request(i % 2, int'($urandom_range(15)), int'($urandom_range(65535)),
                               int'($urandom_range(31)), i % 4 == 0, id));
    waited = 0;
    while (driver0.depth() > 0 || driver1.depth() > 0 || commanded < accepted
           || scheduler_depth[0] + scheduler_depth[1] > 0) begin
      @(posedge clk);
      if (++waited > 5000) begin
        fail($sformatf("train of id %0d not completed within 5000 cycles", id));
        break;
      end
    end
    wait_cycles(10);
  endtask

  task automatic test_release_sweep();
    int     length;
    int     span;
    longint freed;
    longint waited;
    logic [15:0] held_row;
    refresh_check_on = 1'b0;
    commit_masks(random_masks());
    set_delays(2, 6);

    // One ID with every tag done after its head releases two tags a cycle
    phase("One ID with every tag done behind its held head releases two a cycle");
    // Long trains of two lengths, so that most tags are met in both release slots
    for (int pass = 0; pass < 2; pass++) begin
      length = 420 + pass;
      held_row = 16'($urandom);
      clear_release_counts(80 + pass);
      build_train(80 + pass, length, held_row);
      double_release_cycles = 0;
      hold_enable[2] = 1'b0;
      wait_drained();
      span = int'(id_last_release[80 + pass] - id_first_release[80 + pass]) + 1;
      $display("BENCH id %0d: %0d releases in %0d cycles, %0d cycles with two", 80 + pass,
               id_release_count[80 + pass], span, double_release_cycles);
      if (id_release_count[80 + pass] != length + 1)
        fail($sformatf("id %0d: %0d releases, %0d sent", 80 + pass, id_release_count[80 + pass], length + 1));
      if (2 * span > id_release_count[80 + pass] + 2)
        fail($sformatf("id %0d: %0d releases took %0d cycles, slower than two a cycle", 80 + pass,
                       id_release_count[80 + pass], span));
    end

    // A head of another ID waiting behind a long chain gets a slot within a few cycles
    phase("A waiting head of another ID takes a slot from a long chain");
    for (int pass = 0; pass < 2; pass++) begin
      held_row = 16'($urandom);
      clear_release_counts(84);
      clear_release_counts(85);
      hold_banks[3] = 16'h1 << (5 + pass);
      send(1, make_request(3, 5 + pass, int'($urandom_range(65535)), 0, 1'b0, 85));
      for (int i = 0; i < 2 * pass; i++)
        send(1, make_request(3, 5 + pass, int'($urandom_range(65535)), i + 1, 1'b0, 85));
      build_train(84, 160, held_row);
      hold_enable[2] = 1'b0;
      waited = 0;
      while (id_release_count[84] < 20 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      hold_banks[3] = 16'h0;
      freed = cycle;
      wait_drained();
      $display("BENCH id 85 released at cycle %0d, %0d cycles after its completion was let go; id 84 from %0d to %0d",
               id_first_release[85], id_first_release[85] - freed, id_first_release[84], id_last_release[84]);
      if (id_first_release[85] < 0 || id_first_release[85] - freed > 24)
        fail($sformatf("id 85 waited %0d cycles behind the chain of id 84", id_first_release[85] - freed));
      if (id_last_release[84] - id_first_release[85] < 20)
        fail("the chain of id 84 had nearly ended before id 85 released, no yield seen");
    end
    set_delays(8, 40);
  endtask

  // WINDOW INDEX SWEEPS
  // Count empty slots of one lane over a number of cycles.
  task automatic count_idle_slots(input int lane, input int span, output int idle);
    idle = 0;
    repeat (span) begin
      @(posedge clk);
      if (cmd_valid[lane] !== 1'b1) idle++;
    end
  endtask

  // Waits until a lane holds a number of commands at the scheduler.
  task automatic wait_lane_depth(input int lane, input int count);
    int waited;
    waited = 0;
    while (scheduler_depth[lane] < count || driver0.depth() > 0 || driver1.depth() > 0) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail($sformatf("lane %0d holds %0d commands, %0d expected", lane, scheduler_depth[lane], count));
        break;
      end
    end
  endtask

  // Reads to one bank whose completions are held take the lowest window entries,
  // so the next command on the lane is allocated entry depth.
  task automatic fill_window(input int lane, input int bank, input int depth, input logic [15:0] row);
    for (int i = 0; i < depth; i++) send(i % 2, make_request(lane, bank, row + 16'(i), i % 32, 1'b0, 150 + i % 8));
    wait_lane_depth(lane, depth);
  endtask

  longint accept_cycle = -1;
  logic   accept_watch = 1'b0;

  always @(posedge clk)
    if (accept_watch && req0_valid === 1'b1 && req0_ready === 1'b1) begin
      accept_cycle = cycle;
      accept_watch = 1'b0;
    end

  task automatic test_window_sweep();
    int lane;
    int bank;
    int start_count;
    longint last_command;
    logic [3:0] filler;
    int column;
    int idle;
    int depth;
    logic [3:0] refreshed;
    logic [15:0] row;
    refresh_check_on = 1'b0;
    commit_masks(random_masks());

    // The write blocking a deferred read sits at each window index in turn, on bank 13
    // of lane 0. A stream to the other banks must keep every slot, because the blocked
    // bank may not drain.
    phase("A hazard blocked at each window index while a stream passes");
    load_refresh_config(4000, 16, 8);
    for (depth = 0; depth < 38; depth++) begin
      lane = depth < 34 ? 0 : depth - 34;
      bank = lane == 0 ? 13 : int'($urandom_range(15));
      filler = 4'((bank + 1 + int'($urandom_range(13))) % 16);
      row = 16'($urandom);
      column = int'($urandom_range(31));
      set_delays(1, 3);
      hold_banks[lane] = (16'h1 << bank) | (16'h1 << filler);
      fill_window(lane, filler, depth, row + 16'd100);
      send(0, make_request(lane, bank, row, column, 1'b1, 160));
      wait_lane_depth(lane, depth + 1);
      send(0, make_request(lane, bank, row, column, 1'b0, 161));
      send(1, make_request(lane, bank, row + 16'd1, column, 1'b0, 162));
      send(0, make_request(lane, bank, row + 16'd2, column ^ 1, 1'b1, 163));
      wait_cycles(12);
      default_profile();
      lane_enable = 4'b0001 << lane;
      bank_enable = ~hold_banks[lane];
      traffic_on = 1'b1;
      wait_cycles(30);
      count_idle_slots(lane, 150, idle);
      stop_traffic();
      $display("BENCH lane %0d bank %0d blocked at window index %0d: %0d of 150 slots empty", lane, bank, depth, idle);
      if (idle > 6)
        fail($sformatf("lane %0d left %0d of 150 slots empty with bank %0d blocked at window index %0d",
                       lane, idle, bank, depth));
      hold_banks[lane] = 16'h0;
      wait_drained();
    end

    // A write and a read of one odd column deferred behind a refresh, with the
    // write's entry at each window index of lane 0 and at some indices of the other
    // lanes. The read's drain must hit the write, and the write of the next column,
    // drained later, must hit the read before it. The held fillers go to the bank
    // refreshed just before, which stays out of the refresh round, because a REFpb
    // to a bank with held commands would keep it closed.
    phase("Deferred write and read of one address with the write at each window index");
    load_refresh_config(48, 16, 8);
    set_refresh_delays(2, 6);
    set_delays(12, 16);
    for (int run = 0; run < 68; run++) begin
      lane = run < 44 ? 0 : (run - 44) % 3 + 1;
      depth = run < 44 ? run : 5 * ((run - 44) / 3) + (run - 44) % 3;
      wait_refresh(lane, filler);
      while (reopen_of(lane, 4'(filler)) < 0 || cycle < reopen_of(lane, 4'(filler))) @(posedge clk);
      row = 16'($urandom);
      hold_banks[lane] = 16'h1 << filler;
      fill_window(lane, filler, depth, row + 16'd100);
      wait_refresh(lane, refreshed);
      column = 2 * int'($urandom_range(15)) + 1;
      send(0, make_request(lane, refreshed, row, column, 1'b1, 170));
      send(0, make_request(lane, refreshed, row, column, 1'b0, 171));
      send(0, make_request(lane, refreshed, row, column ^ 1, 1'b0, 172));
      send(0, make_request(lane, refreshed, row, column ^ 1, 1'b1, 173));
      wait_cycles(40);
      hold_banks[lane] = 16'h0;
      wait_drained();
    end
    set_refresh_delays(4, 24);

    // A read that hits a drained write of a bank whose queue is draining stops the
    // drains at once. An uncontended request is checked four cycles after the port
    // takes it and the last drain picked in that cycle is on the lane two cycles
    // later, so no command of the bank may follow six cycles after the port.
    phase("A hit on a draining bank stops its drains in the next cycle");
    load_refresh_config(32, 16, 8);
    for (int run = 0; run < 6; run++) begin
      lane = run < 3 ? 0 : run - 2;
      bank = 13;
      do wait_refresh(lane, refreshed); while (lane == 0 && refreshed != 4'(bank));
      bank = int'(refreshed);
      row = 16'($urandom);
      column = int'($urandom_range(31));
      hold_row[lane] = row;
      hold_enable[lane] = 1'b1;
      start_count = bank_command_count[{lane[1:0], refreshed}];
      send(0, make_request(lane, bank, row, column, 1'b1, 190));
      for (int i = 0; i < 14; i++) send(0, make_request(lane, bank, row + 16'(i + 1), i, i % 3 == 0, 191));
      while (bank_command_count[{lane[1:0], refreshed}] == start_count) @(posedge clk);
      wait_cycles(2);
      accept_cycle = -1;
      accept_watch = 1'b1;
      send(0, make_request(lane, bank, row, column, 1'b0, 192));
      wait_cycles(30);
      last_command = bank_command_cycle[{lane[1:0], refreshed}];
      $display("BENCH lane %0d bank %0d: read taken at cycle %0d, last drain on the lane at %0d, %0d of 15 issued",
               lane, bank, accept_cycle, last_command, bank_command_count[{lane[1:0], refreshed}] - start_count);
      if (accept_cycle < 0 || last_command > accept_cycle + 6)
        fail($sformatf("lane %0d bank %0d drained at cycle %0d after a hit blocked it, read taken at %0d",
                       lane, bank, last_command, accept_cycle));
      if (bank_command_count[{lane[1:0], refreshed}] - start_count > 14)
        fail($sformatf("lane %0d bank %0d drained its whole queue before the read reached the check", lane, bank));
      hold_enable[lane] = 1'b0;
      wait_drained();
    end
    set_delays(8, 40);
    load_refresh_config(207, 136, 8);
  endtask

  // DRAIN ORDER
  // After the blocking writes of several banks complete, their queues drain in
  // rotation: each drain goes to the lowest eligible bank above the last drained one.
  logic       drain_order_on = 1'b0;
  int         drain_order_lane = 0;
  int         drain_order_checked = 0;
  int         drain_remaining [16];
  longint     drain_free_cycle [16];          // completion of the bank's blocking write, -1 while held
  int         drain_previous = -1;
  logic [8:0] drain_blocking_tag [16];
  logic       drain_blocking_known [16];

  always @(posedge clk)
    if (drain_order_on && rst_n === 1'b1) begin
      int lane;
      int bank;
      int expected;
      logic settled;
      logic [15:0] eligible;
      lane = drain_order_lane;
      if (cpl_valid[lane] === 1'b1 && cpl_refresh[lane] === 1'b0)
        for (int b = 0; b < 16; b++)
          if (drain_blocking_known[b] && drain_free_cycle[b] < 0 && cpl_tag[9*lane +: 9] == drain_blocking_tag[b])
            drain_free_cycle[b] = cycle;
      if (cmd_valid[lane] === 1'b1 && cmd_refresh[lane] === 1'b0) begin
        bank = int'(cmd_bank[4*lane +: 4]);
        if (!drain_blocking_known[bank] && drain_remaining[bank] > 0) begin
          drain_blocking_tag[bank] = cmd_tag[9*lane +: 9];
          drain_blocking_known[bank] = 1'b1;
        end else if (drain_remaining[bank] > 0) begin
          // A bank freed in the last few cycles may or may not be eligible yet, so
          // the pick is judged only when every bank is clearly blocked or free.
          settled = 1'b1;
          eligible = '0;
          for (int b = 0; b < 16; b++)
            if (drain_remaining[b] > 0 && drain_blocking_known[b] && drain_free_cycle[b] >= 0) begin
              if (cycle - drain_free_cycle[b] < 8) settled = 1'b0;
              eligible[b] = 1'b1;
            end
          if (settled && drain_previous >= 0) begin
            expected = -1;
            for (int b = drain_previous + 1; b < 16 && expected < 0; b++) if (eligible[b]) expected = b;
            for (int b = 0; b < 16 && expected < 0; b++) if (eligible[b]) expected = b;
            drain_order_checked++;
            if (bank != expected)
              fail($sformatf("lane %0d drained bank %0d after bank %0d, expected bank %0d (eligible %04h)",
                             lane, bank, drain_previous, expected, eligible));
          end
          drain_remaining[bank]--;
          drain_previous = bank;
        end
      end
    end

  task automatic check_drain_order();
    logic [15:0] banks;
    logic [15:0] row;
    int count;
    int written;
    refresh_check_on = 1'b0;
    load_refresh_config(4000, 16, 8);
    for (int lane = 0; lane < 4; lane++) begin
      phase($sformatf("Drain order over five banks of lane %0d", lane));
      banks = 16'h2000 | (16'h1 << int'($urandom_range(3))) | (16'h10 << int'($urandom_range(3)))
            | (16'h100 << int'($urandom_range(3))) | 16'h4000;
      set_delays(4, 4);
      hold_banks[lane] = banks;
      drain_order_lane = lane;
      drain_previous = -1;
      drain_order_checked = 0;
      for (int b = 0; b < 16; b++) begin
        drain_remaining[b] = 0;
        drain_free_cycle[b] = -1;
        drain_blocking_known[b] = 1'b0;
      end
      drain_order_on = 1'b1;
      written = 0;
      row = 16'($urandom);
      for (int b = 0; b < 16; b++)
        if (banks[b]) begin
          count = 4 + int'($urandom_range(4));
          drain_remaining[b] = count;
          // One port, so the read that hits the write is the first of the bank to be deferred
          send(0, make_request(lane, b, row, 3, 1'b1, 180 + b));
          wait_lane_depth(lane, ++written);
          send(0, make_request(lane, b, row, 3, 1'b0, 180 + b));
          for (int i = 1; i < count; i++) send(0, make_request(lane, b, row + 16'(i), i, i % 2 == 0, 200 + b));
          wait_cycles(12);
        end
      wait_cycles(20);
      hold_banks[lane] = 16'h0;
      wait_drained();
      drain_order_on = 1'b0;
      $display("BENCH lane %0d: %0d drain picks judged", lane, drain_order_checked);
      if (drain_order_checked < 8) fail($sformatf("lane %0d: only %0d drain picks judged", lane, drain_order_checked));
    end
    set_delays(8, 40);
    load_refresh_config(207, 136, 8);
  endtask

  // MODEL CASE FROM tests/cases
  logic [71:0] case_requests [0:4095];
  logic [39:0] case_commands [0:4095];
  logic [23:0] case_releases [0:4095];
  logic [31:0] case_config [0:15];
  int          expected_commands [64][$];
  int          expected_releases [256][$];
  logic        case_checking = 1'b0;

  always @(posedge clk)
    if (case_checking && rst_n === 1'b1) begin
      for (int lane = 0; lane < 4; lane++)
        if (cmd_valid[lane] === 1'b1 && cmd_refresh[lane] === 1'b0) begin
          int slot;
          slot = {lane[1:0], cmd_bank[4*lane +: 4]};
          if (expected_commands[slot].size() == 0)
            fail($sformatf("model case: lane %0d bank %0d command beyond the expected list", lane, cmd_bank[4*lane +: 4]));
          else if (case_commands[expected_commands[slot][0]][36:0] !== {2'(lane), cmd_bank[4*lane +: 4], cmd_row[16*lane +: 16],
                     cmd_column[5*lane +: 5], cmd_write[lane], cmd_wbuf[9*lane +: 9]})
            fail($sformatf("model case: lane %0d bank %0d command %h, expected %h", lane, cmd_bank[4*lane +: 4],
                           {cmd_row[16*lane +: 16], cmd_column[5*lane +: 5], cmd_write[lane], cmd_wbuf[9*lane +: 9]},
                           case_commands[expected_commands[slot][0]][30:0]));
          if (expected_commands[slot].size() > 0) void'(expected_commands[slot].pop_front());
        end
      if (rel0_valid === 1'b1) check_case_release(rel0_id, rel0_write, rel0_wbuf);
      if (rel1_valid === 1'b1) check_case_release(rel1_id, rel1_write, rel1_wbuf);
    end

  function automatic void check_case_release(input logic [7:0] id, input logic write, input logic [8:0] wbuf);
    if (expected_releases[id].size() == 0)
      fail($sformatf("model case: release of id %0d beyond the expected list", id));
    else begin
      if (case_releases[expected_releases[id][0]][17:0] !== {id, write, wbuf})
        fail($sformatf("model case: id %0d released write %0b wbuf %0d, expected %h", id, write, wbuf,
                       case_releases[expected_releases[id][0]][17:0]));
      void'(expected_releases[id].pop_front());
    end
  endfunction

  task automatic test_model_case();
    int request_count;
    int command_count;
    int release_count;
    logic [95:0] masks;
    int index;
    $readmemh("tests/cases/model_case_config.hex", case_config);
    $readmemh("tests/cases/model_case_requests.hex", case_requests);
    $readmemh("tests/cases/model_case_commands.hex", case_commands);
    $readmemh("tests/cases/model_case_releases.hex", case_releases);
    request_count = int'(case_requests[0]);
    command_count = int'(case_commands[0]);
    release_count = int'(case_releases[0]);
    if ($isunknown({case_requests[0], case_commands[0], case_releases[0]}) || request_count == 0
        || command_count != request_count || release_count != request_count) begin
      fail($sformatf("model case files unreadable or inconsistent (%0d requests, %0d commands, %0d releases)",
                     request_count, command_count, release_count));
      return;
    end
    for (int i = 1; i <= command_count; i++)
      expected_commands[case_commands[i][36:31]].push_back(i);
    for (int i = 1; i <= release_count; i++)
      expected_releases[case_releases[i][17:10]].push_back(i);

    for (int i = 0; i < 6; i++) masks[16*i +: 16] = case_config[3 + i][15:0];
    commit_masks(masks);
    load_refresh_config(int'(case_config[0]), int'(case_config[1]), int'(case_config[2]));
    set_delays(1, 50);

    case_checking = 1'b1;
    index = 1;
    while (index <= request_count) begin
      send(int'(case_requests[index][64]), case_requests[index][63:0]);
      if (index < request_count && case_requests[index + 1][65]) begin
        send(int'(case_requests[index + 1][64]), case_requests[index + 1][63:0]);
        index++;
      end
      index++;
      do @(posedge clk); while (driver0.depth() > 0 || driver1.depth() > 0);
    end
    wait_drained();
    case_checking = 1'b0;
    for (int slot = 0; slot < 64; slot++)
      if (expected_commands[slot].size() > 0)
        fail($sformatf("model case: %0d commands of lane %0d bank %0d never seen", expected_commands[slot].size(),
                       slot / 16, slot % 16));
    for (int id = 0; id < 256; id++)
      if (expected_releases[id].size() > 0)
        fail($sformatf("model case: %0d releases of id %0d never seen", expected_releases[id].size(), id));
    $display("BENCH model case: %0d requests checked against the reference model", request_count);
  endtask
