set dbu [$block getDbUnitsPerMicron]

# Follows a pin's net back through buffers, inverters and clock gates to the cell or port
# that drives it. Returns {port NAME}, {flop INSTANCE} or an empty list where the trace ends.
proc trace_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} { return [list flop $inst] }
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [trace_driver [$inst findITerm CLK]] kind clock
  if {$kind ne "port"} {
    error "flop [$inst getName] has no clock port behind it"
  }
  dict lappend flops $clock $inst
}
foreach clock [dict keys $flops] {
  puts "Scan: [llength [dict get $flops $clock]] flops on clock '$clock'"
}

# FIRST SYNCHRONIZER STAGES
# A flop whose D comes from an asynchronous input or from a flop of the other clock is a
# synchronizer's first stage. No chain may end on one, because the crossing check then
# sees its output reach a port.
set first_stages {}
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    lassign [trace_driver [$inst findITerm D]] kind source
    if {$kind eq "port" && $source in $async_inputs} {
      lappend first_stages [$inst getName]
    } elseif {$kind eq "flop" && [lindex [trace_driver [$source findITerm CLK]] 1] ne $clock} {
      lappend first_stages [$inst getName]
    }
  }
}
puts "Scan: [llength $first_stages] synchronizer first stages"

# CHAIN ORDER
# Flops are ordered along a serpentine of horizontal bands and cut into equal runs, so each
# chain covers one compact stretch of the layout.
set band [expr {round($scan_band_height * $dbu)}]
proc serpentine {band insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc cut_runs {insts count} {
  set runs {}
  set total [llength $insts]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend runs [lrange $insts $first $last]
  }
  return $runs
}

proc safe_end {run first_stages} {
  for {set i [expr {[llength $run] - 1}]} {$i >= 0} {incr i -1} {
    if {[[lindex $run $i] getName] ni $first_stages} {
      return [concat [lreplace $run $i $i] [list [lindex $run $i]]]
    }
  }
  error "scan run made only of synchronizer first stages"
}

set chains {}
set main_flops [dict get $flops $scan_clock]
foreach run [cut_runs [serpentine $band $main_flops] $scan_chains] {
  lappend chains [safe_end $run $first_stages]
}
if {[info exists scan_extra_clock]} {
  lappend chains [safe_end [serpentine $band [dict get $flops $scan_extra_clock]] $first_stages]
}
set chained 0
foreach chain $chains { incr chained [llength $chain] }
set all_flops 0
foreach clock [dict keys $flops] { incr all_flops [llength [dict get $flops $clock]] }
if {$chained != $all_flops} {
  error "scan chains hold $chained of $all_flops flops in $level; some clock has no chain"
}

# A net that nothing reads goes, with the cells that drive it and, in turn, their own inputs.
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  set pending [list [$net getName]]
  while {[llength $pending] > 0} {
    set current [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$current eq "NULL" || [llength [$current getBTerms]] > 0} continue
    set loads [lmap iterm [$current getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0} continue
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [[$input getNet] getName] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $current
  }
}

# STITCH
# Each chain runs from scan_in[i] to scan_out[i]. At the top the RTL already joins the
# partitions in order, from scan_in[i] through the redirectors to the ordering partition, so
# the top's own run goes between the ordering partition's scan output and scan_out[i]. The
# partitions' scan inputs then stay as synthesized, which the equivalence check compares.
set index 0
foreach chain $chains {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[info exists partition_row] && $index < $scan_chains} {
    set previous [$scan_out getNet]
    if {$previous eq "NULL"} {
      error "scan_out\[$index\] of $level is not driven by the partitions' chain"
    }
    $scan_out disconnect
    # The partition's net can carry the port's name, which a written netlist would join to the port again.
    if {[$previous getName] eq [$scan_out getName]} {
      $previous rename "u_ordering_scan_out_$index"
    }
  } else {
    set previous [port_net [$block findBTerm "scan_in\[$index\]"]]
    # The RTL's constant output goes, with the tie cell and any buffers that synthesis put behind it.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      remove_unloaded $tie_net
    }
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  $scan_out connect $previous
  puts "Scan chain $index: [llength $chain] flops, ends on [[lindex $chain end] getName]"
  incr index
}
