// Lowest-set-bit picker, two's-complement isolate form.
module rrd_lsb_pick_isolate #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  assign grant = request & (~request + 1'b1);

endmodule
