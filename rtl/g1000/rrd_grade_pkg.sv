// Implementation choices of the 1 GHz grade.
package rrd_grade_pkg;

  // The ordering partition's 128-entry picks in the log-depth form
  localparam bit PREFIX_PICK = 1'b1;

endpackage
