// Reset synchronizer of one clock domain, with the other domain's reset brought in.
module rrd_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              raw_rst_n,       // reset pin of this domain
  input  logic              remote_rst_n,    // synchronized reset of the other domain
  output logic              domain_rst_n,    // synchronizer output, sent to the other domain
  output logic              remote_sync_rst_n,
  output logic [COPIES-1:0] local_rst_n,     // own reset after the pipeline
  output logic              crossing_rst_n   // own or other reset, for crossing ends
);

  logic pipe_rst_n;

  // SYNCHRONIZERS
  // The kit's scan flops have no asynchronous reset, so assertion is synchronized too.
  rrd_sync u_own (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (raw_rst_n),
    .q     (domain_rst_n)
  );

  rrd_sync u_remote (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (remote_rst_n),
    .q     (remote_sync_rst_n)
  );

  // PIPELINE
  // The own reset reaches this domain's logic two cycles after it leaves for the
  // other domain. Only where the other clock is the faster (csr_rst_n) is the far end
  // of every crossing then held first. The last stage has one copy per destination.
  always_ff @(posedge clk) begin
    pipe_rst_n <= domain_rst_n;
    local_rst_n <= {COPIES{pipe_rst_n}};
    crossing_rst_n <= pipe_rst_n & remote_sync_rst_n;
  end

endmodule
