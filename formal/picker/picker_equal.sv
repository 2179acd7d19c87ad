// Proof harness: every picker form gives the same one-hot grant.
module picker_equal #(
  parameter int WIDTH = 48
) (
  input logic [WIDTH-1:0] request
);

  logic [WIDTH-1:0] grant_isolate;
  logic [WIDTH-1:0] grant_cascade;
  logic [WIDTH-1:0] grant_prefix;

  rrd_lsb_pick_isolate #(.WIDTH(WIDTH)) u_isolate (
    .request (request),
    .grant   (grant_isolate)
  );

  rrd_lsb_pick_cascade #(.WIDTH(WIDTH)) u_cascade (
    .request (request),
    .grant   (grant_cascade)
  );

  rrd_lsb_pick_prefix #(.WIDTH(WIDTH)) u_prefix (
    .request (request),
    .grant   (grant_prefix)
  );

  always_comb begin
    assert (grant_isolate == grant_cascade);
    assert (grant_prefix == grant_cascade);
    assert ((grant_cascade & (grant_cascade - 1'b1)) == '0);
    assert ((grant_cascade == '0) == (request == '0));
    assert ((grant_cascade & ~request) == '0);
  end

endmodule
