// Lowest-set-bit picker used by the refresh, drain, release and free-tag picks.
module rrd_lsb_pick #(
  parameter int WIDTH = 16,
  parameter bit PREFIX = 1'b0             // log-depth form
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  if (PREFIX) begin : g_prefix
    rrd_lsb_pick_prefix #(.WIDTH(WIDTH)) u_pick (
      .request (request),
      .grant   (grant)
    );
  end else begin : g_cascade
    // The cascade form gives synthesis a plain prefix OR to restructure for depth.
    rrd_lsb_pick_cascade #(.WIDTH(WIDTH)) u_pick (
      .request (request),
      .grant   (grant)
    );
  end

endmodule
