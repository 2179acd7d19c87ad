// Lowest-set-bit picker, log-depth prefix form.
module rrd_lsb_pick_prefix #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  localparam int LEVELS = $clog2(WIDTH);

  // span[l][i] is high when any request from the start of bit i's block of 2**l bits to i is set
  logic [LEVELS:0][WIDTH-1:0] span;

  assign span[0] = request;

  // Each level joins every second block of 2**l bits to the last bit of the block below it,
  // so a level takes WIDTH/2 gates and the prefix is complete after log2(WIDTH) levels.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_join
        assign span[l+1][i] = span[l][i] | span[l][((i >> l) << l) - 1];
      end else begin : g_pass
        assign span[l+1][i] = span[l][i];
      end
    end
  end

  assign grant[0] = request[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_grant
    assign grant[i] = request[i] & ~span[LEVELS][i-1];
  end

endmodule
