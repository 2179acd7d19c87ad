source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# CHECKS
tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[regexp {unconstrained endpoint} $unconstrained]} {
  error "unconstrained endpoints in $level"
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
