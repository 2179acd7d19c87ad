source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# REPAIR ON THE ROUTED DATABASE
# The fillers come out so that repair cells find room, and go back after the routes are mended.
# A layout tool may bring a routed repair of its own, as routed_repair in its hook file;
# otherwise the repair runs on extracted parasitics and the touched nets are routed again.
remove_fillers
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/routed_repair.tcl]} {
  source $::env(FLOW_HOOKS)/routed_repair.tcl
  routed_repair $setup_margin $hold_margin $rules
} else {
  extract_parasitics -ext_model_file $rules
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics -ext_model_file $rules
write_spef $results/6_final.spef

# TIMING
foreach name $corners {
  puts "Corner $name"
  report_checks -path_delay max -scenes $name -format summary -digits 1
  report_checks -path_delay min -scenes $name -format summary -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -digits 1
report_design_area
