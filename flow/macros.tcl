set macros [blocks_of_master $macro_pattern]
if {[llength $macros] != 4} {
  error "expected four macros matching $macro_pattern in $level, found [llength $macros]"
}
lassign [master_size [lindex $macros 0]] macro_width macro_height

# ARRANGEMENT
# The macros' pins are all on their west edge. Corner macros face inward, the centre
# pair stands back to back, and bank groups run west to east in name order.
set centre [expr {round(($core_lx + $core_ux) / 2 / $x_grid) * $x_grid}]
if {$macro_edge eq "south"} {
  set macro_y $core_ly
  set faces_east MY
  set faces_west R0
} else {
  set macro_y [expr {$core_uy - $macro_height}]
  set faces_east R180
  set faces_west MX
}
set arrangement [list \
  $core_lx east \
  [expr {$centre - $macro_width}] west \
  $centre east \
  [expr {$core_ux - $macro_width}] west]
foreach macro $macros {x side} $arrangement {
  set orientation [expr {$side eq "east" ? $faces_east : $faces_west}]
  place_macro -macro_name [$macro getName] -location [list $x $macro_y] -orientation $orientation
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  set gap [expr {$macro_edge eq "south" ? [$box yMin] / double($dbu) - $core_ly : $core_uy - [$box yMax] / double($dbu)}]
  puts [format "Macro %s at %.3f %.3f %s, pins face %s, %.3f um from the %s core edge" \
    [$macro getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    $orientation $side $gap $macro_edge]
  if {$gap >= $row_height} {
    error "macro [$macro getName] is not flush with the $macro_edge core edge"
  }
}

# KEEP-OUTS
# Rows are cut by the keep-out at tapcell. Beside the pins a soft blockage keeps the global
# placer off an area that can take the hold buffers of every macro input at a modest fill.
set keepout_x $macro_keepout_x
set keepout_y $macro_keepout_y
set macro_inputs 0
foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![string match *clk* [$mterm getName]]} {
    incr macro_inputs
  }
}
set buffer_master [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
set hold_room [expr {$macro_inputs * $hold_buffers_per_input * $buffer_area / ($macro_height * $hold_room_density)}]
set hold_room [expr {ceil($hold_room / $site_width) * $site_width}]
puts [format "Hold room: %d inputs x %d x %.4f um2 / (%.2f um x %.2f) = %.3f um beside each macro's pins" \
  $macro_inputs $hold_buffers_per_input $buffer_area $macro_height $hold_room_density $hold_room]
foreach macro $macros {x side} $arrangement {
  set box [$macro getBBox]
  if {$side eq "east"} {
    set x1 [expr {[$box xMax] + round($keepout_x * $dbu)}]
    set x2 [expr {$x1 + round($hold_room * $dbu)}]
  } else {
    set x2 [expr {[$box xMin] - round($keepout_x * $dbu)}]
    set x1 [expr {$x2 - round($hold_room * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# PIN EXCLUSIONS
set pin_edge [expr {$macro_edge eq "south" ? "bottom" : "top"}]
set pin_exclusions {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend pin_exclusions -exclude [format "%s:%.3f-%.3f" $pin_edge \
    [expr {[$box xMin] / double($dbu) - $keepout_x}] [expr {[$box xMax] / double($dbu) + $keepout_x}]]
}
