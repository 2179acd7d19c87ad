// Checks the kit's scan flop and clock gate models as the netlist checks run them.
`timescale 1ns/10ps
module netlist_cell_check;

  logic clk, d, se, si, ena;
  wire  qn, gclk;
  int   errors;

  SDFHx1_ASAP7_75t_R u_flop (.QN(qn), .D(d), .SE(se), .SI(si), .CLK(clk));
  ICGx1_ASAP7_75t_R  u_gate (.GCLK(gclk), .ENA(ena), .SE(se), .CLK(clk));

  task automatic edge_and_expect(input logic expected_qn, input logic expected_gclk, input string step);
    #4 clk = 1'b1;
    #1 if (qn !== expected_qn || gclk !== expected_gclk) begin
      errors++;
      $display("cell check: %s gives QN %b and GCLK %b, expected %b and %b", step, qn, gclk, expected_qn, expected_gclk);
    end
    #4 clk = 1'b0;
    #1;
  endtask

  initial begin
    errors = 0;
    clk = 1'b0;
    d   = 1'b0;
    si  = 1'b1;
    se  = 1'b0;
    ena = 1'bx;
    #5;
    if (qn !== 1'bx)
      errors++;

    // FUNCTIONAL CAPTURE
    ena = 1'b1;
    #5 edge_and_expect(1'b1, 1'b1, "D 0, SE 0, gate enabled");
    d = 1'b1;
    edge_and_expect(1'b0, 1'b1, "D 1, SE 0, gate enabled");
    ena = 1'b0;
    d   = 1'b0;
    edge_and_expect(1'b1, 1'b0, "D 0, SE 0, gate disabled");

    // SHIFT
    // The gate must open on SE with its enable unknown, as it is before the first reset.
    se  = 1'b1;
    ena = 1'bx;
    d   = 1'bx;
    si  = 1'b0;
    edge_and_expect(1'b1, 1'b1, "SI 0, SE 1, D and enable unknown");
    si = 1'b1;
    edge_and_expect(1'b0, 1'b1, "SI 1, SE 1, D and enable unknown");

    if (errors == 0)
      $display("cell check: pass");
    else
      $error("cell check: %0d errors", errors);
    $finish;
  end

endmodule
