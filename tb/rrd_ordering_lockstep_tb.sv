`timescale 1ns/1ps

module rrd_ordering_lockstep_tb;

  localparam longint HOLD = 64'h7fff_ffff_ffff;   // due cycle of a completion held back
  localparam int     HISTORY = 8;                  // cycles printed on a mismatch
  localparam int     TRIALS = 8;
  localparam int     TRIAL_ID_BASE = 192;          // trial IDs, kept out of the background
  localparam int     WATCHDOG = 4000;
  localparam int     HEADS_SPLIT = 128;            // heads phase: lower IDs hold, upper IDs are heads

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  // INPUTS
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic       alloc_valid [2] = '{1'b0, 1'b0};
  logic [8:0] alloc_tag [2] = '{9'd0, 9'd0};
  logic [7:0] alloc_id [2] = '{8'd0, 8'd0};
  logic       alloc_write [2] = '{1'b0, 1'b0};
  logic [8:0] alloc_wbuf [2] = '{9'd0, 9'd0};
  logic [3:0] done_valid = '0;
  logic [8:0] done_tag [4] = '{9'd0, 9'd0, 9'd0, 9'd0};

  // OUTPUTS
  // Index 0 is the reworked design, index 1 release 1.0.
  wire [7:0] scan_out [2];
  wire [3:0] free_valid [2];
  wire [6:0] free_tag [2][4];
  wire       rel_valid [2][2];
  wire [8:0] rel_tag [2][2];
  wire [7:0] rel_id [2][2];
  wire       rel_write [2][2];
  wire [8:0] rel_wbuf [2][2];

  rrd_ordering dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out[0]),
    .alloc0_valid (alloc_valid[0]),
    .alloc0_tag   (alloc_tag[0]),
    .alloc0_id    (alloc_id[0]),
    .alloc0_write (alloc_write[0]),
    .alloc0_wbuf  (alloc_wbuf[0]),
    .alloc1_valid (alloc_valid[1]),
    .alloc1_tag   (alloc_tag[1]),
    .alloc1_id    (alloc_id[1]),
    .alloc1_write (alloc_write[1]),
    .alloc1_wbuf  (alloc_wbuf[1]),
    .free_valid   (free_valid[0]),
    .free_tag0    (free_tag[0][0]),
    .free_tag1    (free_tag[0][1]),
    .free_tag2    (free_tag[0][2]),
    .free_tag3    (free_tag[0][3]),
    .done_valid   (done_valid),
    .done_tag0    (done_tag[0]),
    .done_tag1    (done_tag[1]),
    .done_tag2    (done_tag[2]),
    .done_tag3    (done_tag[3]),
    .rel0_valid   (rel_valid[0][0]),
    .rel0_tag     (rel_tag[0][0]),
    .rel0_id      (rel_id[0][0]),
    .rel0_write   (rel_write[0][0]),
    .rel0_wbuf    (rel_wbuf[0][0]),
    .rel1_valid   (rel_valid[0][1]),
    .rel1_tag     (rel_tag[0][1]),
    .rel1_id      (rel_id[0][1]),
    .rel1_write   (rel_write[0][1]),
    .rel1_wbuf    (rel_wbuf[0][1])
  );

  rrd_ordering_release_1_0 reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out[1]),
    .alloc0_valid (alloc_valid[0]),
    .alloc0_tag   (alloc_tag[0]),
    .alloc0_id    (alloc_id[0]),
    .alloc0_write (alloc_write[0]),
    .alloc0_wbuf  (alloc_wbuf[0]),
    .alloc1_valid (alloc_valid[1]),
    .alloc1_tag   (alloc_tag[1]),
    .alloc1_id    (alloc_id[1]),
    .alloc1_write (alloc_write[1]),
    .alloc1_wbuf  (alloc_wbuf[1]),
    .free_valid   (free_valid[1]),
    .free_tag0    (free_tag[1][0]),
    .free_tag1    (free_tag[1][1]),
    .free_tag2    (free_tag[1][2]),
    .free_tag3    (free_tag[1][3]),
    .done_valid   (done_valid),
    .done_tag0    (done_tag[0]),
    .done_tag1    (done_tag[1]),
    .done_tag2    (done_tag[2]),
    .done_tag3    (done_tag[3]),
    .rel0_valid   (rel_valid[1][0]),
    .rel0_tag     (rel_tag[1][0]),
    .rel0_id      (rel_id[1][0]),
    .rel0_write   (rel_write[1][0]),
    .rel0_wbuf    (rel_wbuf[1][0]),
    .rel1_valid   (rel_valid[1][1]),
    .rel1_tag     (rel_tag[1][1]),
    .rel1_id      (rel_id[1][1]),
    .rel1_write   (rel_write[1][1]),
    .rel1_wbuf    (rel_wbuf[1][1])
  );

  // BENCH STATE
  typedef enum {RANDOM, FEW_IDS, IN_ORDER, REVERSED, TAIL, PAIRS, DRAIN, HEADS} phase_t;

  phase_t phase = RANDOM;
  int     seed = 1;
  longint cycle = 0;                 // the cycle that ends at the current edge
  int     cycles = 0;
  int     errors = 0;
  int     allocations = 0;
  int     releases = 0;
  int     compared = 0;
  int     paired = 0;                // cycles with two releases of one ID
  int     late_links = 0;            // successor allocated in its tail's release cycle
  int     late_clears = 0;           // successor allocated in the cycle after
  int     tail_seconds = 0;          // cycles releasing an ID's last two tags together
  bit     tail_second_tag [512];     // tags released on rel1 as the tail of such a cycle
  longint last_release = 0;
  string  history [$];

  // Front end's view
  int     buffer [4][$];             // offered tags, oldest first
  int     last_sram [256];           // -1 before the ID's first allocation
  int     last_tag [256];

  // Tag records
  bit     allocated [512];
  int     tag_id [512];
  logic   tag_write [512];
  logic [8:0] tag_wbuf [512];
  longint due [512];                 // cycle from which the completion may be driven
  longint done_cycle [512];          // -1 until the completion is driven
  longint successor_cycle [512];     // next allocation of the same ID, -1 before it
  int     id_queue [256][$];         // allocated tags in allocation order
  int     pending [$];               // allocated tags without a completion, oldest first

  // Next cycle's inputs
  logic       next_alloc_valid [2];
  logic [8:0] next_alloc_tag [2];
  logic [7:0] next_alloc_id [2];
  logic       next_alloc_write [2];
  logic [8:0] next_alloc_wbuf [2];
  logic [3:0] next_done_valid;
  logic [8:0] next_done_tag [4];

  // Phase controls
  int     alloc_percent = 85;
  int     delay_low = 1;
  int     delay_high = 80;
  int     phase_ids [$];             // IDs to draw from, all 256 when empty
  int     batch [$];                 // reversed phase: tags held until the batch is full
  int     batch_size = 64;
  int     pair_first [256];          // pairs phase: first tag of the ID's open pair, -1 if none
  int     pair_delay_high = 600;
  int     heads_hold = 96;               // heads phase: tags held per SRAM below the heads
  int     heads_low [4] = '{0, 0, 0, 0};   // held tags allocated per SRAM
  bit     heads_filled = 1'b0;
  int     heads_batches = 0;

  typedef struct {
    int     id;
    longint due;
    int     trial;                   // -1 for background traffic
  } request_t;

  request_t requests [$];

  // Tail trials
  typedef enum {TRIAL_START, TRIAL_WAIT, TRIAL_DONE, TRIAL_FOLLOW} trial_state_t;

  trial_state_t trial_state [TRIALS];
  int           trial_id [TRIALS];
  int           trial_tag [TRIALS];
  longint       trial_time [TRIALS];
  int           trial_follow [TRIALS];   // allocations still to come behind the tail

  // REWORKED DESIGN EVENTS
  // Counts of the reworked design's own cases, for the summary only.
  int events [9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};

  always @(posedge clk)
    if (rst_n === 1'b1) begin
      for (int r = 0; r < 2; r++) begin
        events[r] += int'(dut.retire_valid[r] === 1'b1 && dut.retire_hit[r] === 1'b1);
        events[2 + r] += int'(dut.retire_valid[r] === 1'b1 && dut.retire_linked[r] === 1'b1);
        events[4 + r] += int'(dut.late_hit[r] === 1'b1);
      end
      events[6] += int'(dut.chain_late != 2'b00);
      events[7] += int'(dut.head_fix != 4'b0000);
      events[8] += int'(dut.chain_yield === 1'b1);
    end

  // HELPERS
  function automatic int random_between(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d %s: %s", cycle, phase.name(), text);
  endfunction

  function automatic string describe(input int version);
    return $sformatf("free %b %0d %0d %0d %0d rel0 %b %0d/%0d/%b/%0d rel1 %b %0d/%0d/%b/%0d",
                     free_valid[version], free_tag[version][0], free_tag[version][1], free_tag[version][2],
                     free_tag[version][3], rel_valid[version][0], rel_tag[version][0], rel_id[version][0],
                     rel_write[version][0], rel_wbuf[version][0], rel_valid[version][1], rel_tag[version][1],
                     rel_id[version][1], rel_write[version][1], rel_wbuf[version][1]);
  endfunction

  function automatic string describe_inputs();
    string text;
    text = $sformatf("rst_n %b", rst_n);
    for (int p = 0; p < 2; p++)
      if (alloc_valid[p])
        text = {text, $sformatf(" alloc%0d %0d id %0d", p, alloc_tag[p], alloc_id[p])};
    for (int lane = 0; lane < 4; lane++)
      if (done_valid[lane])
        text = {text, $sformatf(" done%0d %0d", lane, done_tag[lane])};
    return text;
  endfunction

  function automatic logic [95:0] outputs(input int version);
    return {scan_out[version], free_valid[version], free_tag[version][0], free_tag[version][1],
            free_tag[version][2], free_tag[version][3],
            rel_valid[version][0], rel_tag[version][0], rel_id[version][0], rel_write[version][0], rel_wbuf[version][0],
            rel_valid[version][1], rel_tag[version][1], rel_id[version][1], rel_write[version][1], rel_wbuf[version][1]};
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int t = 0; t < 512; t++) count += int'(allocated[t]);
    return count;
  endfunction

  function automatic void summary();
    $display("LOCKSTEP summary: %0d cycles, %0d allocations, %0d releases, %0d cycles compared, %0d paired release cycles, %0d late links, %0d tail clears",
             cycles, allocations, releases, compared, paired, late_links, late_clears);
    $display("LOCKSTEP reworked design events: retire_hit %0d %0d, retire_linked %0d %0d, late_hit %0d %0d, chain_late %0d, head_fix %0d, chain_yield %0d",
             events[0], events[1], events[2], events[3], events[4], events[5], events[6], events[7], events[8]);
  endfunction

  task automatic end_run();
    summary();
    if (errors > 0) begin
      $display("LOCKSTEP FAIL with %0d errors, seed %0d", errors, seed);
      $error("lockstep failed");
    end else
      $display("LOCKSTEP PASS, seed %0d", seed);
    $finish;
  endtask

  // LOCKSTEP COMPARE
  task automatic compare();
    history.push_back($sformatf("cycle %0d in: %s\n    reworked:    %s\n    release 1.0: %s",
                                cycle, describe_inputs(), describe(0), describe(1)));
    if (history.size() > HISTORY) void'(history.pop_front());
    compared++;
    if (outputs(0) !== outputs(1)) begin
      fail("outputs of the reworked design and release 1.0 differ");
      foreach (history[i]) $display("  %s", history[i]);
      end_run();
    end
  endtask

  // RELEASE CHECKS
  function automatic void check_release(input int port);
    int tag;
    int id;
    int position;
    if (rel_valid[0][port] !== 1'b1) return;
    if ($isunknown({rel_tag[0][port], rel_id[0][port], rel_write[0][port], rel_wbuf[0][port]})) begin
      fail($sformatf("rel%0d carries unknown bits", port));
      return;
    end
    tag = int'(rel_tag[0][port]);
    if (!allocated[tag]) begin
      fail($sformatf("rel%0d of tag %0d, which is not allocated", port, tag));
      return;
    end
    id = tag_id[tag];
    if (done_cycle[tag] < 0 || done_cycle[tag] >= cycle)
      fail($sformatf("rel%0d of tag %0d before its completion", port, tag));
    if (int'(rel_id[0][port]) != id || rel_write[0][port] !== tag_write[tag] || rel_wbuf[0][port] !== tag_wbuf[tag])
      fail($sformatf("rel%0d of tag %0d carries id %0d write %b wbuf %0d, allocated with id %0d write %b wbuf %0d",
                     port, tag, rel_id[0][port], rel_write[0][port], rel_wbuf[0][port], id, tag_write[tag], tag_wbuf[tag]));
    if (id_queue[id][0] != tag)
      fail($sformatf("rel%0d of tag %0d ahead of tag %0d, the oldest of ID %0d", port, tag, id_queue[id][0], id));

    // Tail released next to its successor's allocation
    if (successor_cycle[tag] == cycle - 2) late_links++;
    if (successor_cycle[tag] == cycle - 1) late_clears++;

    position = 0;
    while (id_queue[id][position] != tag) position++;
    id_queue[id].delete(position);
    allocated[tag] = 1'b0;
    releases++;
    last_release = cycle;
  endfunction

  // A cycle that releases the last two tags of one ID, the tail on rel1.
  function automatic void count_tail_second();
    int id;
    int tag;
    if (rel_valid[0][0] !== 1'b1 || rel_valid[0][1] !== 1'b1 || $isunknown({rel_tag[0][0], rel_tag[0][1]})) return;
    tag = int'(rel_tag[0][1]);
    if (!allocated[tag] || !allocated[int'(rel_tag[0][0])]) return;
    id = tag_id[tag];
    if (tag_id[int'(rel_tag[0][0])] != id || id_queue[id].size() != 2) return;
    if (id_queue[id][0] != int'(rel_tag[0][0]) || id_queue[id][1] != tag) return;
    tail_seconds++;
    tail_second_tag[tag] = 1'b1;
  endfunction

  function automatic void observe();
    if (rst_n !== 1'b1) return;
    count_tail_second();
    check_release(0);
    check_release(1);
    if (rel_valid[0][0] === 1'b1 && rel_valid[0][1] === 1'b1 && rel_id[0][0] == rel_id[0][1]) paired++;
    if (outstanding() > 0 && cycle - last_release > WATCHDOG)
      fail($sformatf("no release for %0d cycles with %0d tags outstanding", WATCHDOG, outstanding()));
  endfunction

  // FREE SUPPLY
  // The front end picks from its buffers as they stand in this cycle, and a tag offered in
  // this cycle joins its buffer at the edge, so it can be allocated two cycles after its offer
  // at the earliest.
  function automatic void take_offers();
    int tag;
    if (rst_n !== 1'b1) return;
    for (int k = 0; k < 4; k++) begin
      if (free_valid[0][k] !== 1'b1) continue;
      tag = 128 * k + int'(free_tag[0][k]);
      if (allocated[tag]) fail($sformatf("tag %0d offered while allocated", tag));
      for (int i = 0; i < buffer[k].size(); i++)
        if (buffer[k][i] == tag) fail($sformatf("tag %0d offered while it waits in the buffer", tag));
      if (buffer[k].size() >= 4) fail($sformatf("SRAM %0d offers a fifth tag", k));
      buffer[k].push_back(tag);
    end
  endfunction

  // ALLOCATION
  function automatic int pick_sram(input int id, input int taken);
    int choices [$];
    for (int k = 0; k < 4; k++)
      if (buffer[k].size() > 0 && k != last_sram[id] && k != taken
          && !(phase == HEADS && !heads_filled && heads_low[k] >= heads_hold)) choices.push_back(k);
    if (choices.size() == 0) return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int allocate(input int port, input int id, input int sram, input longint due_cycle);
    int tag;
    longint at;
    at = cycle + 1;
    tag = buffer[sram].pop_front();
    next_alloc_valid[port] = 1'b1;
    next_alloc_tag[port] = 9'(tag);
    next_alloc_id[port] = 8'(id);
    next_alloc_write[port] = 1'($urandom);
    next_alloc_wbuf[port] = 9'($urandom);

    if (last_tag[id] >= 0 && allocated[last_tag[id]] && successor_cycle[last_tag[id]] < 0)
      successor_cycle[last_tag[id]] = at;
    allocated[tag] = 1'b1;
    tag_id[tag] = id;
    tag_write[tag] = next_alloc_write[port];
    tag_wbuf[tag] = next_alloc_wbuf[port];
    due[tag] = due_cycle;
    done_cycle[tag] = -1;
    successor_cycle[tag] = -1;
    last_tag[id] = tag;
    last_sram[id] = sram;
    id_queue[id].push_back(tag);
    pending.push_back(tag);
    allocations++;
    return tag;
  endfunction

  // Serves the requests in order, port 0 first. Port 1 is used only beside port 0, and
  // requests that find no tag wait for a later cycle.
  function automatic void serve(ref int served_tag [$], ref int served_trial [$]);
    int taken;
    int sram;
    int tag;
    taken = -1;
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < requests.size(); i++) begin
        sram = pick_sram(requests[i].id, taken);
        if (sram >= 0) begin
          tag = allocate(port, requests[i].id, sram, requests[i].due);
          served_tag.push_back(tag);
          served_trial.push_back(requests[i].trial);
          requests.delete(i);
          taken = sram;
          break;
        end
      end
      if (taken < 0) break;
    end
  endfunction

  function automatic int phase_id();
    if (phase_ids.size() == 0) return int'($urandom_range(255));
    return phase_ids[$urandom_range(phase_ids.size() - 1)];
  endfunction

  function automatic void background(input int id_high);
    request_t request;
    for (int p = 0; p < 2; p++)
      if (int'($urandom_range(99)) < alloc_percent) begin
        request.id = id_high < 0 ? phase_id() : random_between(0, id_high);
        request.due = phase == REVERSED ? HOLD : cycle + 1 + random_between(delay_low, delay_high);
        request.trial = -1;
        requests.push_back(request);
      end
  endfunction

  // TAIL TRIALS
  // A trial allocates one tag of its ID with the completion held back, waits until it is the
  // only tag of the ID, completes it, and allocates the ID again a few cycles later, which
  // lands near the cycle in which the tail is released. More allocations of the ID follow.
  function automatic void trial_requests();
    request_t request;
    longint at;
    at = cycle + 1;
    for (int s = 0; s < TRIALS; s++) begin
      request.id = trial_id[s];
      request.trial = s;
      case (trial_state[s])
        TRIAL_START: begin
          request.due = HOLD;
          requests.push_back(request);
        end
        TRIAL_WAIT:
          if (at >= trial_time[s] && id_queue[trial_id[s]].size() == 1 && allocated[trial_tag[s]]) begin
            due[trial_tag[s]] = at;
            trial_state[s] = TRIAL_DONE;
          end
        TRIAL_DONE:
          if (done_cycle[trial_tag[s]] >= 0) begin
            trial_time[s] = done_cycle[trial_tag[s]] + random_between(1, 8);
            trial_follow[s] = random_between(1, 4);
            trial_state[s] = TRIAL_FOLLOW;
          end
        TRIAL_FOLLOW:
          if (at >= trial_time[s]) begin
            request.due = at + random_between(1, 12);
            requests.push_back(request);
            if (trial_follow[s] > 1 && $urandom_range(3) == 0) requests.push_back(request);
          end
        default: ;
      endcase
    end
  endfunction

  function automatic void trial_served(input int s, input int tag);
    case (trial_state[s])
      TRIAL_START: begin
        trial_tag[s] = tag;
        trial_time[s] = cycle + 1 + random_between(0, 10);
        trial_state[s] = TRIAL_WAIT;
      end
      TRIAL_FOLLOW: begin
        trial_follow[s]--;
        trial_time[s] = cycle + 1 + random_between(1, 3);
        if (trial_follow[s] == 0) begin
          trial_id[s] = TRIAL_ID_BASE + 8 * s + int'($urandom_range(7));
          trial_state[s] = TRIAL_START;
        end
      end
      default: ;
    endcase
  endfunction

  // PAIRS
  // Each ID takes two tags with their completions held back. Once both are allocated they
  // complete together after a random delay, so that the release takes the first as a and the
  // second, the ID's tail, as b. The delays spread the tags in use, so that every tag comes to
  // be such a tail. An ID is taken again only once both are released.
  function automatic void pair_requests();
    request_t request;
    int free_ids [$];
    request.due = HOLD;
    request.trial = -1;
    for (int id = 0; id < 256; id++)
      if (pair_first[id] >= 0) begin
        request.id = id;
        requests.push_back(request);
      end else if (id_queue[id].size() == 0)
        free_ids.push_back(id);
    if (free_ids.size() > 0 && outstanding() < 504) begin
      request.id = free_ids[$urandom_range(free_ids.size() - 1)];
      requests.push_back(request);
      requests.push_back(request);
    end
  endfunction

  function automatic void pair_served(input int tag);
    int id;
    longint at;
    id = tag_id[tag];
    if (pair_first[id] < 0) begin
      pair_first[id] = tag;
      return;
    end
    at = cycle + 1 + random_between(1, pair_delay_high);
    due[pair_first[id]] = at;
    due[tag] = at;
    pair_first[id] = -1;
  endfunction

  // HEADS
  // The lower IDs first take heads_hold tags of every SRAM and hold them. Each upper ID then
  // takes one tag at a time, so the next tags of every SRAM hold lone heads. Once most of them
  // are allocated, a random share completes within a few cycles, and the next share waits
  // until those are released. The head pickers thus see many ready tags with random gaps above
  // the held ones.
  function automatic void heads_requests();
    request_t request;
    int free_ids [$];
    int count;
    bit open;
    int percent;
    request.due = HOLD;
    request.trial = -1;
    if (!heads_filled) begin
      for (int p = 0; p < 2; p++) begin
        request.id = int'($urandom_range(HEADS_SPLIT - 1));
        requests.push_back(request);
      end
      return;
    end

    // Batches
    count = 0;
    open = 1'b0;
    for (int t = 0; t < 512; t++)
      if (allocated[t] && tag_id[t] >= HEADS_SPLIT) begin
        count++;
        if (due[t] != HOLD) open = 1'b1;
      end
    if (!open && count >= 100) begin
      percent = random_between(25, 75);
      for (int t = 0; t < 512; t++)
        if (allocated[t] && tag_id[t] >= HEADS_SPLIT && int'($urandom_range(99)) < percent)
          due[t] = cycle + 1 + random_between(0, 3);
      heads_batches++;
    end

    for (int id = HEADS_SPLIT; id < 256; id++)
      if (id_queue[id].size() == 0) free_ids.push_back(id);
    free_ids.shuffle();
    for (int i = 0; i < 2 && i < free_ids.size(); i++) begin
      request.id = free_ids[i];
      requests.push_back(request);
    end
  endfunction

  function automatic void heads_served(input int tag);
    if (heads_filled) return;
    heads_low[tag / 128]++;
    heads_filled = heads_low[0] >= heads_hold && heads_low[1] >= heads_hold && heads_low[2] >= heads_hold
                   && heads_low[3] >= heads_hold;
  endfunction

  // REVERSED BATCHES
  // A full batch completes youngest first, four tags a cycle.
  function automatic void release_batch();
    for (int i = 0; i < batch.size(); i++)
      due[batch[batch.size() - 1 - i]] = cycle + 2 + i / 4;
    batch.delete();
  endfunction

  // COMPLETIONS
  function automatic void pick_completions();
    int lanes [$];
    int count;
    int tag;
    lanes = '{0, 1, 2, 3};
    lanes.shuffle();
    next_done_valid = '0;
    for (int lane = 0; lane < 4; lane++) next_done_tag[lane] = 9'($urandom);
    count = 0;
    for (int i = 0; i < pending.size() && count < 4; ) begin
      tag = pending[i];
      if (due[tag] <= cycle + 1) begin
        next_done_valid[lanes[count]] = 1'b1;
        next_done_tag[lanes[count]] = 9'(tag);
        done_cycle[tag] = cycle + 1;
        pending.delete(i);
        count++;
      end else
        i++;
    end
  endfunction

  // CYCLE STEP
  // Runs at each edge: outputs and inputs of the ending cycle are compared and checked, then
  // the next cycle's inputs are chosen and driven through nonblocking assignments.
  task automatic step();
    int served_tag [$];
    int served_trial [$];

    cycles++;
    compare();
    observe();

    for (int p = 0; p < 2; p++) begin
      next_alloc_valid[p] = 1'b0;
      next_alloc_tag[p] = 9'($urandom);
      next_alloc_id[p] = 8'($urandom);
      next_alloc_write[p] = 1'($urandom);
      next_alloc_wbuf[p] = 9'($urandom);
    end

    requests.delete();
    if (rst_n === 1'b1) begin
      case (phase)
        RANDOM, FEW_IDS, IN_ORDER, REVERSED: background(-1);
        TAIL: begin
          trial_requests();
          background(TRIAL_ID_BASE - 1);
        end
        PAIRS: pair_requests();
        HEADS: heads_requests();
        default: ;
      endcase
      requests.shuffle();
      serve(served_tag, served_trial);
      foreach (served_tag[i]) begin
        if (served_trial[i] >= 0) trial_served(served_trial[i], served_tag[i]);
        if (phase == REVERSED) batch.push_back(served_tag[i]);
        if (phase == PAIRS) pair_served(served_tag[i]);
        if (phase == HEADS) heads_served(served_tag[i]);
      end
      if (phase == REVERSED && batch.size() >= batch_size) begin
        release_batch();
        batch_size = random_between(16, 320);
      end
    end

    take_offers();
    pick_completions();

    alloc_valid <= next_alloc_valid;
    alloc_tag <= next_alloc_tag;
    alloc_id <= next_alloc_id;
    alloc_write <= next_alloc_write;
    alloc_wbuf <= next_alloc_wbuf;
    done_valid <= next_done_valid;
    done_tag <= next_done_tag;

    if (errors >= 10) end_run();
    cycle++;
  endtask

  // A drain run ends 16 cycles after the last tag is released.
  task automatic run(input phase_t next_phase, input int length, input bit until_empty = 1'b0);
    longint start;
    int allocations_before;
    int releases_before;
    int quiet;
    phase = next_phase;
    start = cycle;
    allocations_before = allocations;
    releases_before = releases;
    quiet = 0;
    repeat (length) begin
      @(posedge clk);
      step();
      quiet = outstanding() == 0 ? quiet + 1 : 0;
      if (until_empty && quiet == 16) break;
    end
    $display("LOCKSTEP phase %s: cycles %0d to %0d, %0d allocations, %0d releases, %0d outstanding",
             phase.name(), start, cycle - 1, allocations - allocations_before, releases - releases_before,
             outstanding());
  endtask

  function automatic void check_empty();
    if (outstanding() > 0) fail($sformatf("%0d tags still allocated after the drain", outstanding()));
    if (allocations != releases) fail($sformatf("%0d allocations against %0d releases", allocations, releases));
    foreach (id_queue[id])
      if (id_queue[id].size() > 0) fail($sformatf("ID %0d still holds %0d tags", id, id_queue[id].size()));
  endfunction

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("LOCKSTEP seed %0d", seed);

    for (int id = 0; id < 256; id++) begin
      last_sram[id] = -1;
      last_tag[id] = -1;
      pair_first[id] = -1;
    end
    for (int s = 0; s < TRIALS; s++) begin
      trial_id[s] = TRIAL_ID_BASE + 8 * s;
      trial_state[s] = TRIAL_START;
    end

    // Reset
    repeat (16) begin
      @(posedge clk);
      step();
    end
    rst_n <= 1'b1;

    // Random IDs over all 256
    alloc_percent = 85;
    delay_low = 1;
    delay_high = 80;
    run(RANDOM, 6000);

    // One to four IDs, completions far out of order
    alloc_percent = 90;
    delay_low = 1;
    delay_high = 800;
    for (int block = 0; block < 8; block++) begin
      phase_ids.delete();
      repeat (random_between(1, 4)) phase_ids.push_back(int'($urandom_range(255)));
      run(FEW_IDS, 600);
    end

    // One ID at full rate, completions in order and then reversed
    alloc_percent = 100;
    delay_low = 12;
    delay_high = 12;
    phase_ids.delete();
    phase_ids.push_back(int'($urandom_range(255)));
    run(IN_ORDER, 2000);
    alloc_percent = 70;
    run(IN_ORDER, 1500);
    alloc_percent = 100;
    run(REVERSED, 4000);
    release_batch();

    // Tails released next to an allocation of their ID
    phase_ids.delete();
    alloc_percent = 40;
    delay_low = 1;
    delay_high = 40;
    run(TAIL, 8000);

    // Pairs of one ID completed together, the tail released second
    run(PAIRS, 12000);
    for (int id = 0; id < 256; id++)
      if (pair_first[id] >= 0) due[pair_first[id]] = cycle + 1;

    // Drain
    for (int t = 0; t < 512; t++)
      if (allocated[t] && due[t] == HOLD) due[t] = cycle + 1 + random_between(0, 20);
    run(DRAIN, 20000, 1'b1);
    check_empty();
    if (paired == 0) fail("no cycle released two tags of one ID");
    if (late_links == 0) fail("no tail was released in the cycle of its successor's allocation");
    if (late_clears == 0) fail("no tail was released in the cycle before its successor's allocation");
    begin
      int tail_tags;
      tail_tags = 0;
      foreach (tail_second_tag[t]) tail_tags += int'(tail_second_tag[t]);
      $display("LOCKSTEP tails released on rel1 beside their ID's other tag: %0d cycles, %0d of 512 tags",
               tail_seconds, tail_tags);
      if (tail_tags < 512) begin
        $write("LOCKSTEP tags never released as such a tail:");
        foreach (tail_second_tag[t]) if (!tail_second_tag[t]) $write(" %0d", t);
        $display("");
      end
      if (tail_tags < 512) fail($sformatf("only %0d of 512 tags were released as such a tail", tail_tags));
    end

    // Lone heads above held tags, in each quarter of the SRAMs from the top down
    for (int hold = 96; hold >= 0; hold -= 32) begin
      heads_hold = hold;
      heads_low = '{0, 0, 0, 0};
      heads_filled = hold == 0;
      heads_batches = 0;
      run(HEADS, 6000);
      $display("LOCKSTEP heads phase above %0d held tags per SRAM: %0d batches", hold, heads_batches);
      if (heads_batches == 0) fail($sformatf("the heads phase above %0d held tags completed no batch", hold));
      for (int t = 0; t < 512; t++)
        if (allocated[t] && due[t] == HOLD) due[t] = cycle + 1 + random_between(0, 20);
      run(DRAIN, 20000, 1'b1);
      check_empty();
    end
    end_run();
  end

endmodule
