# Every DFFHQN becomes the SDFH of the same drive and Vt. SDFH has only QN, like DFFHQN,
# so the functional nets stay as they are. SE goes to scan_en and SI waits for the stitch.
# The database refuses swapMaster between cells with different pins, so each flop is made
# again under its own name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name at [$inst getName]"
  }
  set inst_name [$inst getName]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
set left [llength [lmap inst [$block getInsts] {expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
puts "Scan swap: $swapped flops now SDFH, $left plain flops left"
if {$left > 0} {
  error "$left flops in $level have no scan twin"
}
# Synthesis ties the test pin of the clock gates it infers low, so those registers would not shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "Scan swap: $gates clock gates have their test pin on scan_en"

global_connect
