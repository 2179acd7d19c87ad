# The ECO'd partition's views, written as abstract.tcl writes the frozen ones: one corner a
# session, from the SDC without port drivers.
set ::env(TIMING_VIEW) 1
source $::env(FLOW_DIR)/load.tcl

read_spef $results/7_eco.spef
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
