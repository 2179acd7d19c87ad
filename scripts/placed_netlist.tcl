set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $file
}
read_def $::env(PLACED_DEF)

# Outputs that the reference leaves out are taken off this copy too.
set block [ord::get_db_block]
foreach name $::env(DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $name [$bterm getName]] || [string match "$name\\\[*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# Taps and fill have no function.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
