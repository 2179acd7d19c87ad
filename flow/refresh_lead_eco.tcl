source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set rules $platform/rcx_patterns.rules
set prefix eco_lead

# START
# The frozen routed database is patched in place: the timing starts from its extracted
# parasitics, and the fillers come out to give the new cells room.
foreach name $corners {
  read_spef -corner $name $::env(ECO_START_SPEF)
}
set start_instances [llength [$block getInsts]]
remove_fillers
global_route -start_incremental

# REGISTERS OF THE CHANGE
# The synthesized netlist keeps the RTL's register names with a suffix (the database escapes
# their brackets), and every scan flop gives its value inverted at QN.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_refresh\.(next_valid|next_bank\[\d+\]|duration\[\d+\]))\$} $name -> register]} {
    dict set registers $register $inst
  }
}
proc register_inverted {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the database"
  }
  set net [[[dict get $::registers $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name has no net on QN"
  }
  return $net
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# NEW CELLS
# Each new cell is placed where its existing connections lie on average, and is legalized later.
set new_instances {}
set touched_nets {}
proc add_cell {master_name name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $::prefix\_$name]
  set x 0
  set y 0
  set placed 0
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [$other isPlaced]} {
        set box [$other getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr placed
      }
    }
  }
  if {$placed > 0} {
    $inst setLocation [expr {$x / $placed}] [expr {$y / $placed}]
  }
  $inst setPlacementStatus PLACED
  lappend ::new_instances $inst
  return $inst
}
proc new_net {name} {
  return [odb::dbNet_create $::block $::prefix\_net_$name]
}

# The reset is taken from the port's input buffer, as the registers' own reset logic takes it.
set reset_port_net [$block findNet rst_n]
set reset_net ""
foreach iterm [$reset_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set reset_net [pin_net [$iterm getInst] Y]
  }
}
if {$reset_net eq ""} {
  error "rst_n has no input buffer"
}

# LEAD DECODE
# A bank is in its lead while it is held as the next bank. Out of reset, lead(b) is
# next_valid and next_bank == b.
set next_valid [new_net next_valid]
add_cell INVx1_ASAP7_75t_R next_valid_inverter [list A [register_inverted u_refresh.next_valid] Y $next_valid]
set held [new_net held]
add_cell AND2x2_ASAP7_75t_R held_gate [list A $next_valid B $reset_net Y $held]
for {set bit 0} {$bit < 4} {incr bit} {
  set bank_low($bit) [register_inverted u_refresh.next_bank\[$bit\]]
  set bank_high($bit) [new_net next_bank_$bit]
  add_cell INVx1_ASAP7_75t_R next_bank_inverter_$bit [list A $bank_low($bit) Y $bank_high($bit)]
}
for {set bank 0} {$bank < 16} {incr bank} {
  set connections [list A $held]
  foreach pin {B C D E} bit {0 1 2 3} {
    lappend connections $pin [expr {($bank >> $bit) & 1 ? $bank_high($bit) : $bank_low($bit)}]
  }
  set lead($bank) [new_net lead_$bank]
  lappend connections Y $lead($bank)
  add_cell AND5x1_ASAP7_75t_R lead_gate_$bank $connections
  set lead_inverted($bank) [new_net lead_inverted_$bank]
  add_cell INVx1_ASAP7_75t_R lead_inverter_$bank [list A $lead($bank) Y $lead_inverted($bank)]
}

# DURATION COUNTER HOLD
# During the lead the bank's duration counter loads 1, so the bank counts as closed from the
# cycle after. The counter's clock gate is opened for it, and its next value is forced: bit 0
# to 1 and the others to 0.
for {set bank 0} {$bank < 16} {incr bank} {
  set gate ""
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [dict get $registers u_refresh.duration\[[expr {$bank * 8 + $bit}]\]]
    set data_pin [$flop findITerm D]
    set data [$data_pin getNet]
    set forced [new_net duration_${bank}_$bit]
    $data_pin disconnect
    $data_pin connect $forced
    lappend touched_nets $data
    if {$bit == 0} {
      add_cell OR2x2_ASAP7_75t_R duration_set_${bank} [list A $data B $lead($bank) Y $forced]
    } else {
      add_cell AND2x2_ASAP7_75t_R duration_clear_${bank}_$bit [list A $data B $lead_inverted($bank) Y $forced]
    }
    set clock_driver [[pin_net $flop CLK] getFirstOutput]
    if {$clock_driver eq "NULL" || ![string match ICG* [[[$clock_driver getInst] getMaster] getName]]} {
      error "[$flop getName] is not clocked by a clock gate"
    }
    if {$gate ne "" && $gate ne [$clock_driver getInst]} {
      error "bank $bank's duration counter has more than one clock gate"
    }
    set gate [$clock_driver getInst]
  }
  set enable_pin [$gate findITerm ENA]
  set enable [$enable_pin getNet]
  set opened [new_net duration_enable_$bank]
  $enable_pin disconnect
  $enable_pin connect $opened
  lappend touched_nets $enable
  add_cell OR2x2_ASAP7_75t_R duration_enable_$bank [list A $enable B $lead($bank) Y $opened]
}
puts "ECO: [llength $new_instances] cells added to $start_instances"

# LEGALIZATION
# Only the new cells move: everything else is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    if {[lsearch -exact $new_instances $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The wires of every net whose pins changed are taken out and routed again.
set rerouted $touched_nets
foreach inst $new_instances {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend rerouted [$iterm getNet]
    }
  }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $rerouted] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# TIMING REPAIR
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/routed_repair.tcl]} {
  source $::env(FLOW_HOOKS)/routed_repair.tcl
  routed_repair $setup_margin $hold_margin $rules
} else {
  extract_parasitics -ext_model_file $rules
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/7_eco_repair_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# ECO VIEWS
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v
extract_parasitics -ext_model_file $rules
write_spef $results/7_eco.spef

# TIMING
foreach name $corners {
  puts "Corner $name"
  report_checks -path_delay max -scenes $name -format summary -digits 1
  report_checks -path_delay min -scenes $name -format summary -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/7_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.rpt
report_design_area
