// Implementation choices of the speed grade, at their released settings.
package rrd_grade_pkg;

  // The ordering partition's 128-entry picks in the log-depth form
  localparam bit PREFIX_PICK = 1'b0;

endpackage
