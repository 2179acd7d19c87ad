module rrd_tb_release_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cmd_valid,
  input  logic [3:0]  cmd_refresh,
  input  logic [35:0] cmd_tag,
  input  logic [3:0]  cpl_valid,
  input  logic [35:0] cpl_tag,
  input  logic        rel0_valid,
  input  logic [8:0]  rel0_tag,
  input  logic        rel1_valid,
  input  logic [8:0]  rel1_tag,
  input  logic        window_open,        // count releases into the throughput figure
  output int          errors,
  output int          window_releases,
  output int          unknown_completions
);

  typedef enum logic [1:0] {IDLE, ISSUED, COMPLETED} tag_state_t;

  tag_state_t state [512];
  logic [1:0] lane_of [512];
  longint     cycle;
  logic       armed = 1'b0;         // no output is judged before the first reset

  initial begin
    errors = 0;
    window_releases = 0;
    unknown_completions = 0;
    cycle = 0;
    clear();
  end

  function automatic void clear();
    for (int i = 0; i < 512; i++) state[i] = IDLE;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t release monitor cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic void release_tag(input int port, input logic [8:0] tag);
    case (state[tag])
      IDLE:   fail($sformatf("release %0d of tag %0d, which was never issued", port, tag));
      ISSUED: fail($sformatf("release %0d of tag %0d before its completion on lane %0d", port, tag, lane_of[tag]));
      default: ;
    endcase
    state[tag] = IDLE;
    if (window_open) window_releases++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) armed = 1'b1;
    if (rst_n !== 1'b1 || !armed) begin
      clear();
    end else begin

      // RELEASES
      if (rel0_valid === 1'b1 && rel1_valid === 1'b1 && rel0_tag === rel1_tag)
        fail($sformatf("tag %0d released on both ports in one cycle", rel0_tag));
      if (rel0_valid === 1'b1 && !$isunknown(rel0_tag)) release_tag(0, rel0_tag);
      if (rel1_valid === 1'b1 && !$isunknown(rel1_tag)) release_tag(1, rel1_tag);

      // COMMANDS
      for (int lane = 0; lane < 4; lane++)
        if (cmd_valid[lane] === 1'b1 && cmd_refresh[lane] === 1'b0 && !$isunknown(cmd_tag[9*lane +: 9])) begin
          if (state[cmd_tag[9*lane +: 9]] != IDLE)
            fail($sformatf("lane %0d issues tag %0d, which has not been released", lane, cmd_tag[9*lane +: 9]));
          state[cmd_tag[9*lane +: 9]] = ISSUED;
          lane_of[cmd_tag[9*lane +: 9]] = 2'(lane);
        end

      // COMPLETIONS
      // Only a tag issued on the same lane completes; anything else is an injected unknown tag.
      for (int lane = 0; lane < 4; lane++)
        if (cpl_valid[lane] === 1'b1) begin
          if (state[cpl_tag[9*lane +: 9]] == ISSUED && lane_of[cpl_tag[9*lane +: 9]] == 2'(lane))
            state[cpl_tag[9*lane +: 9]] = COMPLETED;
          else
            unknown_completions++;
        end
    end
  end

endmodule
