source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outlines snap to 0.432 um across and 2.16 um up, where the cell sites, the rows and
# the M4 and M5 tracks all repeat, so that a partition placed on that grid keeps its pins on track.
set x_grid 0.432
set y_grid 2.16
proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

# CELL AREA
set flops 0
set others 0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    incr flops
  } else {
    incr others
  }
}
set cell_area [expr {($flops * $flop_area + $others * $other_cell_area) * $growth}]
puts [format "Sizing %s: %d flops at %.4f um2, %d other cells at %.3f um2, %.0f%% growth: %.0f um2" \
  $level $flops $flop_area $others $other_cell_area [expr {($growth - 1) * 100}] $cell_area]
puts [format "Sizing %s: %d macros or partitions, %.0f um2" $level [llength $blocks] $macro_area]

# OUTLINE
set row_height 0.27
set site_width 0.054
if {[info exists partition_row]} {
  set row_blocks [blocks_of_master $partition_row]
  set above_block [lindex [blocks_of_master $partition_above] 0]
  lassign [master_size [lindex $row_blocks 0]] row_width row_block_height
  lassign [master_size $above_block] above_width above_height
  set count [llength $row_blocks]
  set die_width [snap_up [expr {$count * $row_width + ($count - 1) * $channel + 2 * $die_margin}] $x_grid]
  set north_margin [expr {[info exists die_margin_north] ? $die_margin_north : $die_margin}]
  set die_height [snap_up [expr {$die_margin + $north_margin + $row_block_height + $channel + $above_height}] $y_grid]
  puts [format "Outline %s: %d x %s %.3f x %.3f in a row, %s %.3f x %.3f above, %.1f um channels, %.1f um margins" \
    $level $count $partition_row $row_width $row_block_height $partition_above $above_width $above_height $channel $die_margin]
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set die_height [expr {round((sqrt($core_area / $aspect_ratio) + 2 * $core_margin) / $y_grid) * $y_grid}]
  set die_width [snap_up [expr {$core_area / ($die_height - 2 * $core_margin) + 2 * $core_margin}] $x_grid]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "Outline %s: (%.0f + %.0f) / %.2f = %.0f um2, core %.3f x %.3f = %.0f um2 at %.2f:1" \
    $level $cell_area $macro_area $utilization $core_area $core_width $core_height \
    [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
}
# A speed grade is a drop-in for the released block, so it keeps the released outline.
if {[info exists die_outline]} {
  lassign $die_outline die_width die_height
}
set core [lmap value [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] {format %.3f $value}]
puts [format "Outline %s: die %.3f x %.3f, core %s" $level $die_width $die_height $core]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
lassign $core core_lx core_ly core_ux core_uy

# TRACKS
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
# M2 has seven tracks in each 0.27 um row, at uneven offsets that match the cells' pins.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
if {[info exists macro_edge]} {
  source $::env(FLOW_DIR)/macros.tcl
} else {
  source $::env(FLOW_DIR)/partitions.tcl
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $keepout_x -halo_width_y $keepout_y
set tap_x [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend tap_x $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
  }
}
set worst_tap 0.0
set untapped_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  if {[dict exists $tap_x [$box yMin]]} {
    foreach x [dict get $tap_x [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend taps $x }
    }
  }
  if {[llength $taps] == 0} {
    incr untapped_rows
    continue
  }
  set taps [lsort -integer $taps]
  set reach [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  set worst_tap [expr {max($worst_tap, $reach / double($dbu))}]
}
puts [format "Taps %s: farthest %.2f um from a tap along a row (limit %.1f), %d rows without a tap" \
  $level $worst_tap $tap_limit $untapped_rows]
if {$worst_tap > $tap_limit || $untapped_rows > 0} {
  error "tap distance rule broken in $level"
}

# PINS
source $::env(FLOW_DIR)/pins.tcl

# POWER GRID
source $::env(FLOW_DIR)/$power_script
# The top has no supply pins, since the bumps feed its mesh from above.
set supply_terminals [expr {[info exists power_pin_layer] ? {} : {-dont_require_terminals}}]
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning {*}$supply_terminals
}

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# REPORT
report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
