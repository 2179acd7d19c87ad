// Free-tag supply of one tag SRAM, paced by the front end's credits.
module rrd_ordering_offer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_use,       // offered or allocated
  input  logic [1:0]   taken,        // allocations into this SRAM this cycle
  output logic [127:0] pick,         // lowest free tag, one-hot
  output logic [127:0] claim,        // tag offered this cycle
  output logic         offer_valid,
  output logic [6:0]   offer_index
);

  localparam int CREDITS = 4;

  logic [2:0] credits;
  logic [6:0] pick_index;
  logic       offer;

  // LOWEST FREE TAG
  rrd_lsb_pick #(.WIDTH(128), .PREFIX(rrd_grade_pkg::PREFIX_PICK)) u_pick (
    .request (~in_use),
    .grant   (pick)
  );

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < 128; i++) begin
      pick_index = pick_index | (pick[i] ? 7'(i) : 7'd0);
    end
  end

  assign offer = credits != 3'd0 && ~in_use != '0;
  assign claim = offer ? pick : '0;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
      offer_valid <= 1'b0;
      offer_index <= '0;
    end else begin
      credits <= credits - 3'(offer) + 3'(taken[0]) + 3'(taken[1]);
      offer_valid <= offer;
      offer_index <= pick_index;
    end
  end

endmodule
