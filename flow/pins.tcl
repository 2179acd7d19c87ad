set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set placed_ports {}
proc constrain_pins {names region} {
  global placed_ports
  if {[llength $names] == 0} return
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed_ports {*}$names
}

# EDGES
set north_from $core_lx
if {[info exists pins_north_west]} {
  set north_from [expr {$die_width * $north_west_span}]
  constrain_pins [match_names $port_names $pins_north_west] [format "top:0-%.3f" $north_from]
}
set north_to $die_width
if {[info exists pins_north_east]} {
  set north_to [expr {$die_width * (1 - $north_east_span)}]
  constrain_pins [match_names $port_names $pins_north_east] [format "top:%.3f-%.3f" $north_to $die_width]
}
constrain_pins [match_names $port_names $pins_north] [format "top:%.3f-%.3f" $north_from $north_to]
foreach {setting edge} {pins_south bottom pins_west left pins_east right} {
  if {[info exists $setting]} {
    constrain_pins [match_names $port_names [set $setting]] $edge:*
  }
}

# LANES
if {[info exists lane_pins]} {
  foreach partition $row_blocks {
    regexp {(\d+)$} [$partition getName] -> lane
    set box [$partition getBBox]
    constrain_pins [match_names $port_names [string map [list @ $lane] $lane_pins]] \
      [format "bottom:%.3f-%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}

set loose [lmap name $port_names {expr {$name in $placed_ports ? [continue] : $name}}]
if {[llength $loose] > 0} {
  error "ports of $level with no interface side: [lrange $loose 0 9]"
}
set pin_spacing [expr {[info exists pin_min_distance] ? [list -min_distance $pin_min_distance] : {}}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer {*}$pin_exclusions {*}$pin_spacing
