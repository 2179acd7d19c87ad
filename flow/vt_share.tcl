# SLVT SHARE
# Where repair leaves the fastest threshold over its share, the cells of that threshold with the
# most slack go back to the next slower one, and repair mends what that broke without them.
proc threshold_counts {fast} {
  set logic 0
  set fast_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    incr logic
    if {[string match *_ASAP7_75t_$fast [[$inst getMaster] getName]]} {
      lappend fast_cells [$inst getName]
    }
  }
  return [list $logic $fast_cells]
}

proc hold_vt_share {fast slower limit least_slack} {
  lassign [threshold_counts $fast] logic fast_cells
  set excess [expr {[llength $fast_cells] - int(floor($limit * $logic))}]
  puts [format "Threshold share: %d of %d cells are %s, %.1f%%, limit %.1f%%" \
    [llength $fast_cells] $logic $fast [expr {100.0 * [llength $fast_cells] / $logic}] [expr {100.0 * $limit}]]
  if {$excess <= 0} return

  set ranked {}
  foreach name $fast_cells {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} continue
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    if {$slack >= $least_slack} {
      lappend ranked [list $slack $cell]
    }
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} break
    set cell [lindex $entry 1]
    set master [get_property $cell ref_name]
    regsub "_ASAP7_75t_$fast\$" $master "_ASAP7_75t_$slower" target
    set target_cell [get_lib_cells -quiet */$target]
    if {[llength $target_cell] == 0} continue
    replace_cell $cell [lindex $target_cell 0]
    incr swapped
  }
  puts [format "Threshold share: %d cells from %s to %s, %d of %d with at least %.0f ps" \
    $swapped $fast $slower $swapped [llength $ranked] $least_slack]
  if {$swapped < $excess} {
    puts "Threshold share: [expr {$excess - $swapped}] cells over the limit have too little slack to swap"
  }

  # Repair without the fastest cells mends the paths that the swaps broke.
  set_dont_use [get_lib_cells */*_ASAP7_75t_$fast]
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells */*_ASAP7_75t_$fast]
  set_dont_use $::dont_use
  lassign [threshold_counts $fast] logic fast_cells
  puts [format "Threshold share: %.1f%% %s after the swaps" [expr {100.0 * [llength $fast_cells] / $logic}] $fast]
}
