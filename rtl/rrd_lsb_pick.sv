// Lowest-set-bit picker used by the refresh, drain, release and free-tag picks.
module rrd_lsb_pick #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // The cascade form gives synthesis a plain prefix OR to restructure for depth.
  rrd_lsb_pick_cascade #(.WIDTH(WIDTH)) u_pick (
    .request (request),
    .grant   (grant)
  );

endmodule
