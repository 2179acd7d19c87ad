// Holds the next releasable list head of one tag SRAM and the tag linked behind it.
module rrd_ordering_head (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [127:0]      ready,           // in use, done, not blocked
  input  logic [127:0][8:0] link_bar,
  input  logic [127:0]      link_valid,
  input  logic              consume,
  input  logic              fix,             // a tag was linked behind the head last cycle
  input  logic [8:0]        fix_tag,
  output logic              head_valid,
  output logic [6:0]        head_index,
  output logic              head_link_valid,
  output logic [8:0]        head_link
);

  logic [127:0] window;
  logic [127:0] request;
  logic [127:0] grant;
  logic [6:0]   grant_index;
  logic         grant_link_valid;
  logic [8:0]   grant_link;
  logic [8:0]   grant_link_bar;
  logic         load;

  // PICK
  // Picks go upward from the last head and start again from tag 0 one cycle after the top is
  // passed, so a high tag never waits behind low tags that the free supply hands out again.
  // The held head lies outside its own window.
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      window[i] = !head_valid || 7'(i) > head_index;
    end
  end

  assign request = ready & window;

  rrd_lsb_pick #(.WIDTH(128), .PREFIX(rrd_grade_pkg::PREFIX_PICK)) u_pick (
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    grant_index = '0;
    grant_link_valid = 1'b0;
    grant_link_bar = '0;
    for (int i = 0; i < 128; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | 7'(i);
        grant_link_valid = grant_link_valid | link_valid[i];
        grant_link_bar = grant_link_bar | link_bar[i];
      end
    end
    grant_link = ~grant_link_bar;
  end

  // HEAD REGISTER
  // The link is copied at the pick, so a link written in that cycle arrives
  // one cycle later through fix.
  assign load = !head_valid || consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_index <= '0;
      head_link_valid <= 1'b0;
      head_link <= '0;
    end else if (load) begin
      head_valid <= request != '0;
      head_index <= grant_index;
      head_link_valid <= grant_link_valid;
      head_link <= grant_link;
    end else if (fix) begin
      head_link_valid <= 1'b1;
      head_link <= fix_tag;
    end
  end

endmodule
