// Clock gate wrapper around the library's integrated clock gate cell.
module rrd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // The local synchronous reset opens the gate, so registers behind it still reset.
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
