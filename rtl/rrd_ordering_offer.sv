// Free-tag supply of one tag SRAM, paced by the front end's credits.
module rrd_ordering_offer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] allocated,
  input  logic [1:0]   taken,        // allocations into this SRAM this cycle
  output logic         offer_valid,
  output logic [6:0]   offer_index
);

  localparam int CREDITS = 4;

  logic [127:0] offered;
  logic [2:0]   credits;
  logic [127:0] request;
  logic [127:0] grant;
  logic [6:0]   grant_index;
  logic         offer;

  // LOWEST FREE TAG
  assign request = ~allocated & ~offered;

  rrd_lsb_pick #(.WIDTH(128)) u_pick (
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < 128; i++) begin
      grant_index = grant_index | (grant[i] ? 7'(i) : 7'd0);
    end
  end

  assign offer = (credits != 3'd0) && (request != '0);

  // OFFER STATE
  // An offered bit stays set until the tag shows up as allocated, so a tag is
  // never offered twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= '0;
      credits <= 3'(CREDITS);
      offer_valid <= 1'b0;
      offer_index <= '0;
    end else begin
      offered <= (offered & ~allocated) | (offer ? grant : '0);
      credits <= credits - 3'(offer) + 3'(taken[0]) + 3'(taken[1]);
      offer_valid <= offer;
      offer_index <= grant_index;
    end
  end

endmodule
