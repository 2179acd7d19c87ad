// Lowest-set-bit picker, gate cascade form.
module rrd_lsb_pick_cascade #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // lower[i] is high when any request below bit i is set
  logic [WIDTH-1:0] lower;

  assign lower[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_lower
    assign lower[i] = lower[i-1] | request[i-1];
  end

  assign grant = request & ~lower;

endmodule
