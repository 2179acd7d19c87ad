source $::env(FLOW_DIR)/load.tcl

set table_dir $::env(CLOCK_TABLE_DIR)
set table [file join $table_dir $level clock_tree_$corner.txt]
file mkdir [file dirname $table]
file delete -force $table
set mode [lindex [split [file rootname [file tail $::env(FLOW_SDC)]] .] end]

# CLOCK-PATH SLEW
# No constraint file sets a clock-path transition limit, so this report has no slew item. Stop
# where one appears, so that the limit is never left unmeasured.
foreach file [glob -nocomplain [file join [file dirname $::env(FLOW_SDC)] *.sdc]] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp {set_max_transition[^\n]*-clock_path} $text]} {
    error "$file sets a clock-path transition limit, which this report does not measure"
  }
}

# PARASITICS
set spef $::env(CLOCK_SPEF)
if {$spef eq "estimate"} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {![file readable $spef]} {
  error "no parasitics: $spef is missing"
} else {
  read_spef $spef
  set parasitics $spef
}

# CLOCKS
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  error "no clock in $::env(FLOW_SDC)"
}
set_propagated_clock $clocks

# ANNOTATION
# A SPEF of another database leaves the tree's nets without parasitics.
if {$spef ne "estimate"} {
  tee -variable annotation [list report_parasitic_annotation -report_unannotated]
  foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver ne "" && [llength [get_property $driver clocks]] > 0} {
      error "$spef has no parasitics for the clock net that $name drives"
    }
  }
}

# SINKS
# Clock pins of registers, of the macros (LEF USE CLOCK or a register clock in Liberty) and of
# the partitions at the top, each with its clocks.
set block [ord::get_db_block]
set partitions [split $::env(FLOW_PARTITIONS)]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend sinks [list $pin registers]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set group [expr {[lsearch -exact $partitions [$master getName]] >= 0 ? "partitions" : "macros"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [get_property $pin is_register_clock]} {
      lappend sinks [list $pin $group]
    }
  }
}

# TREE LEVELS
# Buffers, inverters and clock gates between the clock's port and each sink, traced in the
# database. A sink on the port's own net has no tree above it.
proc tree_levels {net} {
  global levels_of
  if {[info exists levels_of($net)]} {
    return $levels_of($net)
  }
  set levels_of($net) -1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set levels_of($net) 0
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set above [tree_levels [$input getNet]]
      if {$above >= 0} {
        set levels_of($net) [expr {$above + 1}]
      }
    }
    break
  }
  return $levels_of($net)
}

# ARRIVALS
# Late and early arrivals of the rising edge, less the clock's rising edge, with the
# constraints' derates. Every sink must be reached by a clock through a tree.
array set found {}
foreach sink $sinks {
  lassign $sink pin group
  set name [get_full_name $pin]
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] == 0} {
    error "no clock reaches $name"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e9 || abs($early) > 1e9} {
    error "no clock arrival at $name"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set levels [expr {$net eq "NULL" ? -1 : [tree_levels $net]}]
  foreach clock $pin_clocks {
    set edge [expr {[lindex [$clock waveform] 0] / [sta::unit_scale time]}]
    lappend found([get_name $clock],$group) \
      [list [expr {$late - $edge}] [expr {$early - $edge}] $slew $levels $name]
  }
}

# TABLE
set lines [list \
  "# Clock tree of $level at the $corner corner ($code), mode $mode, parasitics $parasitics" \
  "# Rising edge in ps, with the constraints' derates: early and late insertion delay, and skew over the late arrivals" \
  [format "%-8s %-8s %-10s %6s %7s %9s %9s %9s %9s %7s %9s" clock source group sinks levels \
    early_min late_min late_mean late_max skew slew_max]]
foreach clock $clocks {
  set clock_name [get_name $clock]
  set source [join [lmap port [get_property $clock sources] {get_full_name $port}] ,]
  set groups [lmap key [array names found $clock_name,*] {lindex [split $key ,] 1}]
  if {[lsearch -exact $groups registers] < 0} {
    error "clock $clock_name reaches no register"
  }
  foreach group {registers macros partitions} {
    if {![info exists found($clock_name,$group)]} continue
    set entries $found($clock_name,$group)
    set late [lmap entry $entries {lindex $entry 0}]
    set early [lmap entry $entries {lindex $entry 1}]
    set levels [lmap entry $entries {lindex $entry 3}]
    set untraced [lsearch -all -inline -exact $levels -1]
    if {[llength $untraced] > 0} {
      set first [lindex $entries [lsearch -exact $levels -1]]
      error "clock $clock_name: [llength $untraced] sinks cannot be traced to its port through\
        buffers and gates, such as [lindex $first 4]"
    }
    set rooted [lsearch -all -exact $levels 0]
    if {[llength $rooted] > 0} {
      error "clock $clock_name has no built tree: [llength $rooted] of its $group hang on the port's own net,\
        such as [lindex $entries [lindex $rooted 0] 4]"
    }
    set late_max [tcl::mathfunc::max {*}$late]
    set late_min [tcl::mathfunc::min {*}$late]
    lappend lines [format "%-8s %-8s %-10s %6d %7s %9.1f %9.1f %9.1f %9.1f %7.1f %9.1f" \
      $clock_name $source $group [llength $entries] \
      [tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels] \
      [tcl::mathfunc::min {*}$early] $late_min [expr {[tcl::mathop::+ 0 {*}$late] / [llength $late]}] \
      $late_max [expr {$late_max - $late_min}] [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]]
  }
}

# PARTITION INSERTION
# The partition's own insertion from its pin comes from its table at the same corner, and adds
# to the top's arrival at the pin.
proc read_table {path} {
  if {![file readable $path]} {
    error "no clock table $path: report the partition first"
  }
  set handle [open $path]
  set rows {}
  set columns {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$columns eq ""} {
      set columns $line
      continue
    }
    set row {}
    foreach column $columns value $line {
      dict set row $column $value
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

if {[llength $partitions] > 0} {
  lappend lines "" [format "%-16s %-6s %-10s %9s %9s %9s %9s %9s" \
    instance pin group pin_late own_min own_max total_min total_max]
  set partition_pins [lsort -dictionary [lmap sink $sinks {
    if {[lindex $sink 1] ne "partitions"} continue
    get_full_name [lindex $sink 0]
  }]]
  foreach name $partition_pins {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    set port [get_property $pin lib_pin_name]
    set rows [read_table [file join $table_dir $master clock_tree_$corner.txt]]
    set clock [lindex [get_property $pin clocks] 0]
    set arrival [expr {[get_property $pin arrival_max_rise] - [lindex [$clock waveform] 0] / [sta::unit_scale time]}]
    set matched 0
    foreach row $rows {
      if {[dict get $row source] ne $port} continue
      set matched 1
      set own_min [dict get $row late_min]
      set own_max [dict get $row late_max]
      lappend lines [format "%-16s %-6s %-10s %9.1f %9.1f %9.1f %9.1f %9.1f" \
        [$inst getName] $port [dict get $row group] $arrival $own_min $own_max \
        [expr {$arrival + $own_min}] [expr {$arrival + $own_max}]]
    }
    if {!$matched} {
      error "the clock table of $master has no clock from its pin $port"
    }
  }
}

set handle [open $table w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
