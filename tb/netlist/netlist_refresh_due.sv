// Pulses refresh_due once every INTERVAL cycles, as the top's refresh timer does for one lane.
module netlist_refresh_due #(
  parameter int INTERVAL = 207
) (
  input  logic clk,
  input  logic rst_n,
  output logic refresh_due
);

  int count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 0;
      refresh_due <= 1'b0;
    end else begin
      count       <= count == INTERVAL - 1 ? 0 : count + 1;
      refresh_due <= count == INTERVAL - 1;
    end
  end

endmodule
