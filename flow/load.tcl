set level $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$::env(FLOW_DIR)/settings/$level.tcl"}]
set_thread_count $::env(FLOW_THREADS)

proc vt_files {pattern} {
  set files {}
  foreach vt {R L SL} {
    lappend files [string map [list @ $vt] $pattern]
  }
  return $files
}

# Port or pin names that match a glob, with brackets taken literally.
proc match_names {names patterns} {
  set matched {}
  foreach name $names {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend matched $name
        break
      }
    }
  }
  return $matched
}

# CORNERS
# Timing views are written one corner a session, because with several corners loaded a fast
# view takes the slow clock-to-output. Repair after the clock tree times the slow and the fast
# corner together, for setup and hold.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
set corner_codes {slow SS typical TT fast FF}
foreach name $corners {
  if {![dict exists $corner_codes $name]} {
    error "unknown corner '$name': expected one of [dict keys $corner_codes]"
  }
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc read_corner_liberty {name file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $name $file
  } else {
    read_liberty $file
  }
}
foreach name $corners {
  set code [dict get $corner_codes $name]
  foreach group {AO_@VT_${code}_nldm_211120.lib.gz INVBUF_@VT_${code}_nldm_220122.lib.gz
                 OA_@VT_${code}_nldm_211120.lib.gz SEQ_@VT_${code}_nldm_220123.lib
                 SIMPLE_@VT_${code}_nldm_211120.lib.gz} {
    foreach file [vt_files $platform/lib/NLDM/asap7sc7p5t_[subst $group]] { read_corner_liberty $name $file }
  }
  # The SRAMs have a typical view only, which every corner reads.
  foreach file [glob $platform/lib/NLDM/fakeregfile_*.lib] { read_corner_liberty $name $file }
  foreach partition [split $::env(FLOW_PARTITIONS)] {
    read_corner_liberty $name $::env(FLOW_ROOT)/$partition/${partition}_$name.lib
  }
}
set code [dict get $corner_codes $corner]

# DESIGN
if {$::env(FLOW_INPUT) eq "netlist"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach file [vt_files $platform/lef/asap7sc7p5t_28_@_1x_220121a.lef] { read_lef $file }
  foreach file [glob $platform/lef/fakeregfile_*.lef] { read_lef $file }
  foreach partition [split $::env(FLOW_PARTITIONS)] {
    read_lef $::env(FLOW_ROOT)/$partition/$partition.lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
} else {
  read_db $::env(FLOW_INPUT)
}
# From the clock tree on, the constraints count port budgets from the registers' mean clock
# arrival, and clocks are propagated.
set ::clock_tree_built [expr {[info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE)}]
# A constraint that matches nothing stops the flow.
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
set empty_constraints [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found|does nothing}]
if {[llength $empty_constraints] > 0} {
  error "constraints that match nothing in $::env(FLOW_SDC): [lindex $empty_constraints 0]"
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
source $platform/setRC.tcl
if {$power_top_layer eq "M9"} {
  # The kit gives M8 and M9 no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
set_dont_use $dont_use
if {$::env(FLOW_INPUT) ne "netlist"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# OPTIMIZATION EFFORT
# A level that asks for more than the default effort takes the layout tool's own settings for it
# from the tool's hook file.
if {[info exists optimization_effort]} {
  if {![info exists ::env(FLOW_HOOKS)] || ![file exists $::env(FLOW_HOOKS)/optimization.tcl]} {
    error "$level asks for optimization effort $optimization_effort, and the layout tool has no optimization hook"
  }
  source $::env(FLOW_HOOKS)/optimization.tcl
  optimization_effort {*}$optimization_effort
}

proc blocks_of_master {pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
