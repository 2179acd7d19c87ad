// Lowest-set-bit pick over the four tag SRAMs, starting after the SRAM taken last.
module rrd_front_end_tag_pick
  import rrd_pkg::*;
(
  input  logic [TAG_SRAMS-1:0] request,
  input  logic [TAG_SRAMS-1:0] above,
  output logic [TAG_SRAMS-1:0] grant
);

  logic [TAG_SRAMS-1:0] upper_grant;
  logic [TAG_SRAMS-1:0] whole_grant;

  rrd_lsb_pick #(.WIDTH(TAG_SRAMS)) u_upper (
    .request (request & above),
    .grant   (upper_grant)
  );

  rrd_lsb_pick #(.WIDTH(TAG_SRAMS)) u_whole (
    .request (request),
    .grant   (whole_grant)
  );

  assign grant = (|upper_grant) ? upper_grant : whole_grant;

endmodule
