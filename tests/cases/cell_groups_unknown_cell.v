module rrd_ordering(clk, a, y);
  input clk;
  input a;
  output y;
  DFFHQNx1_ASAP7_75t_R \in_use[0]$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
    .D(n0)
  );
  NOT_A_CELL u_unknown (
    .A(a),
    .Y(n0)
  );
  INVx1_ASAP7_75t_R u_out (
    .A(n1),
    .Y(y)
  );
endmodule
