// Answers the commands of one lane: each REFpb with cpl_refresh and each other command with its tag on cpl.
module netlist_lane_answer #(
  parameter int DELAY = 12
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cmd_valid,
  input  logic       cmd_refresh,
  input  logic [8:0] cmd_tag,
  output logic       cpl_valid,
  output logic [8:0] cpl_tag,
  output logic       cpl_refresh
);

  int          cycle;
  int          refresh_countdown;
  int          due [$];
  logic [8:0]  tags [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle             <= 0;
      refresh_countdown <= 0;
      cpl_valid         <= 1'b0;
      cpl_tag           <= '0;
      cpl_refresh       <= 1'b0;
      due.delete();
      tags.delete();
    end else begin
      cycle       <= cycle + 1;
      cpl_refresh <= refresh_countdown == 1;
      if (cmd_valid === 1'b1 && cmd_refresh === 1'b1)
        refresh_countdown <= DELAY;
      else if (refresh_countdown > 0)
        refresh_countdown <= refresh_countdown - 1;
      if (cmd_valid === 1'b1 && cmd_refresh === 1'b0) begin
        due.push_back(cycle + DELAY);
        tags.push_back(cmd_tag);
      end
      if (due.size() > 0 && due[0] <= cycle) begin
        cpl_valid <= 1'b1;
        cpl_tag   <= tags[0];
        void'(due.pop_front());
        void'(tags.pop_front());
      end else begin
        cpl_valid <= 1'b0;
        cpl_tag   <= '0;
      end
    end
  end

endmodule
