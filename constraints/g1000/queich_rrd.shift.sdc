# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# The register port's reset is held inactive too.
set_case_analysis 1 [get_ports csr_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]

# CLK PORTS
set main_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] cpl*}]
set main_outputs [get_ports {req0_ready req1_ready rel0_* rel1_* cmd*}]
set_input_delay {*}$main -max 4000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 4000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# CSR_CLK PORTS
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {csr_ack csr_rdata[*]}]

# SCAN PORTS
set main_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main -max 4000 $main_chains_in
set_input_delay {*}$main -min 0 $main_chains_in
set_output_delay {*}$main -max 4000 $main_chains_out
set_output_delay {*}$main -min 0 $main_chains_out
set_input_delay {*}$register_port -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_port -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[8]}]

# CLK AND CSR_CLK CROSSINGS
# The functional crossings stay in place while the chains shift, and are bounded as in functional mode.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks csr_clk] -to [get_clocks clk]
# Hold is not checked between the asynchronous clocks, because the receiving side samples at any phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
