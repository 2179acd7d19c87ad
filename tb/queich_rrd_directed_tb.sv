`timescale 1ns/1ps

module queich_rrd_directed_tb;
  import rrd_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.176;
  real  csr_period_ns = 10.0;
  real  reset_ns = 100.0;               // ten csr_clk periods
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b1;
  logic csr_rst_n = 1'b1;

  // DUT PORTS
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        req0_valid = 1'b0;
  logic        req1_valid = 1'b0;
  logic        req0_ready, req1_ready;
  logic [63:0] req0_data = '0;
  logic [63:0] req1_data = '0;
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
  logic [3:0]  cpl_valid = '0;
  logic [3:0]  cpl_refresh = '0;
  logic [35:0] cpl_tag = '0;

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
  localparam int     REQUESTS = 4096;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int     COMPLETION_DELAY = 3;     // lane to cplN_valid for a command that is not held
  localparam int     REFRESH_ANSWER = 2;       // REFpb on the lane to cplN_refresh
  localparam int     UNSEEN_LIMIT = 5;         // requests sent and not yet on a lane while filling

  string  test_list;
  string  test_name = "";
  longint cycle = 0;
  int     errors = 0;
  logic   armed = 1'b0;                        // outputs are judged once the first reset has acted
  int     master_errors;
  int     first_pair_tag = 0;                  // expected tag of the younger request of the first pair
  logic   trace = 1'b0;

  // Requests by send order. The wbuf field carries the send number, modulo 512.
  int          sent = 0;
  logic [63:0] word [REQUESTS];
  logic [1:0]  request_lane [REQUESTS];
  logic [3:0]  request_bank [REQUESTS];
  logic [15:0] request_row [REQUESTS];
  logic [4:0]  request_column [REQUESTS];
  logic        request_write [REQUESTS];
  logic [7:0]  request_id [REQUESTS];
  logic [8:0]  request_tag [REQUESTS];
  longint      accept_cycle [REQUESTS];
  longint      command_cycle [REQUESTS];
  longint      complete_cycle [REQUESTS];
  longint      release_cycle [REQUESTS];
  longint      due [REQUESTS];                 // cycle of the completion, NEVER while held
  logic        held [REQUESTS];
  logic        hold_always [REQUESTS];
  logic        hold_never [REQUESTS];
  int          previous_of_id [REQUESTS];      // request of the same ID accepted before, -1 after reset

  int          tag_owner [512];
  int          last_of_id [256];
  int          id_load [256];                  // requests sent and not released
  int          bank_queue [4][16][$];          // accepted, not yet on the lane
  int          id_queue [256][$];              // accepted, not yet released
  int          pending [4][$];                 // on the lane, not yet completed
  int          port_queue [2][$];
  int          lane_held [4];
  int          lane_unseen [4];
  int          unseen = 0;
  int          outstanding = 0;
  int          held_count = 0;
  logic [3:0]  hold_srams = '0;                // hold every command whose tag lies in these SRAMs
  int          next_id = 0;
  int          next_row = 16'h1000;

  // REFpb bookkeeping
  logic        refresh_waiting [4];
  longint      refresh_answer [4];
  longint      refresh_seen [4];
  int          refresh_total [4];

  // Pairs of one SRAM whose second tag must land on another lane than the first
  int          pair_sram [$];
  int          pair_first [$];
  int          pair_second [$];

  rrd_tb_csr_master master (
    .csr_clk(csr_clk), .csr_rst_n(csr_rst_n), .rst_n(rst_n),
    .csr_req(csr_req), .csr_write(csr_write), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack), .csr_rdata(csr_rdata), .errors(master_errors)
  );

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(csr_period_ns / 2.0) csr_clk = ~csr_clk;
  end

  initial begin
    for (int t = 0; t < 512; t++) tag_owner[t] = -1;
    for (int i = 0; i < 256; i++) begin
      last_of_id[i] = -1;
      id_load[i] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_held[lane] = 0;
      lane_unseen[lane] = 0;
      refresh_waiting[lane] = 1'b0;
      refresh_answer[lane] = NEVER;
      refresh_seen[lane] = -1;
      refresh_total[lane] = 0;
    end
  end

  // GENERAL HELPERS
  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t cycle %0d %s: %s", $time, cycle, test_name, text);
  endfunction

  function automatic int tag_sram(input logic [8:0] tag);
    return int'(tag[8:7]);
  endfunction

  function automatic string describe(input int request);
    return $sformatf("request %0d (id %0d, lane %0d, bank %0d, row 0x%04h)", request, request_id[request],
                     request_lane[request], request_bank[request], request_row[request]);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // REQUESTS
  // Called between edges. The word is offered from the next cycle on, in port order.
  function automatic int send(input int port, input int lane, input int bank, input int row, input int column,
                              input logic write, input int id, input logic hold = 1'b0, input logic free = 1'b0);
    request_t request;
    int number;
    if (sent == REQUESTS) begin
      fail("request table full");
      $display("BENCH FAIL");
      $finish;
    end
    number = sent++;
    request.lane = 2'(lane);
    request.bank = 4'(bank);
    request.row = 16'(row);
    request.column = 5'(column);
    request.write = write;
    request.wbuf = 9'(number);
    request.id = 8'(id);
    word[number] = encode(request, '0, '0, '0);
    request_lane[number] = 2'(lane);
    request_bank[number] = 4'(bank);
    request_row[number] = 16'(row);
    request_column[number] = 5'(column);
    request_write[number] = write;
    request_id[number] = 8'(id);
    request_tag[number] = '0;
    accept_cycle[number] = -1;
    command_cycle[number] = -1;
    complete_cycle[number] = -1;
    release_cycle[number] = -1;
    due[number] = NEVER;
    held[number] = 1'b0;
    hold_always[number] = hold;
    hold_never[number] = free;
    previous_of_id[number] = -1;
    port_queue[port].push_back(number);
    id_load[id]++;
    unseen++;
    lane_unseen[lane]++;
    return number;
  endfunction

  // An ID with nothing sent and unreleased, so that its next request is a list head.
  function automatic int fresh_id();
    for (int i = 0; i < 256; i++) begin
      next_id = (next_id + 1) % 256;
      if (id_load[next_id] == 0) return next_id;
    end
    fail("no free AXI ID");
    return 0;
  endfunction

  function automatic int fresh_row();
    next_row = (next_row + 1) % 65536;
    return next_row;
  endfunction

  // Completes a request at a given cycle, held or not.
  function automatic void let_go(input int request, input longint at);
    if (command_cycle[request] < 0) fail($sformatf("%s let go before it reached its lane", describe(request)));
    due[request] = at;
  endfunction

  task automatic wait_seen(input int request, input int limit = 400);
    int waited = 0;
    while (command_cycle[request] < 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s not on its lane %0d cycles after it was sent", describe(request), limit));
        return;
      end
    end
  endtask

  task automatic wait_released(input int request, input int limit = 400);
    int waited = 0;
    while (release_cycle[request] < 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s not released %0d cycles on (command cycle %0d, completion cycle %0d)", describe(request),
                       limit, command_cycle[request], complete_cycle[request]));
        return;
      end
    end
  endtask

  // Every request that is not held is on its lane, completed and released.
  task automatic settle(input int limit = 2000);
    int waited = 0;
    while (port_queue[0].size() > 0 || port_queue[1].size() > 0 || unseen > 0 || outstanding != held_count) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("not settled after %0d cycles: %0d unseen, %0d outstanding, %0d held", limit, unseen,
                       outstanding, held_count));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic release_held();
    for (int request = 0; request < sent; request++)
      if (held[request]) due[request] = cycle + 2;
    hold_srams = '0;
    settle();
  endtask

  // MONITOR AND DRIVERS
  // Outputs are sampled at the rising edge, which gives the values of the cycle that ends
  // there, and inputs for the next cycle are driven with nonblocking assignments.
  function automatic void accept(input int request);
    int id = int'(request_id[request]);
    accept_cycle[request] = cycle;
    outstanding++;
    bank_queue[request_lane[request]][request_bank[request]].push_back(request);
    id_queue[id].push_back(request);
    previous_of_id[request] = last_of_id[id];
    last_of_id[id] = request;
  endfunction

  function automatic void observe_command(input int lane);
    logic [3:0]  bank;
    logic [8:0]  tag;
    int request;
    bank = cmd_bank[4*lane +: 4];
    tag = cmd_tag[9*lane +: 9];
    if (cmd_refresh[lane]) begin
      if (refresh_waiting[lane]) fail($sformatf("lane %0d: REFpb while the previous one waits for cpl_refresh", lane));
      if (cmd_row[16*lane +: 16] != 0 || cmd_column[5*lane +: 5] != 0 || cmd_write[lane] || cmd_wbuf[9*lane +: 9] != 0
          || tag != 0)
        fail($sformatf("lane %0d: REFpb to bank %0d with a field other than its bank set", lane, bank));
      refresh_waiting[lane] = 1'b1;
      refresh_answer[lane] = cycle + REFRESH_ANSWER;
      refresh_seen[lane] = cycle;
      refresh_total[lane]++;
      return;
    end
    if (bank_queue[lane][bank].size() == 0) begin
      fail($sformatf("lane %0d: command to bank %0d row 0x%04h with no request waiting for it", lane, bank,
                     cmd_row[16*lane +: 16]));
      return;
    end
    request = bank_queue[lane][bank].pop_front();
    if (cmd_row[16*lane +: 16] != request_row[request] || cmd_column[5*lane +: 5] != request_column[request]
        || cmd_write[lane] != request_write[request] || cmd_wbuf[9*lane +: 9] != 9'(request))
      fail($sformatf("lane %0d: command row 0x%04h column %0d write %0d wbuf %0d, expected %s next in bank order",
                     lane, cmd_row[16*lane +: 16], cmd_column[5*lane +: 5], cmd_write[lane], cmd_wbuf[9*lane +: 9],
                     describe(request)));
    if (tag_owner[tag] >= 0)
      fail($sformatf("lane %0d: tag %0d given to %s while %s still holds it", lane, tag, describe(request),
                     describe(tag_owner[tag])));
    foreach (pending[lane][i]) begin
      int other = pending[lane][i];
      if (request_bank[other] == request_bank[request] && request_row[other] == request_row[request]
          && request_column[other] == request_column[request] && (request_write[other] || request_write[request]))
        fail($sformatf("lane %0d: %s in flight together with %s, same address and a write", lane,
                       describe(request), describe(other)));
    end
    if (trace) $display("TRACE cycle %0d lane %0d command tag %0d %s", cycle, lane, tag, describe(request));
    tag_owner[tag] = request;
    request_tag[request] = tag;
    command_cycle[request] = cycle;
    unseen--;
    lane_unseen[lane]--;
    held[request] = hold_always[request] || (!hold_never[request] && hold_srams[tag_sram(tag)]);
    if (held[request]) begin
      held_count++;
      lane_held[lane]++;
    end else
      due[request] = cycle + COMPLETION_DELAY;
    pending[lane].push_back(request);
  endfunction

  function automatic void observe_release(input logic [8:0] tag, input logic [7:0] id, input logic write,
                                          input logic [8:0] wbuf, input int port);
    int request = tag_owner[tag];
    int previous;
    if (trace) $display("TRACE cycle %0d rel%0d tag %0d id %0d wbuf %0d", cycle, port, tag, id, wbuf);
    if (request < 0) begin
      fail($sformatf("rel%0d: tag %0d (SRAM %0d index %0d) released, but no request holds it", port, tag, tag[8:7],
                     tag[6:0]));
      return;
    end
    if (complete_cycle[request] < 0 || complete_cycle[request] >= cycle)
      fail($sformatf("rel%0d: %s with tag %0d released before its completion", port, describe(request), tag));
    if (id != request_id[request] || write != request_write[request] || wbuf != 9'(request))
      fail($sformatf("rel%0d: tag %0d released with id %0d write %0d wbuf %0d, expected %s", port, tag, id, write,
                     wbuf, describe(request)));
    if (id_queue[request_id[request]].size() == 0 || id_queue[request_id[request]][0] != request)
      fail($sformatf("rel%0d: %s released ahead of an older request of its ID", port, describe(request)));
    foreach (id_queue[request_id[request]][i])
      if (id_queue[request_id[request]][i] == request) begin
        id_queue[request_id[request]].delete(i);
        break;
      end

    // A tag never comes from the SRAM of its ID's last tag, which is SRAM 0 after reset.
    previous = previous_of_id[request];
    if (tag[8:7] == (previous < 0 ? 2'd0 : request_tag[previous][8:7]))
      fail($sformatf("%s took tag %0d from SRAM %0d, the SRAM of its ID's last tag", describe(request), tag,
                     tag[8:7]));

    tag_owner[tag] = -1;
    release_cycle[request] = cycle;
    outstanding--;
    id_load[request_id[request]]--;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      for (int lane = 0; lane < 4; lane++) begin
        refresh_waiting[lane] = 1'b0;
        refresh_answer[lane] = NEVER;
      end

    if (armed) begin
      if (req0_valid && req0_ready === 1'b1) accept(port_queue[0].pop_front());
      if (req1_valid && req1_ready === 1'b1) accept(port_queue[1].pop_front());
      for (int lane = 0; lane < 4; lane++) begin
        // The command register is reset with the rest of the partition, so a REFpb flag never
        // shows without its command.
        if (cmd_refresh[lane] === 1'b1 && cmd_valid[lane] !== 1'b1)
          fail($sformatf("lane %0d: cmd_refresh high without cmd_valid", lane));
        if (cmd_valid[lane] === 1'b1) observe_command(lane);
      end
      if (rel0_valid === 1'b1) observe_release(rel0_tag, rel0_id, rel0_write, rel0_wbuf, 0);
      if (rel1_valid === 1'b1) observe_release(rel1_tag, rel1_id, rel1_write, rel1_wbuf, 1);
    end

    // Ports
    req0_valid <= port_queue[0].size() > 0;
    if (port_queue[0].size() > 0) req0_data <= word[port_queue[0][0]];
    req1_valid <= port_queue[1].size() > 0;
    if (port_queue[1].size() > 0) req1_data <= word[port_queue[1][0]];

    // Completions, one a lane and cycle, earliest due first
    for (int lane = 0; lane < 4; lane++) begin
      int pick;
      int request;
      pick = -1;
      foreach (pending[lane][i])
        if (due[pending[lane][i]] <= cycle + 1 && (pick < 0 || due[pending[lane][i]] < due[pending[lane][pick]]))
          pick = i;
      if (pick >= 0) begin
        request = pending[lane][pick];
        pending[lane].delete(pick);
        if (held[request]) begin
          held[request] = 1'b0;
          held_count--;
          lane_held[lane]--;
        end
        complete_cycle[request] = cycle + 1;
        if (trace) $display("TRACE cycle %0d lane %0d completion tag %0d", cycle + 1, lane, request_tag[request]);
        cpl_valid[lane] <= 1'b1;
        cpl_tag[9*lane +: 9] <= request_tag[request];
      end else begin
        cpl_valid[lane] <= 1'b0;
        cpl_tag[9*lane +: 9] <= '0;
      end
      cpl_refresh[lane] <= refresh_waiting[lane] && refresh_answer[lane] == cycle + 1;
      if (refresh_waiting[lane] && refresh_answer[lane] == cycle + 1) refresh_waiting[lane] = 1'b0;
    end

    cycle++;
  end

  // REGISTER ACCESS
  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic acked;
    master.access(1'b1, address, value, data, acked);
    if (!acked) fail($sformatf("write of 0x%03h not acknowledged", address));
  endtask

  task automatic wait_ready(input int limit = 3000);
    int waited = 0;
    while (req0_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("ready still low %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  // FILLING A TAG SRAM
  // Reads with fresh IDs and rows go to the lane with the fewest held commands. A few
  // requests at most are on their way at any time, so a tag that shows on a lane bounds
  // the tags handed out after it.
  function automatic int pair_lanes_to_avoid();
    int mask = 0;
    foreach (pair_sram[i]) begin
      int first = tag_owner[{pair_sram[i][1:0], pair_first[i][6:0]}];
      int second = tag_owner[{pair_sram[i][1:0], pair_second[i][6:0]}];
      if (first >= 0 && second < 0) mask |= 1 << request_lane[first];
      if (second >= 0 && first < 0) mask |= 1 << request_lane[second];
    end
    return mask;
  endfunction

  function automatic void send_filler(input int port);
    int avoid = pair_lanes_to_avoid();
    int lane = -1;
    int row = fresh_row();
    if (avoid == 4'hf) avoid = 0;
    for (int candidate = 0; candidate < 4; candidate++)
      if (!avoid[candidate] && (lane < 0 || lane_held[candidate] + lane_unseen[candidate]
                                            < lane_held[lane] + lane_unseen[lane]))
        lane = candidate;
    void'(send(port, lane, row % 16, row, 0, 1'b0, fresh_id()));
  endfunction

  function automatic logic tag_held(input int sram, input int index);
    int request = tag_owner[{2'(sram), 7'(index)}];
    return request >= 0 && held[request];
  endfunction

  task automatic fill_until(input int sram, input int index, input int limit = 6000);
    int waited = 0;
    while (!tag_held(sram, index)) begin
      @(negedge clk);
      for (int port = 0; port < 2; port++)
        if (unseen < UNSEEN_LIMIT && port_queue[port].size() == 0) send_filler(port);
      if (++waited > limit) begin
        fail($sformatf("tag %0d of SRAM %0d not held after %0d cycles of filling", index, sram, limit));
        return;
      end
    end
  endtask

  task automatic fill_pair(input int sram, input int low, input int high);
    fill_until(sram, high);
    fill_until(sram, low);
  endtask

  function automatic int holder(input int sram, input int index);
    int request = tag_owner[{2'(sram), 7'(index)}];
    if (request < 0 || !held[request]) fail($sformatf("tag %0d of SRAM %0d is not held", index, sram));
    return request;
  endfunction

  function automatic void expect_order(input int first, input int second, input string rule);
    if (release_cycle[first] < 0 || release_cycle[second] < 0 || release_cycle[first] >= release_cycle[second])
      fail($sformatf("%s: tag %0d released in cycle %0d, tag %0d in cycle %0d", rule, request_tag[first],
                     release_cycle[first], request_tag[second], release_cycle[second]));
    else
      $display("BENCH %s: tag %0d released in cycle %0d, tag %0d in cycle %0d", rule, request_tag[first],
               release_cycle[first], request_tag[second], release_cycle[second]);
  endfunction

  // Two tags of one SRAM made releasable in one cycle leave lowest first, with nothing else of
  // that SRAM releasable and its head register empty.
  task automatic release_pair(input int sram, input int low, input int high);
    int first;
    int second;
    longint at;
    settle();
    first = holder(sram, low);
    second = holder(sram, high);
    if (request_lane[first] == request_lane[second]) begin
      fail($sformatf("setup: tags %0d and %0d of SRAM %0d on one lane", low, high, sram));
      return;
    end
    at = cycle + 2;
    let_go(first, at);
    let_go(second, at);
    wait_released(first);
    wait_released(second);
    expect_order(first, second, $sformatf("SRAM %0d head pick from an empty register", sram));
    foreach (pair_sram[i])
      if (pair_sram[i] == sram && pair_first[i] == low && pair_second[i] == high) begin
        pair_sram.delete(i);
        pair_first.delete(i);
        pair_second.delete(i);
        break;
      end
  endtask

  // TESTS
  // The first allocation after reset. Both requests carry one ID, so the younger is held
  // off only the older one's SRAM, and the pick starts at SRAM 0.
  task automatic test_first_pair();
    int id = 8'h2a;
    int older;
    int younger;
    if (sent != 0) fail("first_pair must be the first traffic after reset");
    older = send(0, 0, 2, 16'h0010, 3, 1'b0, id);
    younger = send(1, 1, 2, 16'h0011, 3, 1'b1, id);
    wait_released(older);
    wait_released(younger);
    if (accept_cycle[older] != accept_cycle[younger]) fail("first pair not accepted in one cycle");
    $display("BENCH first pair: tags %0d and %0d", request_tag[older], request_tag[younger]);
    if (request_tag[older] != 9'h080)
      fail($sformatf("older request of the first pair has tag %0d, expected 128 (SRAM 1 index 0)",
                     request_tag[older]));
    if (request_tag[younger] != 9'(first_pair_tag))
      fail($sformatf("younger request of the first pair has tag %0d, expected %0d", request_tag[younger],
                     first_pair_tag));
    if (release_cycle[older] > release_cycle[younger]) fail("first pair released out of order");
    settle();
  endtask

  // Drain pick on lane 2. Bank 0 drains first, so the rotating start lies at bank 1 when
  // banks 1 and 3 become eligible together, while checked requests hold the slot.
  task automatic test_drain_pick();
    int write_of [4];
    int read_of [4];
    int stream [$];
    longint at;
    for (int i = 0; i < 4; i++) write_of[i] = -1;
    foreach (write_of[bank]) begin
      if (bank == 2) continue;
      write_of[bank] = send(bank % 2, 2, bank, 16'h0100 + bank, 1, 1'b1, fresh_id(), 1'b1);
    end
    foreach (write_of[bank]) if (write_of[bank] >= 0) wait_seen(write_of[bank]);
    foreach (write_of[bank]) begin
      if (bank == 2) continue;
      read_of[bank] = send(bank % 2, 2, bank, 16'h0100 + bank, 1, 1'b0, fresh_id());
    end
    wait_cycles(16);
    foreach (write_of[bank])
      if (bank != 2 && command_cycle[read_of[bank]] >= 0)
        fail($sformatf("bank %0d: read on the lane while the write to its address is in flight", bank));

    let_go(write_of[0], cycle + 1);
    wait_seen(read_of[0]);

    at = cycle + 8;
    wait_until(at - 5);
    for (int i = 0; i < 12; i++) stream.push_back(send(0, 2, 5, 16'h0200 + i, 0, 1'b0, fresh_id()));
    let_go(write_of[1], at);
    let_go(write_of[3], at + 1);
    wait_seen(read_of[1]);
    wait_seen(read_of[3]);
    if (command_cycle[read_of[1]] >= 0 && command_cycle[read_of[3]] >= 0) begin
      $display("BENCH drain pick: bank 1 on the lane in cycle %0d, bank 3 in cycle %0d, completions in %0d and %0d",
               command_cycle[read_of[1]], command_cycle[read_of[3]], at, at + 1);
      if (command_cycle[read_of[1]] > command_cycle[read_of[3]])
        fail("bank 3 drained before bank 1 with the rotating start just after bank 0");
    end
    settle();
  endtask

  // A request to an idle bank is not deferred by another bank's drain. Checked during a burst
  // of drains on lane 2, it wins the slot and reaches the lane in cycle 6.
  task automatic test_drain_pass();
    int write;
    int reads [$];
    int request;
    int drains_before = 0;
    int drains_after = 0;
    longint at;
    write = send(0, 2, 6, 16'h0300, 2, 1'b1, fresh_id(), 1'b1);
    wait_seen(write);
    reads.push_back(send(0, 2, 6, 16'h0300, 2, 1'b0, fresh_id()));
    for (int i = 1; i < 12; i++) reads.push_back(send(i % 2, 2, 6, 16'h0300 + i, 2, 1'b0, fresh_id()));
    wait_cycles(20);
    foreach (reads[i])
      if (command_cycle[reads[i]] >= 0) fail("bank 6: read on the lane while the write to bank 6 is in flight");

    at = cycle + 1;
    let_go(write, at);
    wait_until(at + 3);
    request = send(0, 2, 9, 16'h0400, 4, 1'b0, fresh_id());
    wait_seen(request);
    foreach (reads[i]) begin
      wait_seen(reads[i]);
      if (command_cycle[reads[i]] < command_cycle[request]) drains_before++;
      else drains_after++;
    end
    $display("BENCH drain pass: accepted in cycle %0d, on the lane in cycle %0d, %0d drains before it and %0d after",
             accept_cycle[request], command_cycle[request], drains_before, drains_after);
    if (drains_before == 0 || drains_after == 0) fail("setup: the request did not meet the drain burst");
    if (command_cycle[request] - accept_cycle[request] != 6)
      fail($sformatf("request to idle bank 9 took %0d cycles to its lane, expected 6",
                     command_cycle[request] - accept_cycle[request]));
    settle();
  endtask

  // Head picks of SRAM 1 and then SRAM 0, with about 60 tags of each held in turn.
  task automatic test_head_low();
    int early;
    int middle;
    int late;
    hold_srams = 4'b0010;
    pair_sram.push_back(1); pair_first.push_back(48); pair_second.push_back(62);
    fill_until(1, 62);
    release_pair(1, 48, 62);
    pair_sram.delete(); pair_first.delete(); pair_second.delete();
    release_held();

    // Tag 55 is picked alone, then 60 and 10 become releasable while it is the held head, so
    // the pick after it takes 60, the lowest above 55, and 10 waits for the restart from 0.
    hold_srams = 4'b0001;
    pair_sram.push_back(0); pair_first.push_back(10); pair_second.push_back(60);
    fill_until(0, 60);
    settle();
    early = holder(0, 10);
    middle = holder(0, 55);
    late = holder(0, 60);
    if (request_lane[early] == request_lane[late]) fail("setup: tags 10 and 60 of SRAM 0 on one lane");
    let_go(middle, cycle + 2);
    let_go(early, cycle + 3);
    let_go(late, cycle + 3);
    wait_released(middle);
    wait_released(early);
    wait_released(late);
    expect_order(middle, late, "SRAM 0 head pick above the held head");
    expect_order(late, early, "SRAM 0 head pick above the held head");
    pair_sram.delete(); pair_first.delete(); pair_second.delete();
    release_held();
  endtask

  // Head picks of SRAM 2 with up to about 120 of its tags held.
  task automatic test_head_high();
    int request;
    int again;
    hold_srams = 4'b0100;
    pair_sram.push_back(2); pair_first.push_back(96); pair_second.push_back(105);
    pair_sram.push_back(2); pair_first.push_back(96); pair_second.push_back(109);
    pair_sram.push_back(2); pair_first.push_back(113); pair_second.push_back(119);

    // A lone tag of an ID, released through the head register, leaves no successor behind,
    // so the ID's next request starts a new list and is released.
    fill_until(2, 73);
    settle();
    request = holder(2, 73);
    let_go(request, cycle + 2);
    wait_released(request);
    wait_cycles(4);
    again = send(0, 1, 7, fresh_row(), 0, 1'b0, request_id[request], 1'b0, 1'b1);
    wait_released(again);
    $display("BENCH lone tag 329 of id %0d released in cycle %0d, the id's next request in cycle %0d",
             request_id[request], release_cycle[request], release_cycle[again]);

    fill_pair(2, 96, 105);
    release_pair(2, 96, 105);
    fill_pair(2, 96, 109);
    release_pair(2, 96, 109);
    fill_pair(2, 113, 119);
    release_pair(2, 113, 119);
    pair_sram.delete(); pair_first.delete(); pair_second.delete();
    release_held();
  endtask

  // A reset that reaches lane 0 while a REFpb is on its way to the lane. The REFpb period is
  // measured first, and each attempt lowers rst_n one cycle further ahead of the next REFpb.
  task automatic wait_refresh(output longint at);
    int seen = refresh_total[0];
    int waited = 0;
    at = -1;
    while (refresh_total[0] == seen) begin
      @(negedge clk);
      if (++waited > 1000) begin
        fail("no REFpb on lane 0 within 1000 cycles");
        return;
      end
    end
    at = refresh_seen[0];
  endtask

  task automatic test_reset_refresh();
    longint first;
    longint second;
    register_write(REG_REFRESH_INTERVAL, 32'd40);
    for (int lead = 4; lead <= 6; lead++) begin
      wait_refresh(first);
      wait_refresh(second);
      if (first < 0 || second < 0) return;
      if (second - first != 40)
        fail($sformatf("lane 0: REFpb in cycles %0d and %0d with REFRESH_INTERVAL 40", first, second));
      wait_until(2 * second - first - lead);
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      for (int i = 0; i < 256; i++) last_of_id[i] = -1;
      wait_ready();
      $display("BENCH rst_n low %0d cycles ahead of the REFpb expected in cycle %0d", lead, 2 * second - first);
    end
  endtask

  task automatic run_test(input string name);
    test_name = name;
    $display("BENCH %0t cycle %0d: %s", $time, cycle, name);
    case (name)
      "first_pair":    test_first_pair();
      "drain_pick":    test_drain_pick();
      "drain_pass":    test_drain_pass();
      "head_low":      test_head_low();
      "head_high":     test_head_high();
      "reset_refresh": test_reset_refresh();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN SEQUENCE
  initial begin
    real timeout_us;
    string name;
    logic refresh_on;
    if (!$value$plusargs("test=%s", test_list)) test_list = "first_pair";
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 10.0;
    if (!$value$plusargs("first_pair_tag=%d", first_pair_tag)) first_pair_tag = 0;
    trace = $test$plusargs("trace");
    $display("BENCH tests %s period %0.3f ns", test_list, period_ns);

    fork
      begin
        #(timeout_us * 1000.0);
        $display("ERROR watchdog: %s still running after %0.1f us", test_name, timeout_us);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    #15.0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait_ready();
    armed = 1'b1;

    // The refresh timers are stopped except for the refresh test, so that no bank closes
    // under a directed sequence.
    refresh_on = 1'b0;
    for (int i = 0; i + 13 <= test_list.len(); i++)
      if (test_list.substr(i, i + 12) == "reset_refresh") refresh_on = 1'b1;
    if (!refresh_on) register_write(REG_REFRESH_INTERVAL, 32'd0);

    name = "";
    foreach (test_list[i]) begin
      if (test_list[i] == ",") begin
        run_test(name);
        name = "";
      end else
        name = {name, test_list[i]};
    end
    run_test(name);

    test_name = "end";
    settle();
    if (outstanding != 0) fail($sformatf("%0d requests never released", outstanding));
    master.final_check();
    $display("BENCH summary: %0d requests, %0d REFpb on lane 0, %0d cycles", sent, refresh_total[0], cycle);
    if (errors + master_errors > 0) begin
      $display("BENCH FAIL with %0d errors", errors + master_errors);
      $error("bench failed");
    end else
      $display("BENCH PASS");
    $finish;
  end

  // Stop early once a run has gone wrong.
  always @(posedge clk)
    if (errors + master_errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors + master_errors);
      $error("bench failed");
      $finish;
    end

endmodule
