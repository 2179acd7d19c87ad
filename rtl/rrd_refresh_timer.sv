// Refresh interval timer of one pseudo-channel, started a quarter interval after the one before it.
module rrd_refresh_timer
  import rrd_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     restart,
  input  logic [INTERVAL_BITS-1:0] interval,
  output logic                     due
);

  logic [INTERVAL_BITS+1:0] scaled;
  logic [INTERVAL_BITS-1:0] first_delay;
  logic [INTERVAL_BITS-1:0] start;
  logic [INTERVAL_BITS-1:0] count;     // zero when stopped

  // FIRST DELAY
  // floor((INDEX + 1) * interval / 4). Below four cycles the quarter rounds to zero
  // and is taken as one, so a non-zero interval always starts the timer.
  assign scaled = (INTERVAL_BITS+2)'(INDEX + 1) * {2'b00, interval};
  assign first_delay = scaled[INTERVAL_BITS+1:2];

  always_comb begin
    start = first_delay;
    if (first_delay == '0 && interval != '0) begin
      start = INTERVAL_BITS'(1);
    end
  end

  // COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      due <= 1'b0;
    end else if (restart) begin
      count <= start;
      due <= 1'b0;
    end else if (count == INTERVAL_BITS'(1)) begin
      count <= interval;
      due <= 1'b1;
    end else begin
      due <= 1'b0;
      if (count != '0) begin
        count <= count - INTERVAL_BITS'(1);
      end
    end
  end

endmodule
