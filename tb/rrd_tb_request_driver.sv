module rrd_tb_request_driver (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data
);

  logic [63:0] queue[$];

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  // Valid and data stay put until the port takes the word.
  always @(posedge clk) begin
    if (valid === 1'b1 && ready === 1'b1)
      void'(queue.pop_front());
    if (queue.size() > 0) begin
      valid <= 1'b1;
      data  <= queue[0];
    end else begin
      valid <= 1'b0;
    end
  end

  function automatic int depth();
    return queue.size();
  endfunction

  function automatic void push(input logic [63:0] word);
    queue.push_back(word);
  endfunction

endmodule
