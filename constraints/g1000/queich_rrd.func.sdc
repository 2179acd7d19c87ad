# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: scan multiplexers pass their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]

# REQUEST PORTS
set request_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$main -max 530 $request_inputs
set_input_delay {*}$main -min 0 $request_inputs
set_output_delay {*}$main -max 530 [get_ports {req0_ready req1_ready}]
set_output_delay {*}$main -min 0 [get_ports {req0_ready req1_ready}]

# RELEASE PORTS
set_output_delay {*}$main -max 590 [get_ports {rel0_* rel1_*}]
set_output_delay {*}$main -min 0 [get_ports {rel0_* rel1_*}]

# COMMAND LANES
set_output_delay {*}$main -max 470 [get_ports cmd*]
set_output_delay {*}$main -min 0 [get_ports cmd*]

# COMPLETIONS
set_input_delay {*}$main -max 470 [get_ports cpl*]
set_input_delay {*}$main -min 0 [get_ports cpl*]

# REGISTER PORT
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {csr_ack csr_rdata[*]}]

# SCAN PORTS
# Chains 0 to 7 hold clk flops and chain 8 the csr_clk flops, each at 40% of its clock.
set main_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main -max 400 $main_chains_in
set_input_delay {*}$main -min 0 $main_chains_in
set_output_delay {*}$main -max 400 $main_chains_out
set_output_delay {*}$main -min 0 $main_chains_out
set_input_delay {*}$register_port -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_port -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and csr_rst_n are asynchronous and reach only the first stage of their own synchronizer.
# Each is held to one clk period so that it settles before the second stage samples it.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n csr_rst_n}]
# The raw resets have no hold check, because the synchronizer may take either edge in any cycle.
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# CLK AND CSR_CLK CROSSINGS
# The clocks are asynchronous. Each register access crosses as one four-phase level handshake:
# the request level and its acknowledge level each pass a two-stage rrd_sync, and the words beside
# them (the register values towards clk; STATUS and commit pending towards csr_clk) are held from
# before the level rises until the other side's level answers. Each synchronized reset is
# synchronized again in the other domain. One clk period bounds each held word's skew against its
# level, so the word has settled before the level leaves the second synchronizer stage.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks csr_clk] -to [get_clocks clk]
# Hold is not checked between the asynchronous clocks, because the receiving side samples at any phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
