# The partition constraints leave out the port drivers under TIMING_VIEW, because a driver's
# delay would otherwise be counted into every arc of the view.
set ::env(TIMING_VIEW) 1
source $::env(FLOW_DIR)/load.tcl

# The top reads this partition as a block: every layer up to M6 is closed over it. Its timing
# comes from the final database with the propagated tree and extracted parasitics, at the
# corner that load.tcl read.
read_spef $results/6_final.spef
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
