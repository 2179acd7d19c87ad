source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Where the settings ask for it, the pins are placed again beside the cells that a first
# placement without them chose, within the same edges and spans.
if {[info exists pins_follow_cells] && $pins_follow_cells} {
  global_placement -skip_io -density $place_density
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  if {[info exists partition_row]} {
    set row_blocks [blocks_of_master $partition_row]
  }
  set pin_exclusions {}
  source $::env(FLOW_DIR)/pins.tcl
}
# DENSITY LIMITS
# Rectangles {x0 y0 x1 y1 percent} in microns where the settings cap the cell density, such as a
# channel whose wires need room beside the cells placed in it.
if {[info exists density_limits]} {
  foreach limit $density_limits {
    lassign $limit x0 y0 x1 y1 percent
    lappend density_blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $percent]
  }
  puts "Density limits of $level: [llength $density_limits]"
}
global_placement -timing_driven -routability_driven -density $place_density
# The limits steer global placement only: legalization keeps the taps under them.
if {[info exists density_blockages]} {
  foreach blockage $density_blockages { odb::dbBlockage_destroy $blockage }
}

# PARTITION INPUT REGISTERS
# A partition input that the partition does not register gets its whole cycle from the top's
# register, so where the settings name such pins, the register that drives one alone (through
# buffers and inverters) moves beside it, and the long wire falls before the register.
proc sole_register_behind {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return {}
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return {} }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return [list $driver {*}$chain]
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} { return {} }
    lappend chain $driver
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { set iterm $input }
    }
  }
}

if {[info exists partition_input_registers]} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set kept 0
  foreach {partition pattern} $partition_input_registers {
    set target [$block findInst $partition]
    if {$target eq "NULL"} { error "no partition $partition in $level" }
    set box [$target getBBox]
    foreach iterm [$target getITerms] {
      if {![$iterm isInputSignal] || ![string match $pattern [[$iterm getMTerm] getName]]} continue
      set cells [sole_register_behind $iterm]
      if {[llength $cells] == 0} {
        incr kept
        continue
      }
      # Just outside the partition's edge nearest to the pin
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set gap [expr {round(2.0 * $dbu)}]
      set edges [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
        [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
      set edge [lindex [lsort -real -index 0 -stride 2 $edges] 1]
      switch $edge {
        bottom { set y [expr {[$box yMin] - $gap}] }
        top { set y [expr {[$box yMax] + $gap}] }
        left { set x [expr {[$box xMin] - $gap}] }
        right { set x [expr {[$box xMax] + $gap}] }
      }
      foreach cell $cells {
        $cell setLocation $x $y
      }
      incr moved
    }
  }
  puts "Partition input registers of $level: $moved moved beside their pins, $kept pins driven otherwise"
  if {$moved == 0} {
    error "no partition input matches $partition_input_registers"
  }
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# CHECKS
# An endpoint behind an asynchronous input has no clocked arrival, so check_setup lists it even
# where a set_max_delay bounds it. Only endpoints that no timed path reaches stop the flow.
tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set listed 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> listed
set checked 0
set unbounded {}
foreach line [split $unconstrained "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} continue
  incr checked
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0 || [llength [find_timing_paths -path_delay max -to $pin]] == 0} {
    lappend unbounded $pin_name
  } else {
    puts "Bounded by a path delay alone: $pin_name"
  }
}
if {$checked != $listed || [llength $unbounded] > 0} {
  error "unconstrained endpoints in $level ($listed listed, $checked read): [lrange $unbounded 0 9]"
}

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "[llength $open_supplies] supply pins unconnected in $level, such as [lindex $open_supplies 0]"
}

# Macros and partitions must lie inside the core, apart from each other.
set core_box [$block getCoreArea]
set fixed_blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $fixed_blocks {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    error "[$inst getName] is not fixed"
  }
  foreach other $fixed_blocks {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

write_db $results/2_global_place.odb
write_def $results/2_global_place.def
