# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its slacks are estimates and carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views are written without drivers, which would add the driver's delay to every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# PORTS
# Every port has 40% of the shift period.
set inputs [get_ports {alloc0_* alloc1_* done_valid[*] done_tag* rst_n scan_in*}]
set outputs [get_ports {free_valid[*] free_tag* rel0_* rel1_* scan_out*}]
set_input_delay {*}$main -max 4000 $inputs
set_input_delay {*}$main -min 0 $inputs
set_output_delay {*}$main -max 4000 $outputs
set_output_delay {*}$main -min 0 $outputs
