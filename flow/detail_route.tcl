source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
# The global routes are made again from the saved database, since guides are not stored in it.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment_default
global_route -congestion_iterations 50
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $results/6_detail_route.odb
write_def $results/6_detail_route.def

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach name $corners {
  puts "Corner $name"
  report_checks -path_delay max -scenes $name -format summary -digits 1
  report_checks -path_delay min -scenes $name -format summary -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/6_timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
