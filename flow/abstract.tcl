# The partition constraints leave out the port drivers under TIMING_VIEW, because a driver's
# delay would otherwise be counted into every arc of the view.
set ::env(TIMING_VIEW) 1
source $::env(FLOW_DIR)/load.tcl

# The top reads this partition as a block: every layer up to M6 is closed over it, and its
# timing comes from the placed database with ideal clocks, at the corner that load.tcl read.
estimate_parasitics -placement
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
