# Worst path to every endpoint within PATHS_SLACK_MAX of failing, one line each: slack, launch
# and capture clocks, startpoint and endpoint.
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

set out [open $::env(PATHS_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_SLACK_MAX)] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $out [format "%.1f %s %s %s %s" [get_property $path slack] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
    [get_full_name $start] [get_full_name $end]]
  incr count
}
close $out
puts "Paths $level: $count endpoints within $::env(PATHS_SLACK_MAX) ps"
if {$count == 0} {
  error "no paths found within $::env(PATHS_SLACK_MAX) ps"
}
