// Offers a fixed number of request words on one port, one every INTERVAL cycles, each held until ready.
module netlist_request_source #(
  parameter int        INTERVAL = 20,
  parameter int        COUNT    = 16,
  parameter logic[7:0] ID       = 8'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  output logic        valid,
  output logic [63:0] data,
  output logic        done
);

  int sent;
  int pause;

  function automatic logic [63:0] word(input int number);
    logic [15:0] row;
    row = 16'(number * 37);
    return {ID + 8'(number % 3), 9'(number * 7), 1'(number % 2), 14'd0, row, 2'(number), 4'(number / 4),
            5'(number * 3), 5'd0};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data  <= '0;
      sent  <= 0;
      pause <= INTERVAL;
    end else if (valid && ready === 1'b1) begin
      valid <= 1'b0;
      sent  <= sent + 1;
      pause <= INTERVAL;
    end else if (!valid && sent < COUNT) begin
      if (pause == 0) begin
        valid <= 1'b1;
        data  <= word(sent);
      end else begin
        pause <= pause - 1;
      end
    end
  end

  assign done = sent == COUNT;

endmodule
