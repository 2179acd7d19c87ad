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

# RELEASED PINS
# A speed grade takes every signal pin's layer and shape from the released block's DEF, so that
# it drops into the same place. The placer would otherwise follow the new netlist's pull.
proc released_pins {path} {
  set pins {}
  set name ""
  set inside 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^PINS } $line]} { set inside 1; continue }
    if {[regexp {^END PINS} $line]} break
    if {!$inside} continue
    if {[regexp {^\s*- (\S+) } $line -> name]} {
      set special [regexp {\+ SPECIAL} $line]
      set shapes {}
      continue
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orientation]} {
      if {$special} continue
      if {[llength $shapes] != 1} { error "released pin $name has [llength $shapes] shapes" }
      lassign [lindex $shapes 0] layer x0 y0 x1 y1
      if {$x0 != -$x1 || $y0 != -$y1 || $orientation ni {N S FN FS}} {
        error "released pin $name: shape ($x0 $y0) ($x1 $y1) $orientation is not centred on its origin"
      }
      dict set pins $name [list $layer $x $y [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
  }
  close $handle
  return $pins
}

set pin_spacing [expr {[info exists pin_min_distance] ? [list -min_distance $pin_min_distance] : {}}]
if {[info exists ::env(FLOW_PIN_DEF)]} {
  set pins [released_pins $::env(FLOW_PIN_DEF)]
  set missing [lmap name $port_names {expr {[dict exists $pins $name] ? [continue] : $name}}]
  if {[llength $missing] > 0 || [dict size $pins] != [llength $port_names]} {
    error "released pins of $level do not match its ports: [dict size $pins] pins, [llength $port_names] ports, missing [lrange $missing 0 9]"
  }
  dict for {name pin} $pins {
    lassign $pin layer x y width height
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] -placed_status
  }
  puts "Pins $level: [dict size $pins] placed as in $::env(FLOW_PIN_DEF)"
} else {
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer {*}$pin_exclusions {*}$pin_spacing
}
