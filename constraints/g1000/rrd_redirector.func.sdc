# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its slacks are estimates and carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Functional mode: scan multiplexers pass their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views are written without drivers, which would add the driver's delay to every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# NORTH INTERFACE
# Requests, refresh due, configuration and the reset come from top registers across the 8 um
# channel, and credits and outgoing tags go to top registers. The top side of a path takes
# about 170 ps (clock to output 70, one repeater and wire 60, derate 10, skew between the
# two trees 30), or 220 ps into a top register (wire 60, two gates 50, setup 50, derate 10,
# skew 30). Both budgets are 250 ps, which leaves the top some room in placing its registers.
set north_inputs [get_ports {req_valid req_bank[*] req_row[*] req_column[*] req_write req_wbuf[*] req_tag[*] refresh_due cfg_* rst_n}]
set north_outputs [get_ports {req_credit done_valid done_tag[*] unknown_tag}]
set_input_delay {*}$main -max 250 $north_inputs
set_input_delay {*}$main -min 0 $north_inputs
set_output_delay {*}$main -max 250 $north_outputs
set_output_delay {*}$main -min 0 $north_outputs

# SOUTH INTERFACE
# The command lane and completions run straight to the top's south pins, whose budget is 470 ps.
# The top's port buffer and wire add 75 ps and the skew between the trees 30 ps, so 580 ps.
set_output_delay {*}$main -max 580 [get_ports cmd_*]
set_output_delay {*}$main -min 0 [get_ports cmd_*]
set_input_delay {*}$main -max 580 [get_ports cpl_*]
set_input_delay {*}$main -min 0 [get_ports cpl_*]

# SCAN PORTS
set_input_delay {*}$main -max 400 [get_ports scan_in*]
set_input_delay {*}$main -min 0 [get_ports scan_in*]
set_output_delay {*}$main -max 400 [get_ports scan_out*]
set_output_delay {*}$main -min 0 [get_ports scan_out*]
