// Lowest-set-bit picker, log-depth prefix form.
module rrd_lsb_pick_prefix #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  localparam int LEVELS = $clog2(WIDTH) - 1;

  // span[l][i] is high when any request in bits i - 2**l + 1 to i is set
  logic [LEVELS:0][WIDTH-1:0] span;

  assign span[0] = request;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_join
        assign span[l+1][i] = span[l][i] | span[l][i - (1 << l)];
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
