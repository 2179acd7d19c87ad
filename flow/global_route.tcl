source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# ROUTING RESOURCES
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment_default

# GLOBAL ROUTE
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/5_congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# SLVT SHARE
if {[info exists vt_share]} {
  source $::env(FLOW_DIR)/vt_share.tcl
  hold_vt_share {*}$vt_share
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/5_congestion_repaired.rpt

write_db $results/5_global_route.odb
write_def $results/5_global_route.def
write_guides $results/5_global_route.guide

# TIMING
estimate_parasitics -global_routing
foreach name $corners {
  puts "Corner $name"
  report_checks -path_delay max -scenes $name -format summary -digits 1
  report_checks -path_delay min -scenes $name -format summary -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/5_timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_electrical.rpt
report_design_area
