// Releases completed tags in allocation order per AXI ID.
module rrd_ordering
  import rrd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,

  input  logic                        alloc0_valid,
  input  logic [TAG_BITS-1:0]         alloc0_tag,
  input  logic [ID_BITS-1:0]          alloc0_id,
  input  logic                        alloc0_write,
  input  logic [WBUF_BITS-1:0]        alloc0_wbuf,
  input  logic                        alloc1_valid,
  input  logic [TAG_BITS-1:0]         alloc1_tag,
  input  logic [ID_BITS-1:0]          alloc1_id,
  input  logic                        alloc1_write,
  input  logic [WBUF_BITS-1:0]        alloc1_wbuf,

  output logic [TAG_SRAMS-1:0]        free_valid,
  output logic [6:0]                  free_tag0,
  output logic [6:0]                  free_tag1,
  output logic [6:0]                  free_tag2,
  output logic [6:0]                  free_tag3,

  input  logic [TAG_SRAMS-1:0]        done_valid,
  input  logic [TAG_BITS-1:0]         done_tag0,
  input  logic [TAG_BITS-1:0]         done_tag1,
  input  logic [TAG_BITS-1:0]         done_tag2,
  input  logic [TAG_BITS-1:0]         done_tag3,

  output logic                        rel0_valid,
  output logic [TAG_BITS-1:0]         rel0_tag,
  output logic [ID_BITS-1:0]          rel0_id,
  output logic                        rel0_write,
  output logic [WBUF_BITS-1:0]        rel0_wbuf,
  output logic                        rel1_valid,
  output logic [TAG_BITS-1:0]         rel1_tag,
  output logic [ID_BITS-1:0]          rel1_id,
  output logic                        rel1_write,
  output logic [WBUF_BITS-1:0]        rel1_wbuf
);

  localparam int SRAM_TAGS = TAGS / TAG_SRAMS;
  localparam int INDEX_BITS = TAG_BITS - 2;
  localparam int RECORD_BITS = ID_BITS + 1 + WBUF_BITS;
  localparam int CHAIN_LIMIT = 4;

  typedef logic [TAG_BITS-1:0] tag_t;

  // Chains are stitched in layout.
  assign scan_out = '0;

  // TAG STATE
  logic [TAGS-1:0] in_use;                     // offered or allocated
  logic [TAGS-1:0] done;
  logic [TAGS-1:0] done_inverted;
  logic [TAGS-1:0] link_valid_inverted;
  logic [TAGS-1:0] blocked;                    // behind an older tag of its ID, or in the chain
  logic [TAGS-1:0] link_valid;
  logic [TAGS-1:0][TAG_BITS-1:0] link;        // next tag of the same ID
  logic [TAGS-1:0][TAG_BITS-1:0] link_bar;    // read side of link

  logic [IDS-1:0]  tail_valid;
  logic [IDS-1:0]  tail_valid_inverted;
  tag_t            tail_inverted [IDS];        // youngest tag of each ID, inverted
  logic [IDS-1:0]  tail_clear;

  // PORT ARRAYS
  logic [1:0]         alloc_valid;
  tag_t               alloc_tag [2];
  logic [ID_BITS-1:0] alloc_id [2];
  logic [RECORD_BITS-1:0] alloc_record [2];

  assign alloc_valid = {alloc1_valid, alloc0_valid};
  assign alloc_tag[0] = alloc0_tag;
  assign alloc_tag[1] = alloc1_tag;
  assign alloc_id[0] = alloc0_id;
  assign alloc_id[1] = alloc1_id;
  assign alloc_record[0] = {alloc0_wbuf, alloc0_write, alloc0_id};
  assign alloc_record[1] = {alloc1_wbuf, alloc1_write, alloc1_id};

  tag_t done_tag [TAG_SRAMS];

  assign done_tag[0] = done_tag0;
  assign done_tag[1] = done_tag1;
  assign done_tag[2] = done_tag2;
  assign done_tag[3] = done_tag3;

  // Release stage registers, declared early because allocation compares against them.
  logic [1:0] retire_valid;                    // released in the previous cycle
  logic [1:0] retire_linked;                   // a successor was known at the release
  tag_t       retire_tag [2];

  // Tag decoders are built from a 16-way and a 32-way one-hot, so that the several decoders
  // that meet at one tag's flop merge into AND-OR cells.
  function automatic logic [TAGS-1:0] decode(input logic valid, input tag_t tag);
    logic [15:0] high;
    logic [31:0] low;
    high = valid ? 16'd1 << tag[8:5] : 16'd0;
    low = 32'd1 << tag[4:0];
    for (int t = 0; t < TAGS; t++) begin
      decode[t] = high[t / 32] & low[t % 32];
    end
  endfunction

  function automatic logic [IDS-1:0] decode_id(input logic valid, input logic [ID_BITS-1:0] id);
    logic [3:0]  high;
    logic [63:0] low;
    high = valid ? 4'd1 << id[7:6] : 4'd0;
    low = 64'd1 << id[5:0];
    for (int i = 0; i < IDS; i++) begin
      decode_id[i] = high[i / 64] & low[i % 64];
    end
  endfunction

  // ALLOCATION
  // The tail table is cleared one cycle after a release, once the record read
  // has given the ID. An allocation in that cycle still reads the released
  // tail, so it compares against the tags released in the previous cycle and
  // starts a new list when one matches.
  tag_t       old_tail [2];
  logic [1:0] tail_live;
  logic       same_id;
  logic [1:0] link_old;                        // linked behind the ID's tail
  logic [1:0] behind;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      old_tail[p] = ~tail_inverted[alloc_id[p]];
      tail_live[p] = tail_valid[alloc_id[p]];
      for (int r = 0; r < 2; r++) begin
        if (retire_valid[r] && retire_tag[r] == old_tail[p]) begin
          tail_live[p] = 1'b0;
        end
      end
    end
  end

  assign same_id = alloc_valid[0] && alloc_valid[1] && alloc_id[0] == alloc_id[1];
  assign link_old[0] = alloc_valid[0] && tail_live[0];
  assign link_old[1] = alloc_valid[1] && tail_live[1] && !same_id;
  assign behind[0] = link_old[0];
  assign behind[1] = link_old[1] || same_id;

  logic [TAGS-1:0] allocating_behind;
  logic [TAGS-1:0] link_first;                 // link written with alloc0_tag
  logic [TAGS-1:0] link_second;                // link written with alloc1_tag
  logic [IDS-1:0]  tail_first;
  logic [IDS-1:0]  tail_second;

  assign allocating_behind = decode(behind[0], alloc_tag[0]) | decode(behind[1], alloc_tag[1]);

  assign link_first = decode(link_old[0], old_tail[0]);
  assign link_second = decode(link_old[1] || same_id, same_id ? alloc_tag[0] : old_tail[1]);
  assign tail_first = decode_id(alloc_valid[0] && !same_id, alloc_id[0]);
  assign tail_second = decode_id(alloc_valid[1], alloc_id[1]);

  // Late links
  // Links written at the end of a cycle were missed by the releases and the
  // link copies (head and chain registers) of that cycle, so each one is kept
  // for a cycle and applied to them late.
  logic [1:0] late_valid;
  tag_t       late_tail [2];
  tag_t       late_tag [2];
  logic [1:0] late_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= '0;
      late_tail[0] <= '0;
      late_tail[1] <= '0;
      late_tag[0] <= '0;
      late_tag[1] <= '0;
    end else begin
      late_valid <= link_old;
      late_tail[0] <= old_tail[0];
      late_tail[1] <= old_tail[1];
      late_tag[0] <= alloc_tag[0];
      late_tag[1] <= alloc_tag[1];
    end
  end

  // COMPLETIONS
  logic [TAGS-1:0] completing;

  assign completing = decode(done_valid[0], done_tag[0]) | decode(done_valid[1], done_tag[1])
                      | decode(done_valid[2], done_tag[2]) | decode(done_valid[3], done_tag[3]);

  // FREE SUPPLY
  logic [INDEX_BITS-1:0] free_index [TAG_SRAMS];
  logic [TAGS-1:0]       free_pick;            // one free tag per SRAM
  logic [TAGS-1:0]       offering;

  for (genvar k = 0; k < TAG_SRAMS; k++) begin : g_offer
    logic [1:0] taken;

    assign taken[0] = alloc_valid[0] && alloc_tag[0][8:7] == 2'(k);
    assign taken[1] = alloc_valid[1] && alloc_tag[1][8:7] == 2'(k);

    rrd_ordering_offer u_offer (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_use      (in_use[k*SRAM_TAGS +: SRAM_TAGS]),
      .taken       (taken),
      .pick        (free_pick[k*SRAM_TAGS +: SRAM_TAGS]),
      .claim       (offering[k*SRAM_TAGS +: SRAM_TAGS]),
      .offer_valid (free_valid[k]),
      .offer_index (free_index[k])
    );
  end

  assign free_tag0 = free_index[0];
  assign free_tag1 = free_index[1];
  assign free_tag2 = free_index[2];
  assign free_tag3 = free_index[3];

  // LIST HEADS
  logic [TAG_SRAMS-1:0]  head_valid;
  logic [INDEX_BITS-1:0] head_index [TAG_SRAMS];
  tag_t                  head_tag [TAG_SRAMS];
  logic [TAG_SRAMS-1:0]  head_link_valid;
  tag_t                  head_link [TAG_SRAMS];
  logic [TAG_SRAMS-1:0]  head_fix;
  tag_t                  head_fix_tag [TAG_SRAMS];
  logic [TAG_SRAMS-1:0]  head_next_valid;      // cached link corrected by late links
  tag_t                  head_next [TAG_SRAMS];
  logic [TAG_SRAMS-1:0]  head_consume;
  logic [TAGS-1:0]       ready;

  assign ready = in_use & done & ~blocked;

  for (genvar k = 0; k < TAG_SRAMS; k++) begin : g_head
    rrd_ordering_head u_head (
      .clk             (clk),
      .rst_n           (rst_n),
      .ready           (ready[k*SRAM_TAGS +: SRAM_TAGS]),
      .link_bar        (link_bar[k*SRAM_TAGS +: SRAM_TAGS]),
      .link_valid      (link_valid[k*SRAM_TAGS +: SRAM_TAGS]),
      .consume         (head_consume[k]),
      .fix             (head_fix[k]),
      .fix_tag         (head_fix_tag[k]),
      .head_valid      (head_valid[k]),
      .head_index      (head_index[k]),
      .head_link_valid (head_link_valid[k]),
      .head_link       (head_link[k])
    );

    assign head_tag[k] = {2'(k), head_index[k]};
  end

  // Late links onto cached copies
  always_comb begin
    for (int k = 0; k < TAG_SRAMS; k++) begin
      head_fix[k] = 1'b0;
      head_fix_tag[k] = late_tag[1];
      for (int p = 0; p < 2; p++) begin
        if (late_valid[p] && late_tail[p] == head_tag[k]) begin
          head_fix[k] = head_valid[k];
        end
      end
      if (late_valid[0] && late_tail[0] == head_tag[k]) begin
        head_fix_tag[k] = late_tag[0];
      end
      head_next_valid[k] = head_link_valid[k] || head_fix[k];
      head_next[k] = head_fix[k] ? head_fix_tag[k] : head_link[k];
    end
  end

  // RELEASE CHAIN
  // The chain register holds a list tag (a) and the tag linked behind it (b).
  // Slot 0 releases a when it is done, slot 1 releases b when both are done,
  // and the chain then moves on to the two tags after b. This gives one ID two
  // releases a cycle with two link reads in series per cycle. When the chain
  // ends, a head is loaded into it, and slot 1 takes another head.
  logic                 chain_valid;
  tag_t                 chain_a;
  logic                 chain_b_valid;
  tag_t                 chain_b;
  logic [2:0][7:0]      chain_b_decoded;       // one-hot per three bits of chain_b
  logic [TAGS-1:0]      b_select;
  logic [1:0]           rotate;
  logic [2:0]           pair_run;              // cycles in a row with both slots on the chain
  logic                 chain_yield;

  logic                 release_a;
  logic                 release_b;
  logic                 c_valid;
  tag_t                 c_tag;
  tag_t                 c_tag_bar;
  logic                 d_valid;
  tag_t                 d_tag;
  logic                 chain_continue;

  logic [TAG_SRAMS-1:0] reload_pick;
  logic [TAG_SRAMS-1:0] slot1_pick;
  logic [TAG_SRAMS-1:0] slot1_head;
  logic                 slot1_valid;
  tag_t                 slot1_tag;
  logic                 slot1_next_valid;
  tag_t                 slot1_next;
  tag_t                 reload_tag;
  logic                 reload_next_valid;
  tag_t                 reload_next;

  logic                 next_chain_valid;
  tag_t                 next_chain_a;
  logic                 next_chain_b_valid;
  tag_t                 next_chain_b;

  function automatic logic [3:0] first_from(input logic [3:0] request, input logic [1:0] start);
    logic [1:0] position;
    first_from = '0;
    for (int i = 3; i >= 0; i--) begin
      position = start + 2'(i);
      if (request[position]) begin
        first_from = 4'b0001 << position;
      end
    end
  endfunction

  // The link read behind b starts from a registered decode of b, because the
  // binary register would need a deep buffer tree to reach 512 entries.
  always_comb begin
    c_valid = 1'b0;
    c_tag_bar = '0;
    for (int t = 0; t < TAGS; t++) begin
      b_select[t] = chain_b_decoded[2][t/64] & chain_b_decoded[1][(t/8)%8] & chain_b_decoded[0][t%8];
      if (b_select[t]) begin
        c_valid = c_valid | link_valid[t];
        c_tag_bar = c_tag_bar | link_bar[t];
      end
    end
    c_tag = ~c_tag_bar;
  end

  assign release_a = chain_valid && done[chain_a];
  // Chain yield
  // After CHAIN_LIMIT cycles in a row with both slots on the chain, slot 1 goes to a waiting
  // head for one cycle and b goes back to its head picker. The run is counted across chain
  // reloads, because a new chain of the same ID can start from a head.
  assign chain_yield = pair_run == 3'(CHAIN_LIMIT) && head_valid != '0;

  assign release_b = release_a && chain_b_valid && (done & b_select) != '0 && chain_b[8:7] != chain_a[8:7]
                     && !chain_yield;
  assign d_valid = link_valid[c_tag];
  assign d_tag = ~link_bar[c_tag];
  assign chain_continue = release_b && c_valid;

  // Head selection
  always_comb begin
    reload_pick = first_from(head_valid, rotate);
    slot1_pick = first_from(head_valid & ~reload_pick & ~(4'(chain_valid) << chain_a[8:7]), rotate);
    slot1_head = release_b ? 4'b0000 : slot1_pick;
    head_consume = slot1_head | (chain_continue ? 4'b0000 : reload_pick);
    reload_tag = '0;
    reload_next_valid = 1'b0;
    reload_next = '0;
    slot1_tag = release_b ? chain_b : '0;
    slot1_next_valid = 1'b0;
    slot1_next = '0;
    for (int k = 0; k < TAG_SRAMS; k++) begin
      if (reload_pick[k]) begin
        reload_tag = reload_tag | head_tag[k];
        reload_next_valid = reload_next_valid | head_next_valid[k];
        reload_next = reload_next | head_next[k];
      end
      if (slot1_head[k]) begin
        slot1_tag = slot1_tag | head_tag[k];
        slot1_next_valid = slot1_next_valid | head_next_valid[k];
        slot1_next = slot1_next | head_next[k];
      end
    end
  end

  assign slot1_valid = release_b || slot1_head != '0;

  assign next_chain_valid = chain_continue || reload_pick != '0;
  assign next_chain_a = chain_continue ? c_tag : reload_tag;
  assign next_chain_b_valid = chain_continue ? d_valid : reload_next_valid;
  assign next_chain_b = chain_continue ? d_tag : reload_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_a <= '0;
      chain_b_valid <= 1'b0;
      chain_b <= '0;
      chain_b_decoded <= {3{8'b0000_0001}};
      rotate <= '0;
      pair_run <= '0;
    end else begin
      chain_valid <= next_chain_valid;
      chain_a <= next_chain_a;
      chain_b_valid <= next_chain_b_valid;
      chain_b <= next_chain_b;
      for (int g = 0; g < 3; g++) begin
        chain_b_decoded[g] <= 8'b0000_0001 << next_chain_b[3*g +: 3];
      end
      if (head_consume != '0) begin
        rotate <= rotate + 2'd1;
      end
      if (!release_b) begin
        pair_run <= '0;
      end else if (pair_run != 3'(CHAIN_LIMIT)) begin
        pair_run <= pair_run + 3'd1;
      end
    end
  end

  // Late links onto released tags
  // A tag linked behind a tag released in the cycle of the allocation is unblocked here, and
  // so is one linked behind chain tag a in the cycle the chain was loaded.
  logic [1:0] chain_late;

  logic [1:0] retire_hit;

  always_comb begin
    retire_hit = '0;
    for (int p = 0; p < 2; p++) begin
      chain_late[p] = late_valid[p] && chain_valid && !chain_b_valid && late_tail[p] == chain_a;
      late_hit[p] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        if (late_valid[p] && retire_valid[r] && retire_tag[r] == late_tail[p]) begin
          late_hit[p] = 1'b1;
          retire_hit[r] = 1'b1;
        end
      end
    end
  end

  // RELEASE AND UNBLOCK VECTORS
  // The first chain tag that is not released leaves the chain and goes back to its head
  // picker. A late link behind a lone a shares the drop decoder. The drop wins, because a
  // dropped a still holds its successor back.
  logic            drop_valid;
  tag_t            drop_tag;
  logic            first_valid;
  tag_t            first_tag;
  logic [TAGS-1:0] releasing;
  logic [TAGS-1:0] unblocking;
  logic [TAGS-1:0] entering;

  assign drop_valid = release_a ? chain_b_valid && !release_b : chain_valid;
  assign drop_tag = release_a ? chain_b : chain_a;
  assign first_valid = drop_valid || chain_late != '0;
  assign first_tag = drop_valid ? drop_tag : chain_late[0] ? late_tag[0] : late_tag[1];

  // A head picked for the chain is blocked, so that it is not picked again. It stays blocked
  // in its head register when the chain goes on instead, which is harmless there.
  always_comb begin
    releasing = decode(release_a, chain_a) | decode(slot1_valid, slot1_tag);
    unblocking = decode(first_valid, first_tag) | decode(slot1_head != '0 && slot1_next_valid, slot1_next)
                 | decode(late_hit[0], late_tag[0]) | decode(late_hit[1], late_tag[1]);
    entering = decode(reload_pick != '0, reload_tag);
  end

  // TAG STATE UPDATE
  // The flops have only a QN output. Links are stored true, so that a write needs no inverter
  // per bit, and every read selects from link_bar, the QN side, and inverts its 9-bit result.
  // The tail table keeps its inverted form, which synthesizes without an inverter per bit.
  assign link_bar = ~link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      tail_valid_inverted <= '1;
    end else begin
      in_use <= (in_use & ~releasing) | offering;
      tail_valid_inverted <= ~((tail_valid & ~tail_clear) | tail_first | tail_second);
    end
  end

  // Without reset
  // Done, blocked and link valid are cleared while the tag is the free pick of its SRAM, which
  // every tag is in the cycle it is offered, so they are known before the tag is allocated.
  // A free tag takes no completion, link or unblock.
  always_ff @(posedge clk) begin
    done_inverted <= ~((done & ~free_pick) | completing);
    blocked <= (blocked & ~unblocking & ~free_pick) | allocating_behind | entering;
    link_valid_inverted <= ~((link_valid & ~free_pick) | link_first | link_second);
  end

  assign done = ~done_inverted;
  assign link_valid = ~link_valid_inverted;
  assign tail_valid = ~tail_valid_inverted;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (link_first[t] || link_second[t]) begin
        link[t] <= link_second[t] ? alloc_tag[1] : alloc_tag[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < IDS; i++) begin
      if (tail_first[i] || tail_second[i]) begin
        tail_inverted[i] <= tail_second[i] ? ~alloc_tag[1] : ~alloc_tag[0];
      end
    end
  end

  // RECORD SRAMS
  logic [TAG_SRAMS-1:0] read_enable;
  logic [INDEX_BITS-1:0] read_address [TAG_SRAMS];
  logic [63:0]          read_data [TAG_SRAMS];
  logic [TAG_SRAMS-1:0] write_enable;
  logic [INDEX_BITS-1:0] write_address [TAG_SRAMS];
  logic [63:0]          write_data [TAG_SRAMS];

  for (genvar k = 0; k < TAG_SRAMS; k++) begin : g_sram
    logic read_first;
    logic read_second;
    logic write_first;
    logic write_second;

    assign read_first = release_a && chain_a[8:7] == 2'(k);
    assign read_second = slot1_valid && slot1_tag[8:7] == 2'(k);
    assign read_enable[k] = read_first || read_second;
    assign read_address[k] = read_first ? chain_a[6:0] : slot1_tag[6:0];

    assign write_first = alloc_valid[0] && alloc_tag[0][8:7] == 2'(k);
    assign write_second = alloc_valid[1] && alloc_tag[1][8:7] == 2'(k);
    assign write_enable[k] = write_first || write_second;
    assign write_address[k] = write_first ? alloc_tag[0][6:0] : alloc_tag[1][6:0];
    assign write_data[k] = 64'(write_first ? alloc_record[0] : alloc_record[1]);

    rrd_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable[k]),
      .read_address  (read_address[k]),
      .read_data     (read_data[k]),
      .write_enable  (write_enable[k]),
      .write_address (write_address[k]),
      .write_data    (write_data[k])
    );
  end

  // RECORD READ
  // Whether a released tag has a successor is known at the release (b behind a, c behind b,
  // or the head's link copy) and travels with the tag. A link written behind it in the
  // release cycle shows as a late link one cycle later (retire_hit), so together they equal
  // the tag's link valid bit when the tail is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= '0;
      retire_linked <= '0;
      retire_tag[0] <= '0;
      retire_tag[1] <= '0;
    end else begin
      retire_valid <= {slot1_valid, release_a};
      retire_linked <= {release_b ? c_valid : slot1_next_valid, chain_b_valid || chain_late != '0};
      retire_tag[0] <= chain_a;
      retire_tag[1] <= slot1_tag;
    end
  end

  logic [RECORD_BITS-1:0] record [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      record[r] = read_data[retire_tag[r][8:7]][RECORD_BITS-1:0];
    end
    tail_clear = decode_id(retire_valid[0] && !retire_linked[0] && !retire_hit[0], record[0][ID_BITS-1:0])
                 | decode_id(retire_valid[1] && !retire_linked[1] && !retire_hit[1], record[1][ID_BITS-1:0]);
  end

  // RELEASE OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel0_valid <= 1'b0;
      rel1_valid <= 1'b0;
    end else begin
      rel0_valid <= retire_valid[0];
      rel1_valid <= retire_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid[0]) begin
      rel0_tag <= retire_tag[0];
      {rel0_wbuf, rel0_write, rel0_id} <= record[0];
    end
    if (retire_valid[1]) begin
      rel1_tag <= retire_tag[1];
      {rel1_wbuf, rel1_write, rel1_id} <= record[1];
    end
  end

  // CHECKS
  // rst_n can be high for some cycles before the first reset, while every register is
  // still unknown, so the checks wait until a reset has been seen. A random start state can
  // shift a few low cycles through the reset pipeline, so a reset counts after eight.
`ifndef SYNTHESIS
  bit [3:0] reset_cycles = 4'd0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd15) reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd8) reset_seen <= 1'b1;
  end

  property distinct_slots;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      release_a && slot1_valid |-> chain_a[8:7] != slot1_tag[8:7];
  endproperty

  property alloc_offered;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      alloc0_valid |-> in_use[alloc0_tag] && !done[alloc0_tag];
  endproperty

  assert property (distinct_slots);
  assert property (alloc_offered);

  property alloc_offered_second;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      alloc1_valid |-> in_use[alloc1_tag] && !done[alloc1_tag];
  endproperty

  assert property (alloc_offered_second);

  property alloc_sram_apart;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      alloc0_valid && alloc1_valid |-> alloc0_tag[8:7] != alloc1_tag[8:7];
  endproperty

  assert property (alloc_sram_apart);

  property chain_allocated;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      chain_valid |-> in_use[chain_a] && blocked[chain_a];
  endproperty

  assert property (chain_allocated);

  // Only a valid b is checked, because an invalid b may come from a link or head word that was
  // never written.
  property chain_b_decode;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      chain_b_valid |-> b_select == TAGS'(1) << chain_b;
  endproperty

  assert property (chain_b_decode);

  property retire_successor;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      retire_valid[0] |-> (retire_linked[0] || retire_hit[0]) == link_valid[retire_tag[0]];
  endproperty

  assert property (retire_successor);

  property retire_successor_second;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      retire_valid[1] |-> (retire_linked[1] || retire_hit[1]) == link_valid[retire_tag[1]];
  endproperty

  assert property (retire_successor_second);

  // The link and tail writes select their data by the second port's enable alone.
  property link_ports_apart;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (link_first & link_second) == '0;
  endproperty

  assert property (link_ports_apart);

  property tail_ports_apart;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (tail_first & tail_second) == '0;
  endproperty

  assert property (tail_ports_apart);
`endif

endmodule
