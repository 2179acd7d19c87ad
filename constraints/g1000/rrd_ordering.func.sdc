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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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

# FRONT END INTERFACE
# Allocations, completed tags and the reset come from top registers beside the west, east and
# south edges, and free tags go to the top's free-tag buffers. The top side of a path takes
# about 170 ps (clock to output 70, one repeater and wire 60, derate 10, skew between the two
# trees 30), or 220 ps into a top register (wire 60, two gates 50, setup 50, derate 10, skew 30).
# Both budgets are 250 ps, which leaves the top some room in placing its registers.
set front_inputs [get_ports {done_valid[*] done_tag* rst_n}]
set front_outputs [get_ports {free_valid[*] free_tag*}]
set_input_delay {*}$main -max 250 $front_inputs
set_input_delay {*}$main -min 0 $front_inputs
# The allocation inputs are not registered here, since each feeds the link, tail and record
# writes in the cycle it arrives. At 1 GHz the top must launch them from registers beside the
# partition's edge, within the 170 ps of the derivation and 30 ps of room.
set allocation_inputs [get_ports {alloc0_* alloc1_*}]
set_input_delay {*}$main -max 200 $allocation_inputs
set_input_delay {*}$main -min 0 $allocation_inputs
set_output_delay {*}$main -max 250 $front_outputs
set_output_delay {*}$main -min 0 $front_outputs

# RELEASES
# Releases run straight to the top's north pins, whose budget is 590 ps. The top's port buffer
# and wire add 75 ps and the skew between the trees 30 ps, so 700 ps.
set_output_delay {*}$main -max 700 [get_ports {rel0_* rel1_*}]
set_output_delay {*}$main -min 0 [get_ports {rel0_* rel1_*}]

# SCAN PORTS
set_input_delay {*}$main -max 400 [get_ports scan_in*]
set_input_delay {*}$main -min 0 [get_ports scan_in*]
set_output_delay {*}$main -max 400 [get_ports scan_out*]
set_output_delay {*}$main -min 0 [get_ports scan_out*]
