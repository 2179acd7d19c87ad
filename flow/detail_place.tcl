source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# PORT BUFFERS
# Every port gets a buffer of its own, so that its load and drive do not depend on the logic
# behind it. Repair keeps these.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# REPAIR
estimate_parasitics -placement
# Where the settings hold the fastest cells back, repair first works without them, and only the
# paths that still fail may then take them, which keeps their share down.
if {[info exists late_vt_cells]} {
  set_dont_use $late_vt_cells
}
repair_design
repair_timing -setup -repair_tns 100
if {[info exists late_vt_cells]} {
  unset_dont_use $late_vt_cells
  set_dont_use $dont_use
  repair_timing -setup -repair_tns 100
}

# SLVT SHARE
if {[info exists vt_share]} {
  source $::env(FLOW_DIR)/vt_share.tcl
  hold_vt_share {*}$vt_share
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_detail_place.odb
write_def $results/3_detail_place.def

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_timing_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_electrical.rpt
report_design_area

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $reports/3_congestion.rpt
