module rrd_tb_scoreboard
  import rrd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req0_valid,
  input  logic        req0_ready,
  input  logic [63:0] req0_data,
  input  logic        req1_valid,
  input  logic        req1_ready,
  input  logic [63:0] req1_data,
  input  logic [3:0]  cmd_valid,
  input  logic [3:0]  cmd_refresh,
  input  logic [15:0] cmd_bank,
  input  logic [63:0] cmd_row,
  input  logic [19:0] cmd_column,
  input  logic [3:0]  cmd_write,
  input  logic [35:0] cmd_wbuf,
  input  logic [35:0] cmd_tag,
  input  logic        rel0_valid,
  input  logic [8:0]  rel0_tag,
  input  logic [7:0]  rel0_id,
  input  logic        rel0_write,
  input  logic [8:0]  rel0_wbuf,
  input  logic        rel1_valid,
  input  logic [8:0]  rel1_tag,
  input  logic [7:0]  rel1_id,
  input  logic        rel1_write,
  input  logic [8:0]  rel1_wbuf,
  input  logic [95:0] masks,              // active hash masks
  input  logic        probe_enable,       // count uncontended latencies
  output int          errors,
  output int          accepted,
  output int          commanded,
  output int          released,
  output int          outstanding,        // accepted and not yet released
  output int          pass_latency,
  output longint      cycle
);

  localparam int REQUESTS = 1 << 17;
  localparam int RESET_MARGIN_READY = 4;   // ready falls within 3 cycles of rst_n
  localparam int RESET_MARGIN_OUTPUT = 10; // sync stages and the pipe to the partitions

  request_t   request      [REQUESTS];
  longint     accept_cycle [REQUESTS];
  int         bank_queue   [64][$];
  int         id_queue     [256][$];
  int         tag_request  [512];
  logic [1:0] id_last_sram [256];     // SRAM of the ID's last released tag, 0 after rst_n
  longint     lane_refresh_cycle [4];
  int         reset_cycles;
  int         next_request;
  logic       settled;
  logic       armed = 1'b0;         // no output is judged before the first reset
  int         settle_count;

  initial begin
    errors = 0;
    accepted = 0;
    commanded = 0;
    released = 0;
    outstanding = 0;
    pass_latency = 0;
    cycle = 0;
    next_request = 0;
    reset_cycles = 0;
    settled = 1'b0;
    settle_count = 0;
    flush();
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t scoreboard cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic void flush();
    for (int i = 0; i < 64; i++) bank_queue[i].delete();
    for (int i = 0; i < 256; i++) id_queue[i].delete();
    for (int i = 0; i < 512; i++) tag_request[i] = -1;
    for (int i = 0; i < 256; i++) id_last_sram[i] = 2'd0;
    for (int i = 0; i < 4; i++) lane_refresh_cycle[i] = -1;
    outstanding = 0;
  endfunction

  function automatic string describe(input request_t r);
    return $sformatf("lane %0d bank %0d row %h column %0d write %0b wbuf %0d id %0d",
                     r.lane, r.bank, r.row, r.column, r.write, r.wbuf, r.id);
  endfunction

  // ACCEPTANCE
  function automatic void accept(input logic [63:0] data);
    int index;
    index = next_request % REQUESTS;
    next_request++;
    request[index] = decode(data, masks);
    accept_cycle[index] = cycle;
    bank_queue[{request[index].lane, request[index].bank}].push_back(index);
    id_queue[request[index].id].push_back(index);
    accepted++;
    outstanding++;
  endfunction

  // COMMAND LANES
  // A bank keeps acceptance order, so every command must be the oldest open request of its bank.
  function automatic void command(input int lane, input logic [3:0] bank, input logic [15:0] row,
                                  input logic [4:0] column, input logic write, input logic [8:0] wbuf,
                                  input logic [8:0] tag);
    int slot;
    int index;
    int latency;
    request_t expected;
    slot = {lane[1:0], bank};
    if (bank_queue[slot].size() == 0) begin
      fail($sformatf("lane %0d: command tag %0d bank %0d row %h column %0d write %0b wbuf %0d matches no open request",
                     lane, tag, bank, row, column, write, wbuf));
      return;
    end
    index = bank_queue[slot][0];
    expected = request[index];
    if (expected.row != row || expected.column != column || expected.write != write || expected.wbuf != wbuf) begin
      int found;
      found = -1;
      foreach (bank_queue[slot][k])
        if (request[bank_queue[slot][k]].row == row && request[bank_queue[slot][k]].column == column
            && request[bank_queue[slot][k]].write == write && request[bank_queue[slot][k]].wbuf == wbuf && found < 0)
          found = k;
      fail($sformatf("lane %0d bank %0d: command row %h column %0d write %0b wbuf %0d, expected the oldest open request (%s)%s",
                     lane, bank, row, column, write, wbuf, describe(expected),
                     found > 0 ? $sformatf(", it is open request %0d of the bank: order broken", found) : ""));
      if (found > 0) begin
        index = bank_queue[slot][found];
        bank_queue[slot].delete(found);
      end else
        return;
    end else
      void'(bank_queue[slot].pop_front());
    if (tag_request[tag] >= 0)
      fail($sformatf("lane %0d: tag %0d issued again while it is still live", lane, tag));
    tag_request[tag] = index;
    commanded++;
    latency = int'(cycle - accept_cycle[index]);
    if (probe_enable && lane_refresh_cycle[lane] < accept_cycle[index] && latency > pass_latency)
      pass_latency = latency;
  endfunction

  // RELEASES
  function automatic void release_tag(input logic [8:0] tag, input logic [7:0] id, input logic write,
                                      input logic [8:0] wbuf);
    int index;
    index = tag_request[tag];
    if (index < 0) begin
      fail($sformatf("release of tag %0d id %0d, which no open request holds", tag, id));
      return;
    end
    if (request[index].id != id || request[index].write != write || request[index].wbuf != wbuf)
      fail($sformatf("release of tag %0d gives id %0d write %0b wbuf %0d, the request was %s",
                     tag, id, write, wbuf, describe(request[index])));
    if (id_queue[request[index].id].size() == 0 || id_queue[request[index].id][0] != index) begin
      int head;
      head = id_queue[request[index].id].size() > 0 ? id_queue[request[index].id][0] : -1;
      fail($sformatf("id %0d released out of acceptance order: tag %0d (%s, accepted at cycle %0d) before %s",
                     request[index].id, tag, describe(request[index]), accept_cycle[index],
                     head >= 0 ? $sformatf("%s accepted at cycle %0d", describe(request[head]), accept_cycle[head]) : "nothing"));
      foreach (id_queue[request[index].id][k])
        if (id_queue[request[index].id][k] == index) begin
          id_queue[request[index].id].delete(k);
          break;
        end
    end else
      void'(id_queue[request[index].id].pop_front());
    // Releases of one ID come in allocation order, so each must be from another SRAM than
    // the one before it. The first after rst_n avoids SRAM 0, where the front end's table starts.
    if (tag[8:7] == id_last_sram[request[index].id])
      fail($sformatf("tag %0d of id %0d is in SRAM %0d, like the id's previous tag", tag, request[index].id, tag[8:7]));
    id_last_sram[request[index].id] = tag[8:7];
    tag_request[tag] = -1;
    released++;
    outstanding--;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (rst_n === 1'b0) armed = 1'b1;
    if (rst_n !== 1'b1 || !armed) begin
      reset_cycles = armed ? reset_cycles + 1 : 0;
      settle_count = 0;
      if (reset_cycles >= RESET_MARGIN_READY && (req0_ready !== 1'b0 || req1_ready !== 1'b0))
        fail($sformatf("ready %b%b while rst_n has been low for %0d cycles", req1_ready, req0_ready, reset_cycles));
      if (reset_cycles >= RESET_MARGIN_OUTPUT && (cmd_valid !== 4'b0 || rel0_valid !== 1'b0 || rel1_valid !== 1'b0))
        fail($sformatf("outputs valid (command %b, release %b%b) while rst_n has been low for %0d cycles",
                       cmd_valid, rel1_valid, rel0_valid, reset_cycles));
      flush();
    end else begin
      reset_cycles = 0;
      if (settle_count < 16) settle_count++;
      else settled = 1'b1;

      // Control outputs must be known once a reset has acted.
      if (settled && $isunknown({req0_ready, req1_ready, cmd_valid, rel0_valid, rel1_valid}))
        fail($sformatf("unknown control output: ready %b%b command valid %b release valid %b%b",
                       req1_ready, req0_ready, cmd_valid, rel1_valid, rel0_valid));
      if (settled && req0_ready !== req1_ready)
        fail($sformatf("req0_ready %b and req1_ready %b differ", req0_ready, req1_ready));

      // Port 0 is older than port 1 in one cycle.
      if (req0_valid === 1'b1 && req0_ready === 1'b1) accept(req0_data);
      if (req1_valid === 1'b1 && req1_ready === 1'b1) accept(req1_data);

      // Releases before commands: a tag freed here can't be issued in the same cycle.
      if (rel0_valid === 1'b1) begin
        if ($isunknown({rel0_tag, rel0_id, rel0_write, rel0_wbuf})) fail("release 0 carries unknown bits");
        else release_tag(rel0_tag, rel0_id, rel0_write, rel0_wbuf);
      end
      if (rel1_valid === 1'b1) begin
        if ($isunknown({rel1_tag, rel1_id, rel1_write, rel1_wbuf})) fail("release 1 carries unknown bits");
        else release_tag(rel1_tag, rel1_id, rel1_write, rel1_wbuf);
      end

      for (int lane = 0; lane < 4; lane++)
        if (cmd_valid[lane] === 1'b1) begin
          if ($isunknown({cmd_refresh[lane], cmd_bank[4*lane +: 4], cmd_row[16*lane +: 16], cmd_column[5*lane +: 5],
                          cmd_write[lane], cmd_wbuf[9*lane +: 9], cmd_tag[9*lane +: 9]}))
            fail($sformatf("lane %0d: command carries unknown bits", lane));
          else if (cmd_refresh[lane]) begin
            lane_refresh_cycle[lane] = cycle;
            if (cmd_row[16*lane +: 16] != 0 || cmd_column[5*lane +: 5] != 0 || cmd_write[lane] != 0
                || cmd_wbuf[9*lane +: 9] != 0 || cmd_tag[9*lane +: 9] != 0)
              fail($sformatf("lane %0d: REFpb with fields other than bank set", lane));
          end else
            command(lane, cmd_bank[4*lane +: 4], cmd_row[16*lane +: 16], cmd_column[5*lane +: 5],
                    cmd_write[lane], cmd_wbuf[9*lane +: 9], cmd_tag[9*lane +: 9]);
        end
    end
  end

  // END OF RUN
  function automatic void final_check();
    for (int slot = 0; slot < 64; slot++)
      if (bank_queue[slot].size() > 0)
        fail($sformatf("%0d requests never issued on lane %0d bank %0d, the oldest %s accepted at cycle %0d",
                       bank_queue[slot].size(), slot / 16, slot % 16, describe(request[bank_queue[slot][0]]),
                       accept_cycle[bank_queue[slot][0]]));
    for (int id = 0; id < 256; id++)
      if (id_queue[id].size() > 0)
        fail($sformatf("%0d requests of id %0d never released, the oldest %s", id_queue[id].size(), id,
                       describe(request[id_queue[id][0]])));
  endfunction

  // SRAM that the oldest request without a command may not take its tag from, which is the
  // SRAM of its ID's youngest tag, live or released. -1 when every request has its command.
  function automatic int waiting_sram();
    int oldest;
    int youngest;
    int sram;
    logic [7:0] id;
    oldest = -1;
    for (int slot = 0; slot < 64; slot++)
      if (bank_queue[slot].size() > 0 && (oldest < 0 || bank_queue[slot][0] < oldest)) oldest = bank_queue[slot][0];
    if (oldest < 0) return -1;
    id = request[oldest].id;
    sram = int'(id_last_sram[id]);
    youngest = -1;
    for (int t = 0; t < 512; t++)
      if (tag_request[t] >= 0 && request[tag_request[t]].id == id && tag_request[t] > youngest) begin
        youngest = tag_request[t];
        sram = t / 128;
      end
    return sram;
  endfunction

  function automatic longint accept_cycle_of_tag(input logic [8:0] tag);
    return tag_request[tag] >= 0 ? accept_cycle[tag_request[tag]] : -1;
  endfunction

endmodule
