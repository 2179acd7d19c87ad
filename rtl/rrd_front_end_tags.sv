// Free-tag buffers of the four tag SRAMs, the per-ID last-SRAM table and the tag picks.
module rrd_front_end_tags
  import rrd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // free supply from the ordering partition
  input  logic [TAG_SRAMS-1:0]          free_valid,
  input  logic [TAG_SRAMS-1:0][6:0]     free_tag,

  // the two oldest requests
  input  logic [ID_BITS-1:0]            id0,
  input  logic [ID_BITS-1:0]            id1,
  output logic                          tag_ok0,
  output logic                          tag_ok1,
  output logic [TAG_BITS-1:0]           tag0,
  output logic [TAG_BITS-1:0]           tag1,
  input  logic                          go0,
  input  logic                          go1
);

  localparam int DEPTH = 4;

  logic [TAG_SRAMS-1:0][DEPTH-1:0]      valid;      // thermometer, entry 0 is the head
  logic [TAG_SRAMS-1:0][DEPTH-1:0][6:0] entry;
  logic [IDS-1:0][1:0]                  last_sram;
  logic [TAG_SRAMS-1:0]                 available;
  logic [TAG_SRAMS-1:0]                 exclude0;
  logic [TAG_SRAMS-1:0]                 exclude1;
  logic [TAG_SRAMS-1:0]                 candidate0;
  logic [TAG_SRAMS-1:0]                 candidate1;
  logic [TAG_SRAMS-1:0]                 above;      // SRAMs after the last one taken
  logic [TAG_SRAMS-1:0]                 pick0;
  logic [TAG_SRAMS-1:0]                 pick1;
  logic [1:0]                           index0;
  logic [1:0]                           index1;
  logic [TAG_SRAMS-1:0]                 pop;

  // EXCLUSIONS
  // A tag never comes from the SRAM of its ID's last tag, and two tags of one cycle
  // never share an SRAM. The table starts at SRAM 0 for every ID, which only
  // narrows the first pick of an ID that has no tag yet.
  assign available = {valid[3][0], valid[2][0], valid[1][0], valid[0][0]};

  always_comb begin
    exclude0 = '0;
    exclude1 = '0;
    exclude0[last_sram[id0]] = 1'b1;
    if (id1 != id0) begin
      exclude1[last_sram[id1]] = 1'b1;
    end
  end

  assign candidate0 = available & ~exclude0;
  assign candidate1 = available & ~exclude1 & ~pick0;
  assign tag_ok0 = |candidate0;
  assign tag_ok1 = |candidate1;

  // PICKS
  rrd_front_end_tag_pick u_pick0 (
    .request (candidate0),
    .above   (above),
    .grant   (pick0)
  );

  rrd_front_end_tag_pick u_pick1 (
    .request (candidate1),
    .above   (above),
    .grant   (pick1)
  );

  always_comb begin
    index0 = '0;
    index1 = '0;
    for (int k = 0; k < TAG_SRAMS; k++) begin
      if (pick0[k]) begin
        index0 = 2'(k);
      end
      if (pick1[k]) begin
        index1 = 2'(k);
      end
    end
  end

  assign tag0 = {index0, entry[index0][0]};
  assign tag1 = {index1, entry[index1][0]};
  assign pop = (go0 ? pick0 : '0) | (go1 ? pick1 : '0);

  // ROTATING START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (go1) begin
      for (int k = 0; k < TAG_SRAMS; k++) begin
        above[k] <= |(pick1 & TAG_SRAMS'((1 << k) - 1));
      end
    end else if (go0) begin
      for (int k = 0; k < TAG_SRAMS; k++) begin
        above[k] <= |(pick0 & TAG_SRAMS'((1 << k) - 1));
      end
    end
  end

  // LAST-SRAM TABLE
  // The younger request writes last, so it wins when both carry one ID.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sram <= '0;
    end else begin
      if (go0) begin
        last_sram[id0] <= index0;
      end
      if (go1) begin
        last_sram[id1] <= index1;
      end
    end
  end

  // FREE-TAG BUFFERS
  // The ordering partition offers a tag only against a credit, so a push always finds room.
  for (genvar k = 0; k < TAG_SRAMS; k++) begin : g_buffer
    logic [DEPTH-1:0]      shifted_valid;
    logic [DEPTH-1:0][6:0] shifted;
    logic [DEPTH-1:0]      first_empty;

    always_comb begin
      shifted_valid = valid[k];
      shifted = entry[k];
      if (pop[k]) begin
        shifted_valid = {1'b0, valid[k][DEPTH-1:1]};
        shifted = {7'd0, entry[k][DEPTH-1:1]};
      end
    end

    assign first_empty = ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};

    always_ff @(posedge clk) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (first_empty[j]) begin
          entry[k][j] <= free_tag[k];
        end else begin
          entry[k][j] <= shifted[j];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[k] <= '0;
      end else if (free_valid[k]) begin
        valid[k] <= {shifted_valid[DEPTH-2:0], 1'b1};
      end else begin
        valid[k] <= shifted_valid;
      end
    end

    // Buffer check
    // rst_n can be high for some cycles before the first reset, while every register is
    // still unknown, so the check waits until a reset has been seen. A random start state can
    // shift a few low cycles through the reset pipeline, so a reset counts after eight.
`ifndef SYNTHESIS
    bit [3:0] reset_cycles = 4'd0;
    bit reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst_n) reset_cycles <= 4'd0;
      else if (reset_cycles != 4'd15) reset_cycles <= reset_cycles + 4'd1;
      if (reset_cycles == 4'd8) reset_seen <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(free_valid[k] && shifted_valid[DEPTH-1]));
      end
    end
`endif
  end

endmodule
