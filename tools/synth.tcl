lassign $argv top sources sdc netlist reports
set options [lrange $argv 5 end]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, RVT first because the first file sets the units (ps, fF). Partition views and
# SRAMs come last.
read_liberty $::env(STD_LIBERTY)
foreach {key value} $options {
  if {$key eq "lib"} { read_liberty $value }
}
read_liberty $::env(MACRO_LIBERTY)
read_lef $::env(LEF_FILES)

# CELLS
# The platform's small and fractional drives stay barred. Flops must have a scan twin with the
# same clock edge: the flow swaps DFFHQNxN for SDFHxN, so DFFHQx4, the falling-edge, set-reset
# and latch cells are barred, and so are the scan cells themselves until that swap. Flops and
# clock gates are RVT only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL TIE*_ASAP7_75t_L TIE*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SOURCES
set files {}
set channel [open $sources]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
set read_options [list -top $top]
foreach {key value} $options {
  if {$key eq "blackbox"} { lappend read_options -blackbox $value }
  if {$key eq "reset"} { set_reset_inputs $value }
}
read_rtl {*}$read_options {*}$files

# REGISTERS
# Every register of the RTL keeps its name and polarity, also where it is constant or equal to
# another, so that the layout can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Inferred gates get their test pin tied low; the scan step connects it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 16

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $reports/stages
write_hints $reports/hints
write_netlist $netlist
write_register_record $reports/registers.tsv

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
