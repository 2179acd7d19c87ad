source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers that they talk to. Their clock pins leave the net for the build and join the
# register tree's nearest leaf afterwards.
set macro_clock_pins {}
if {[info exists macro_pattern]} {
  foreach inst [blocks_of_master $macro_pattern] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] ni $macro_clock_pin_names} continue
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree $level: [llength $macro_clock_pins] SRAM clock pins held off the tree"

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -sink_clustering_size $clock_cluster_size

# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the same branch as the
# register leaf whose driver lies nearest. Joined to a register leaf, the SRAM pins loaded it so
# much that the SRAMs were clocked 200 ps after their registers.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    set has_register 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend below [$out getNet] }
        }
      } elseif {[$master isSequential]} {
        set has_register 1
      }
    }
    if {$has_register} { lappend leaves $current }
    lappend pending {*}$below
  }
  return $leaves
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driving cell"
}
set macro_pins_by_inst [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $entry
}
set leaf_cache [dict create]
if {[dict size $macro_pins_by_inst] > 0} {
  set sram_leaf_master [[ord::get_db] findMaster $sram_clock_buffer_cell]
}
dict for {inst_name entries} $macro_pins_by_inst {
  set inst [$block findInst $inst_name]
  set net_name [lindex $entries 0 1]
  if {![dict exists $leaf_cache $net_name]} {
    dict set leaf_cache $net_name [tree_leaves [$block findNet $net_name]]
  }
  set leaves [dict get $leaf_cache $net_name]
  if {[llength $leaves] == 0} {
    error "no register leaf grew from $net_name"
  }
  # The pins' centre, and the point in the rows just outside the macro's pin edge
  set pin_x 0
  set pin_y 0
  foreach entry $entries {
    set box [[lindex $entry 0] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $entries]}]
  set pin_y [expr {$pin_y / [llength $entries]}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[[net_driver $leaf] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[net_driver $best] getInst]
  set branch ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set branch [$iterm getNet] }
  }
  set buffer [odb::dbInst_create $block $sram_leaf_master clkbuf_sram_[regsub -all {[^A-Za-z0-9]} $inst_name _]]
  set sram_net [odb::dbNet_create $block clknet_sram_[regsub -all {[^A-Za-z0-9]} $inst_name _]]
  $sram_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $branch }
    if {[$iterm isOutputSignal]} { $iterm connect $sram_net }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $sram_net
  }
  set box [$inst getBBox]
  set x [expr {$pin_x < [$box xMin] + ([$box xMax] - [$box xMin]) / 2 ? [$box xMin] - 4 * $dbu : [$box xMax] + 2 * $dbu}]
  set y [expr {$pin_y < [$box yMin] + ([$box yMax] - [$box yMin]) / 2 ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]
  if {$pin_x > [$box xMin] && $pin_x < [$box xMax]} { set x $pin_x }
  if {$pin_y > [$box yMin] && $pin_y < [$box yMax]} { set y $pin_y }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree %s: %s on its own leaf from %s, beside leaf driver %s %.1f um away" $level $inst_name \
    [$branch getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION TARGET
# Both partitions reach their registers at a common insertion delay, so that the top drives all
# five clock pins alike. A tree that comes in early gets delay buffers at its root.
if {[info exists clock_insertion_target]} {
  set latency [mean_clock_arrival $scan_clock slow]
  set delays 0
  while {$latency < $clock_insertion_target - $clock_delay_step / 2.0} {
    set port_net [[$block findBTerm $scan_clock] getNet]
    set root ""
    foreach iterm [$port_net getITerms] { set root [$iterm getInst] }
    lassign [$root getLocation] x y
    set delay [insert_buffer -net [$port_net getName] -buffer_cell $clock_delay_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkdelay -net_name clkdelay]
    incr delays
    estimate_parasitics -placement
    set latency [mean_clock_arrival $scan_clock slow]
    if {$delays > 20} {
      error "insertion target $clock_insertion_target ps not reached after $delays delay buffers"
    }
  }
  puts [format "Clock tree %s: mean insertion %.1f ps at the slow corner, target %.1f, %d delay buffers" \
    $level $latency $clock_insertion_target $delays]
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/4_clock_latency.rpt

# REPAIR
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

write_db $results/4_cts.odb
write_def $results/4_cts.def

# TIMING
estimate_parasitics -placement
foreach name $corners {
  puts "Corner $name"
  report_checks -path_delay max -scenes $name -format summary -digits 1
  report_checks -path_delay min -scenes $name -format summary -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/4_timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/4_timing_hold.rpt
report_design_area
