# The constraints leave out the port drivers for a timing view, whose arcs would else carry
# the driver's delay.
set ::env(TIMING_VIEW) 1
source $::env(FLOW_DIR)/load.tcl

# The top reads this partition as a block: every layer up to M6 is closed over it, and its
# slow-corner timing comes from the placed database with ideal clocks.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results/$level.lef
write_timing_model -library_name ${level}_slow $results/${level}_slow.lib
