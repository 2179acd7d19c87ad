// Model of the library clock gate cell for the project's own simulations; the sign-off bench takes its own from Liberty.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg open;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
