`timescale 1ns/1ps

module queich_rrd_tb;
  import rrd_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.176;
  real  csr_period_ns = 10.0;
  real  reset_ns = 80.0;                // eight csr_clk periods
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b1;
  logic csr_rst_n = 1'b1;

  // DUT PORTS
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        req0_valid, req0_ready, req1_valid, req1_ready;
  logic [63:0] req0_data, req1_data;
  logic        rel0_valid, rel0_write, rel1_valid, rel1_write;
  logic [8:0]  rel0_tag, rel0_wbuf, rel1_tag, rel1_wbuf;
  logic [7:0]  rel0_id, rel1_id;
  logic        csr_req, csr_write, csr_ack;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata, csr_rdata;
  logic [3:0]  cmd_valid, cmd_refresh, cmd_write;
  logic [15:0] cmd_bank;
  logic [63:0] cmd_row;
  logic [19:0] cmd_column;
  logic [35:0] cmd_wbuf, cmd_tag;
  logic [3:0]  cpl_valid, cpl_refresh;
  logic [35:0] cpl_tag;

  queich_rrd dut (
    .clk          (clk),
    .csr_clk      (csr_clk),
    .rst_n        (rst_n),
    .csr_rst_n    (csr_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req0_valid   (req0_valid),
    .req0_ready   (req0_ready),
    .req0_data    (req0_data),
    .req1_valid   (req1_valid),
    .req1_ready   (req1_ready),
    .req1_data    (req1_data),
    .rel0_valid   (rel0_valid),
    .rel0_tag     (rel0_tag),
    .rel0_id      (rel0_id),
    .rel0_write   (rel0_write),
    .rel0_wbuf    (rel0_wbuf),
    .rel1_valid   (rel1_valid),
    .rel1_tag     (rel1_tag),
    .rel1_id      (rel1_id),
    .rel1_write   (rel1_write),
    .rel1_wbuf    (rel1_wbuf),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .cmd0_valid   (cmd_valid[0]),
    .cmd0_refresh (cmd_refresh[0]),
    .cmd0_bank    (cmd_bank[3:0]),
    .cmd0_row     (cmd_row[15:0]),
    .cmd0_column  (cmd_column[4:0]),
    .cmd0_write   (cmd_write[0]),
    .cmd0_wbuf    (cmd_wbuf[8:0]),
    .cmd0_tag     (cmd_tag[8:0]),
    .cpl0_valid   (cpl_valid[0]),
    .cpl0_tag     (cpl_tag[8:0]),
    .cpl0_refresh (cpl_refresh[0]),
    .cmd1_valid   (cmd_valid[1]),
    .cmd1_refresh (cmd_refresh[1]),
    .cmd1_bank    (cmd_bank[7:4]),
    .cmd1_row     (cmd_row[31:16]),
    .cmd1_column  (cmd_column[9:5]),
    .cmd1_write   (cmd_write[1]),
    .cmd1_wbuf    (cmd_wbuf[17:9]),
    .cmd1_tag     (cmd_tag[17:9]),
    .cpl1_valid   (cpl_valid[1]),
    .cpl1_tag     (cpl_tag[17:9]),
    .cpl1_refresh (cpl_refresh[1]),
    .cmd2_valid   (cmd_valid[2]),
    .cmd2_refresh (cmd_refresh[2]),
    .cmd2_bank    (cmd_bank[11:8]),
    .cmd2_row     (cmd_row[47:32]),
    .cmd2_column  (cmd_column[14:10]),
    .cmd2_write   (cmd_write[2]),
    .cmd2_wbuf    (cmd_wbuf[26:18]),
    .cmd2_tag     (cmd_tag[26:18]),
    .cpl2_valid   (cpl_valid[2]),
    .cpl2_tag     (cpl_tag[26:18]),
    .cpl2_refresh (cpl_refresh[2]),
    .cmd3_valid   (cmd_valid[3]),
    .cmd3_refresh (cmd_refresh[3]),
    .cmd3_bank    (cmd_bank[15:12]),
    .cmd3_row     (cmd_row[63:48]),
    .cmd3_column  (cmd_column[19:15]),
    .cmd3_write   (cmd_write[3]),
    .cmd3_wbuf    (cmd_wbuf[35:27]),
    .cmd3_tag     (cmd_tag[35:27]),
    .cpl3_valid   (cpl_valid[3]),
    .cpl3_tag     (cpl_tag[35:27]),
    .cpl3_refresh (cpl_refresh[3])
  );

  // BENCH STATE
  string       test_name = "workload";
  int          seed = 1;
  longint      cycle = 0;
  logic [95:0] active_masks = '0;       // hash in force on the clk side
  logic [95:0] staged_masks = '0;       // HASH_MASK registers on the csr side
  int          config_interval = 207;
  int          config_duration = 136;
  int          config_limit = 8;
  logic        probe_enable = 1'b0;
  logic        window_open = 1'b0;
  longint      load_cycle = -1;
  int          bench_errors = 0;

  // Scheduler controls, one per lane
  int          delay_min [4] = '{8, 8, 8, 8};
  int          delay_max [4] = '{40, 40, 40, 40};
  int          refresh_delay_min [4] = '{4, 4, 4, 4};
  int          refresh_delay_max [4] = '{24, 24, 24, 24};
  logic        stall [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        hold_enable [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [15:0] hold_row [4] = '{16'h0, 16'h0, 16'h0, 16'h0};
  logic [15:0] hold_banks [4] = '{16'h0, 16'h0, 16'h0, 16'h0};
  logic [15:0] closed [4];
  int          refresh_count [4];
  longint      last_refresh_cycle [4];
  logic [3:0]  last_refresh_bank [4];
  longint      last_pulse_cycle [4];
  int          scheduler_depth [4];
  int          scheduler_peak [4];
  int          scheduler_errors [4];

  // Random traffic profile
  logic        traffic_on = 1'b0;
  int          traffic_percent = 100;
  int          id_low = 0;
  int          id_high = 255;
  logic [3:0]  lane_enable = 4'hF;
  logic [15:0] bank_enable = 16'hFFFF;
  int          write_percent = 30;
  int          row_low = 0;
  int          row_high = 65535;
  int          column_low = 0;
  int          column_high = 31;
  logic [15:0] row_exclude = 16'h0;
  logic        row_exclude_on = 1'b0;
  logic [8:0]  wbuf_counter = '0;

  // HELPERS
  int scoreboard_errors, accepted, commanded, released, outstanding, pass_latency;
  longint scoreboard_cycle;
  int monitor_errors, window_releases, unknown_completions;
  int master_errors;

  rrd_tb_request_driver driver0 (.clk(clk), .valid(req0_valid), .ready(req0_ready), .data(req0_data));
  rrd_tb_request_driver driver1 (.clk(clk), .valid(req1_valid), .ready(req1_ready), .data(req1_data));

  rrd_tb_csr_master master (
    .csr_clk(csr_clk), .csr_rst_n(csr_rst_n), .rst_n(rst_n),
    .csr_req(csr_req), .csr_write(csr_write), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack), .csr_rdata(csr_rdata), .errors(master_errors)
  );

  rrd_tb_scoreboard scoreboard (
    .clk(clk), .rst_n(rst_n),
    .req0_valid(req0_valid), .req0_ready(req0_ready), .req0_data(req0_data),
    .req1_valid(req1_valid), .req1_ready(req1_ready), .req1_data(req1_data),
    .cmd_valid(cmd_valid), .cmd_refresh(cmd_refresh), .cmd_bank(cmd_bank), .cmd_row(cmd_row),
    .cmd_column(cmd_column), .cmd_write(cmd_write), .cmd_wbuf(cmd_wbuf), .cmd_tag(cmd_tag),
    .rel0_valid(rel0_valid), .rel0_tag(rel0_tag), .rel0_id(rel0_id), .rel0_write(rel0_write), .rel0_wbuf(rel0_wbuf),
    .rel1_valid(rel1_valid), .rel1_tag(rel1_tag), .rel1_id(rel1_id), .rel1_write(rel1_write), .rel1_wbuf(rel1_wbuf),
    .masks(active_masks), .probe_enable(probe_enable),
    .errors(scoreboard_errors), .accepted(accepted), .commanded(commanded), .released(released),
    .outstanding(outstanding), .pass_latency(pass_latency), .cycle(scoreboard_cycle)
  );

  rrd_tb_release_monitor release_monitor (
    .clk(clk), .rst_n(rst_n), .cmd_valid(cmd_valid), .cmd_refresh(cmd_refresh), .cmd_tag(cmd_tag),
    .cpl_valid(cpl_valid), .cpl_tag(cpl_tag),
    .rel0_valid(rel0_valid), .rel0_tag(rel0_tag), .rel1_valid(rel1_valid), .rel1_tag(rel1_tag),
    .window_open(window_open), .errors(monitor_errors), .window_releases(window_releases),
    .unknown_completions(unknown_completions)
  );

  rrd_tb_scheduler scheduler0 (
    .clk(clk), .rst_n(rst_n), .lane(0),
    .cmd_valid(cmd_valid[0]), .cmd_refresh(cmd_refresh[0]), .cmd_bank(cmd_bank[3:0]), .cmd_row(cmd_row[15:0]),
    .cmd_column(cmd_column[4:0]), .cmd_write(cmd_write[0]), .cmd_wbuf(cmd_wbuf[8:0]), .cmd_tag(cmd_tag[8:0]),
    .cpl_valid(cpl_valid[0]), .cpl_tag(cpl_tag[8:0]), .cpl_refresh(cpl_refresh[0]),
    .delay_min(delay_min[0]), .delay_max(delay_max[0]),
    .refresh_delay_min(refresh_delay_min[0]), .refresh_delay_max(refresh_delay_max[0]),
    .duration(config_duration), .stall(stall[0]), .hold_enable(hold_enable[0]), .hold_row(hold_row[0]), .hold_banks(hold_banks[0]),
    .closed(closed[0]), .refresh_count(refresh_count[0]), .last_refresh_cycle(last_refresh_cycle[0]),
    .last_refresh_bank(last_refresh_bank[0]), .last_pulse_cycle(last_pulse_cycle[0]),
    .depth(scheduler_depth[0]), .max_depth(scheduler_peak[0]), .errors(scheduler_errors[0])
  );

  rrd_tb_scheduler scheduler1 (
    .clk(clk), .rst_n(rst_n), .lane(1),
    .cmd_valid(cmd_valid[1]), .cmd_refresh(cmd_refresh[1]), .cmd_bank(cmd_bank[7:4]), .cmd_row(cmd_row[31:16]),
    .cmd_column(cmd_column[9:5]), .cmd_write(cmd_write[1]), .cmd_wbuf(cmd_wbuf[17:9]), .cmd_tag(cmd_tag[17:9]),
    .cpl_valid(cpl_valid[1]), .cpl_tag(cpl_tag[17:9]), .cpl_refresh(cpl_refresh[1]),
    .delay_min(delay_min[1]), .delay_max(delay_max[1]),
    .refresh_delay_min(refresh_delay_min[1]), .refresh_delay_max(refresh_delay_max[1]),
    .duration(config_duration), .stall(stall[1]), .hold_enable(hold_enable[1]), .hold_row(hold_row[1]), .hold_banks(hold_banks[1]),
    .closed(closed[1]), .refresh_count(refresh_count[1]), .last_refresh_cycle(last_refresh_cycle[1]),
    .last_refresh_bank(last_refresh_bank[1]), .last_pulse_cycle(last_pulse_cycle[1]),
    .depth(scheduler_depth[1]), .max_depth(scheduler_peak[1]), .errors(scheduler_errors[1])
  );

  rrd_tb_scheduler scheduler2 (
    .clk(clk), .rst_n(rst_n), .lane(2),
    .cmd_valid(cmd_valid[2]), .cmd_refresh(cmd_refresh[2]), .cmd_bank(cmd_bank[11:8]), .cmd_row(cmd_row[47:32]),
    .cmd_column(cmd_column[14:10]), .cmd_write(cmd_write[2]), .cmd_wbuf(cmd_wbuf[26:18]), .cmd_tag(cmd_tag[26:18]),
    .cpl_valid(cpl_valid[2]), .cpl_tag(cpl_tag[26:18]), .cpl_refresh(cpl_refresh[2]),
    .delay_min(delay_min[2]), .delay_max(delay_max[2]),
    .refresh_delay_min(refresh_delay_min[2]), .refresh_delay_max(refresh_delay_max[2]),
    .duration(config_duration), .stall(stall[2]), .hold_enable(hold_enable[2]), .hold_row(hold_row[2]), .hold_banks(hold_banks[2]),
    .closed(closed[2]), .refresh_count(refresh_count[2]), .last_refresh_cycle(last_refresh_cycle[2]),
    .last_refresh_bank(last_refresh_bank[2]), .last_pulse_cycle(last_pulse_cycle[2]),
    .depth(scheduler_depth[2]), .max_depth(scheduler_peak[2]), .errors(scheduler_errors[2])
  );

  rrd_tb_scheduler scheduler3 (
    .clk(clk), .rst_n(rst_n), .lane(3),
    .cmd_valid(cmd_valid[3]), .cmd_refresh(cmd_refresh[3]), .cmd_bank(cmd_bank[15:12]), .cmd_row(cmd_row[63:48]),
    .cmd_column(cmd_column[19:15]), .cmd_write(cmd_write[3]), .cmd_wbuf(cmd_wbuf[35:27]), .cmd_tag(cmd_tag[35:27]),
    .cpl_valid(cpl_valid[3]), .cpl_tag(cpl_tag[35:27]), .cpl_refresh(cpl_refresh[3]),
    .delay_min(delay_min[3]), .delay_max(delay_max[3]),
    .refresh_delay_min(refresh_delay_min[3]), .refresh_delay_max(refresh_delay_max[3]),
    .duration(config_duration), .stall(stall[3]), .hold_enable(hold_enable[3]), .hold_row(hold_row[3]), .hold_banks(hold_banks[3]),
    .closed(closed[3]), .refresh_count(refresh_count[3]), .last_refresh_cycle(last_refresh_cycle[3]),
    .last_refresh_bank(last_refresh_bank[3]), .last_pulse_cycle(last_pulse_cycle[3]),
    .depth(scheduler_depth[3]), .max_depth(scheduler_peak[3]), .errors(scheduler_errors[3])
  );

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #($urandom_range(9999) * 0.001);
    forever #(csr_period_ns / 2.0) csr_clk = ~csr_clk;
  end

  always @(posedge clk) cycle++;

  // GENERAL HELPERS
  function automatic void fail(input string text);
    bench_errors++;
    $display("ERROR %0t cycle %0d %s: %s", $time, cycle, test_name, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + scoreboard_errors + monitor_errors + master_errors
         + scheduler_errors[0] + scheduler_errors[1] + scheduler_errors[2] + scheduler_errors[3];
  endfunction

  function automatic int random_between(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [63:0] make_request(input int lane, input int bank, input int row, input int column,
                                               input logic write, input int id);
    request_t request;
    request.lane   = 2'(lane);
    request.bank   = 4'(bank);
    request.row    = 16'(row);
    request.column = 5'(column);
    request.write  = write;
    request.wbuf   = wbuf_counter;
    request.id     = 8'(id);
    wbuf_counter++;
    return encode(request, active_masks, 14'($urandom), 5'($urandom));
  endfunction

  function automatic void send(input int port, input logic [63:0] word);
    if (port == 0) driver0.push(word);
    else driver1.push(word);
  endfunction

  function automatic logic [63:0] random_request();
    int lane;
    int bank;
    int row;
    do lane = int'($urandom_range(3)); while (!lane_enable[lane]);
    do bank = int'($urandom_range(15)); while (!bank_enable[bank]);
    do row = random_between(row_low, row_high); while (row_exclude_on && row == row_exclude);
    return make_request(lane, bank, row, random_between(column_low, column_high),
                        int'($urandom_range(99)) < write_percent, random_between(id_low, id_high));
  endfunction

  // Keeps both ports busy at the profile's rate.
  always @(posedge clk)
    if (traffic_on) begin
      if (driver0.depth() < 2 && int'($urandom_range(99)) < traffic_percent) driver0.push(random_request());
      if (driver1.depth() < 2 && int'($urandom_range(99)) < traffic_percent) driver1.push(random_request());
    end

  task automatic stop_traffic();
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while (driver0.depth() > 0 || driver1.depth() > 0) begin
      @(posedge clk);
      if (++waited > 200000) begin
        fail("request ports never took the queued words");
        break;
      end
    end
  endtask

  task automatic wait_drained(input int limit = 200000);
    int waited;
    waited = 0;
    while (driver0.depth() > 0 || driver1.depth() > 0 || outstanding > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%0d requests still outstanding after %0d cycles", outstanding, limit));
        break;
      end
    end
    wait_cycles(4);
  endtask

  task automatic set_delays(input int low, input int high);
    for (int lane = 0; lane < 4; lane++) begin
      delay_min[lane] = low;
      delay_max[lane] = high;
    end
  endtask

  task automatic set_refresh_delays(input int low, input int high);
    for (int lane = 0; lane < 4; lane++) begin
      refresh_delay_min[lane] = low;
      refresh_delay_max[lane] = high;
    end
  endtask

  function automatic logic [95:0] random_masks();
    logic [95:0] masks;
    for (int i = 0; i < 6; i++) masks[16*i +: 16] = 16'($urandom) | 16'h0001;
    return masks;
  endfunction

  // REGISTER ACCESS
  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic acked;
    // The new duration applies from the next cpl_refresh once loaded, so the
    // schedulers take the shorter of the two while the write crosses.
    if (address == REG_REFRESH_DURATION && int'(value[7:0]) < config_duration) config_duration = int'(value[7:0]);
    master.access(1'b1, address, value, data, acked);
    if (!acked) fail($sformatf("write of 0x%03h not acknowledged", address));
    // A new interval reaches the timers only at their next reload, so the due
    // count is not modelled again until rst_n restarts them.
    if (address == REG_REFRESH_INTERVAL) load_cycle = -1;
    case (address)
      REG_REFRESH_INTERVAL: config_interval = int'(value[15:0]);
      REG_REFRESH_DURATION: config_duration = int'(value[7:0]);
      REG_POSTPONE_LIMIT:   config_limit = int'(value[3:0]);
      default:
        if (address >= REG_HASH_MASK_0 && address < REG_HASH_MASK_0 + 24 && address[1:0] == 0)
          staged_masks[16*((address - REG_HASH_MASK_0) / 4) +: 16] = value[15:0];
    endcase
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    logic acked;
    master.access(1'b0, address, '0, value, acked);
    if (!acked) fail($sformatf("read of 0x%03h not acknowledged", address));
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic read_masks(output logic [95:0] masks);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      register_read(REG_HASH_MASK_0 + 12'(4 * i), value);
      if (value[31:16] != 0) fail($sformatf("HASH_MASK_%0d reads 0x%08h, unused bits set", i, value));
      masks[16*i +: 16] = value[15:0];
    end
  endtask

  task automatic expect_registers();
    register_expect(REG_REFRESH_INTERVAL, 32'(config_interval));
    register_expect(REG_REFRESH_DURATION, 32'(config_duration));
    register_expect(REG_POSTPONE_LIMIT, 32'(config_limit));
    for (int i = 0; i < 6; i++)
      register_expect(REG_HASH_MASK_0 + 12'(4 * i), {16'h0, staged_masks[16*i +: 16]});
    register_expect(REG_HASH_COMMIT, 32'h0);
  endtask

  // Traffic must be stopped and drained by the caller.
  task automatic commit_masks(input logic [95:0] masks);
    logic [31:0] value;
    int polls;
    for (int i = 0; i < 6; i++) register_write(REG_HASH_MASK_0 + 12'(4 * i), {16'h0, masks[16*i +: 16]});
    register_write(REG_HASH_COMMIT, 32'h1);
    polls = 0;
    do begin
      register_read(REG_HASH_COMMIT, value);
      if (++polls > 200) begin
        fail("HASH_COMMIT still pending after 200 reads");
        break;
      end
    end while (value[0]);
    active_masks = masks;
  endtask

  // RESETS
  // The main clock domain loses its configuration with rst_n and reloads the
  // csr side's registers; csr_rst_n alone keeps the hash in force.
  task automatic pulse_reset(input logic main, input logic register_port, input real length_ns = 80.0);
    #($urandom_range(999) * 0.001 * period_ns + 0.013);
    if (main) begin
      if (register_port) begin
        active_masks = '0;
        staged_masks = '0;
        config_interval = 207;
        config_duration = 136;
        config_limit = 8;
      end else
        active_masks = staged_masks;
    end else if (register_port)
      staged_masks = active_masks;
    if (main) rst_n = 1'b0;
    if (register_port) csr_rst_n = 1'b0;
    #(length_ns);
    if (main) rst_n = 1'b1;
    if (register_port) csr_rst_n = 1'b1;
  endtask

  task automatic wait_ready(input int limit = 20000);
    int waited;
    waited = 0;
    while (req0_ready !== 1'b1) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("ready still low %0d cycles after reset", limit));
        break;
      end
    end
  endtask

  // REFRESH ACCOUNTING
  // Timer i fires (i+1)*interval/4 cycles after the configuration loads, then
  // every interval. The load is taken as the first ready after rst_n.
  logic   refresh_model_on = 1'b0;
  logic   refresh_check_on = 1'b0;
  int     refresh_debt_peak [4] = '{0, 0, 0, 0};
  logic   ready_seen = 1'b0;

  function automatic int dues_before(input int lane, input longint at);
    longint first;
    if (load_cycle < 0 || at < 0) return 0;
    first = load_cycle + ((lane + 1) * config_interval) / 4;
    if (at < first) return 0;
    return int'((at - first) / config_interval) + 1;
  endfunction

  always @(posedge clk) begin
    int slack;
    int debt;
    if (rst_n !== 1'b1) begin
      ready_seen = 1'b0;
      load_cycle = -1;
    end else if (!ready_seen && req0_ready === 1'b1) begin
      ready_seen = 1'b1;
      load_cycle = cycle - 3;
    end
    if (refresh_model_on && refresh_check_on && load_cycle >= 0 && rst_n === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        slack = 32 + refresh_delay_max[lane] + delay_max[lane];
        debt = dues_before(lane, cycle) - refresh_count[lane];
        if (debt > refresh_debt_peak[lane]) refresh_debt_peak[lane] = debt;
        if (dues_before(lane, cycle - slack) - refresh_count[lane] > config_limit)
          fail($sformatf("lane %0d: %0d refreshes due by cycle %0d, only %0d issued, limit %0d",
                         lane, dues_before(lane, cycle - slack), cycle - slack, refresh_count[lane], config_limit));
        if (refresh_count[lane] > dues_before(lane, cycle) + 1)
          fail($sformatf("lane %0d: %0d REFpb issued, only %0d due", lane, refresh_count[lane], dues_before(lane, cycle)));
      end
    end
  end

  // PROGRESS WATCHDOG
  int     progress_idle = 0;
  int     progress_marker = 0;
  always @(posedge clk) begin
    if (outstanding == 0 || commanded + released != progress_marker) begin
      progress_idle = 0;
      progress_marker = commanded + released;
    end else if (++progress_idle == 40000)
      fail($sformatf("no command or release for 40000 cycles with %0d requests outstanding", outstanding));
  end

  // Cycles in which a port held valid against a low ready
  int     backpressure_cycles = 0;
  always @(posedge clk)
    if (rst_n === 1'b1 && ready_seen && req0_valid === 1'b1 && req0_ready === 1'b0) backpressure_cycles++;

  `include "queich_rrd_tb_tests.svh"

  // MAIN SEQUENCE
  initial begin
    real timeout_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 400.0;
    void'($urandom(seed));
    $display("BENCH test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        #(timeout_us * 1000.0);
        $display("ERROR watchdog: %s still running after %0.1f us", test_name, timeout_us);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    // Both resets at their minimum length from an unknown state, with traffic
    // and a register read waiting for the first cycle after they end.
    #(15.0 + $urandom_range(9999) * 0.002);
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    traffic_on = 1'b1;
    #(reset_ns);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    register_expect(REG_REFRESH_INTERVAL, 32'd207);
    refresh_model_on = 1'b1;
    refresh_check_on = 1'b1;
    wait_cycles(200);
    stop_traffic();
    wait_drained();

    case (test_name)
      "workload":       test_workload();
      "order":          test_order();
      "hazard":         test_hazard();
      "refresh":        test_refresh();
      "refresh_pick":   test_refresh_pick();
      "drain":          test_drain();
      "limits":         test_limits();
      "reset":          test_reset();
      "reset_transfer": test_reset_transfer();
      "model_case":     test_model_case();
      "sweep": begin
        test_release_sweep();
        test_window_sweep();
        check_drain_order();
      end
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    stop_traffic();
    wait_drained();
    scoreboard.final_check();
    master.final_check();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH summary: %0d accepted, %0d issued, %0d released, %0d unknown completions, scheduler peaks %0d %0d %0d %0d",
             accepted, commanded, released, unknown_completions,
             scheduler_peak[0], scheduler_peak[1], scheduler_peak[2], scheduler_peak[3]);
    if (total_errors() > 0) begin
      $display("BENCH FAIL with %0d errors", total_errors());
      $error("bench failed");
    end else
      $display("BENCH PASS");
    $finish;
  end

  // Stop early once a run has gone wrong.
  always @(posedge clk)
    if (total_errors() >= 20) begin
      $display("BENCH FAIL after %0d errors", total_errors());
      $error("bench failed");
      $finish;
    end

endmodule
