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
  if {[regexp {^(u_refresh\.(next_valid|wait_valid|next_bank\[\d+\]|lead\[\d+\]|duration\[\d+\]))\$} $name -> register]} {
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
# A bank is in its lead from the cycle of its choice until its REFpb is granted. In the choice
# cycle the next-bank register's clock gate is open with the chosen bank at its data pins,
# and after it the register holds the bank with next_valid set. Out of reset, lead(b) is
# (choice enable and choice == b) or (next_valid and next_bank == b), both only while no
# earlier REFpb waits. The choice arrives late in the cycle, so its decode is kept to one gate
# before the counters and its cells are LVT. In reset the gate is open with 0 at its data
# pins, so only bank 0's choice term needs the reset.
proc clock_gate_of {flop} {
  set driver [[pin_net $flop CLK] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$flop getName] is not clocked by a clock gate"
  }
  return [$driver getInst]
}
set next_bank_gate [clock_gate_of [dict get $registers u_refresh.next_bank\[0\]]]
for {set bit 1} {$bit < 4} {incr bit} {
  if {[clock_gate_of [dict get $registers u_refresh.next_bank\[$bit\]]] ne $next_bank_gate} {
    error "the next-bank register has more than one clock gate"
  }
}
set choosing [pin_net $next_bank_gate ENA]
set next_valid [new_net next_valid]
add_cell INVx1_ASAP7_75t_R next_valid_inverter [list A [register_inverted u_refresh.next_valid] Y $next_valid]
set none_waiting [register_inverted u_refresh.wait_valid]
set held [new_net held]
add_cell AND3x1_ASAP7_75t_R held_gate [list A $next_valid B $reset_net C $none_waiting Y $held]
for {set bit 0} {$bit < 4} {incr bit} {
  set held_low($bit) [register_inverted u_refresh.next_bank\[$bit\]]
  set held_high($bit) [new_net next_bank_$bit]
  add_cell INVx1_ASAP7_75t_R next_bank_inverter_$bit [list A $held_low($bit) Y $held_high($bit)]
  set choice_high($bit) [pin_net [dict get $registers u_refresh.next_bank\[$bit\]] D]
  set choice_low($bit) [new_net choice_inverted_$bit]
  add_cell INVx2_ASAP7_75t_L choice_inverter_$bit [list A $choice_high($bit) Y $choice_low($bit)]
}
for {set bank 0} {$bank < 16} {incr bank} {
  foreach kind {held chosen} enable [list $held $choosing] {
    set connections [list A $enable]
    foreach pin {B C D E} bit {0 1 2 3} {
      set high [expr {$kind eq "held" ? $held_high($bit) : $choice_high($bit)}]
      set low [expr {$kind eq "held" ? $held_low($bit) : $choice_low($bit)}]
      lappend connections $pin [expr {($bank >> $bit) & 1 ? $high : $low}]
    }
    set decoded($kind) [new_net ${kind}_$bank]
    if {$kind eq "chosen" && $bank == 0} {
      set unreset [new_net chosen_in_reset_0]
      lappend connections Y $unreset
      add_cell AND5x2_ASAP7_75t_L chosen_decode_0 $connections
      add_cell AND2x2_ASAP7_75t_L chosen_gate_0 [list A $unreset B $reset_net Y $decoded(chosen)]
    } else {
      lappend connections Y $decoded($kind)
      add_cell [expr {$kind eq "held" ? "AND5x1_ASAP7_75t_R" : "AND5x2_ASAP7_75t_L"}] ${kind}_gate_$bank $connections
    }
  }
  set held_bank($bank) $decoded(held)
  set chosen_bank($bank) $decoded(chosen)
  set outside_lead($bank) [new_net outside_lead_$bank]
  add_cell AOI21x1_ASAP7_75t_L outside_lead_gate_$bank [list A1 $decoded(chosen) A2 $none_waiting B $decoded(held) Y $outside_lead($bank)]
}

# DURATION COUNTER HOLD
# During the lead the bank's duration counter loads 1, so the bank is closed from the cycle
# after its choice. The counter's clock gate is opened for it, and its next value is forced:
# bit 0 to 1 and the others to 0.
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
      add_cell AO211x2_ASAP7_75t_L duration_set_${bank} [list A1 $chosen_bank($bank) A2 $none_waiting B $held_bank($bank) C $data Y $forced]
    } else {
      add_cell AND2x2_ASAP7_75t_L duration_clear_${bank}_$bit [list A $data B $outside_lead($bank) Y $forced]
    }
    if {$gate ne "" && $gate ne [clock_gate_of $flop]} {
      error "bank $bank's duration counter has more than one clock gate"
    }
    set gate [clock_gate_of $flop]
  }
  set enable_pin [$gate findITerm ENA]
  set enable [$enable_pin getNet]
  set opened [new_net duration_enable_$bank]
  $enable_pin disconnect
  $enable_pin connect $opened
  lappend touched_nets $enable
  add_cell AO211x2_ASAP7_75t_L duration_enable_$bank [list A1 $chosen_bank($bank) A2 $none_waiting B $held_bank($bank) C $enable Y $opened]
}
# LEAD START
# While an earlier REFpb waits, the lead counter loads REFRESH_LEAD + 1 (5, binary 101), so
# that a lead starts only once that REFpb's cpl_refresh is registered.
set waiting [new_net waiting]
set wait_valid [new_net wait_valid]
add_cell INVx1_ASAP7_75t_R wait_valid_inverter [list A $none_waiting Y $wait_valid]
add_cell AND2x2_ASAP7_75t_R waiting_gate [list A $wait_valid B $reset_net Y $waiting]
set not_waiting [new_net not_waiting]
add_cell INVx1_ASAP7_75t_R waiting_inverter [list A $waiting Y $not_waiting]
foreach bit {0 1 2} value {1 0 1} {
  set flop [dict get $registers u_refresh.lead\[$bit\]]
  set data_pin [$flop findITerm D]
  set data [$data_pin getNet]
  set forced [new_net lead_$bit]
  $data_pin disconnect
  $data_pin connect $forced
  lappend touched_nets $data
  if {$value} {
    add_cell OR2x2_ASAP7_75t_R lead_set_$bit [list A $data B $waiting Y $forced]
  } else {
    add_cell AND2x2_ASAP7_75t_R lead_clear_$bit [list A $data B $not_waiting Y $forced]
  }
}
set lead_clock_driver [[pin_net [dict get $registers u_refresh.lead\[0\]] CLK] getFirstOutput]
if {[string match ICG* [[[$lead_clock_driver getInst] getMaster] getName]]} {
  error "the lead counter is clock-gated, which this change does not cover"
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
# The choice decode sits behind the refresh picker's late choice. The repair aims at a wider
# setup margin than the frozen flow's, so that it sizes the new paths until they are as far
# from the limit as the frozen design's worst (about 50 ps); no frozen path is that close.
# Its hold margin is lower than the frozen flow's, because the frozen paths hold with 10.7 ps
# at sign-off and a repair to the flow's margin buffers hundreds of them that sign-off passes.
set eco_setup_margin 45
set eco_hold_margin 5
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/routed_repair.tcl]} {
  source $::env(FLOW_HOOKS)/routed_repair.tcl
  routed_repair $eco_setup_margin $eco_hold_margin $rules
} else {
  extract_parasitics -ext_model_file $rules
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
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
