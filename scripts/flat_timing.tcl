# Flat timing of the whole tile: every level's final netlist and extracted parasitics, one mode
# and one corner a session. The inputs come in the environment:
#   FLAT_TOP, FLAT_MODE (func or shift), FLAT_CORNER (slow, typical or fast), FLAT_SDC (files),
#   FLAT_NETLISTS (the top's and each partition's netlist), FLAT_TOP_SPEF,
#   FLAT_INSTANCE_SPEF (pairs of instance and SPEF file), FLAT_REPORT (folder).
# It fails where an input is missing or a net stays without parasitics. Its summary's slacks
# are compared with zero by scripts/check_flat_timing.py.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}
proc input_file {path} {
  if {![file isfile $path]} {
    error "flat timing: missing input $path"
  }
  return $path
}

set top [required FLAT_TOP]
set mode [required FLAT_MODE]
set corner [required FLAT_CORNER]
set platform [required PLATFORM_DIR]
set report_dir [required FLAT_REPORT]
file mkdir $report_dir
set_thread_count [required FLOW_THREADS]

# LIBRARIES
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $corner]} {
  error "flat timing: unknown corner $corner"
}
set code [dict get $corner_codes $corner]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                   OA_${vt}_${code}_nldm_211120.lib.gz SEQ_${vt}_${code}_nldm_220123.lib \
                   SIMPLE_${vt}_${code}_nldm_211120.lib.gz] {
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_$group]
  }
}
# The SRAMs have a typical view only, which every corner reads.
foreach file [glob $platform/lib/NLDM/fakeregfile_*.lib] { read_liberty $file }

# NETLISTS
foreach netlist [required FLAT_NETLISTS] {
  read_verilog [input_file $netlist]
}
link_design $top

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc [required FLAT_SDC] {
  read_sdc [input_file $sdc]
}
set_propagated_clock [all_clocks]

# PARASITICS
read_spef [input_file [required FLAT_TOP_SPEF]]
foreach {instance spef} [required FLAT_INSTANCE_SPEF] {
  read_spef -path $instance [input_file $spef]
}
tee -variable parasitics_check {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)\nFound \d+ partially} $parasitics_check -> listed pin_lines]} {
  error "flat timing: the parasitics report could not be read"
}
# Drivers that drive nothing (unused SRAM data bits, spare adder carries, unread input bits)
# have no wire to annotate.
set unannotated {}
foreach name [split [string trim $pin_lines] "\n"] {
  set pin [get_pins -quiet [string trim $name]]
  set outputs {}
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet [string trim $name]]
  }
  if {[llength $pin] == 0} {
    error "flat timing: unannotated driver [string trim $name] not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] > 0 || [llength $outputs] > 0} {
    lappend unannotated [string trim $name]
  }
}
puts "Unannotated drivers: $listed listed, [llength $unannotated] with loads"
if {[llength $unannotated] > 0} {
  error "flat timing: [llength $unannotated] loaded nets without parasitics, such as [lindex $unannotated 0]"
}

# PATHS
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/${name}_hold.rpt

# SUMMARY
# Worst setup and hold slack at endpoints in the top's own logic and in each partition instance.
set partitions [lmap {instance spef} [required FLAT_INSTANCE_SPEF] {set instance}]
set summary [open $report_dir/${name}_summary.txt w]
puts $summary [format "%-16s %-6s %-8s %12s %12s" level mode corner setup_ps hold_ps]
foreach check {max min} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set owner top
    foreach instance $partitions {
      if {[string first "$instance/" $endpoint] == 0} { set owner $instance }
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $owner] || $slack < [dict get $worst $owner]} {
      dict set worst $owner $slack
    }
  }
  set worst_$check $worst
}
foreach owner [concat top $partitions] {
  set setup [expr {[dict exists $worst_max $owner] ? [format %.1f [dict get $worst_max $owner]] : "-"}]
  set hold [expr {[dict exists $worst_min $owner] ? [format %.1f [dict get $worst_min $owner]] : "-"}]
  puts $summary [format "%-16s %-6s %-8s %12s %12s" $owner $mode $corner $setup $hold]
}
close $summary
puts [exec cat $report_dir/${name}_summary.txt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
