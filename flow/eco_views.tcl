# The ECO'd tile's views, written as abstract.tcl writes the frozen partitions' ones: one
# corner a session, from the SDC without port drivers. At the top, the partitions' views come
# from FLOW_ROOT, which holds the ECO'd redirector.
set ::env(TIMING_VIEW) 1
source $::env(FLOW_DIR)/load.tcl

read_spef $::env(ECO_SPEF)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
