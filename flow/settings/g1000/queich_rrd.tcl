# FLOORPLAN
set utilization 0.56                  ;# reported for the top's own cells, not sized by it
set flop_area 0.3645
set other_cell_area 0.07
set growth 1.15
set core_margin 1.08
set site asap7sc7p5t

# PARTITIONS
set partition_row rrd_redirector      ;# along the south edge, west to east by instance name
set partition_above rrd_ordering      ;# centred above the row
set channel 8.0                       ;# between partitions, at most 10
set die_margin 4.0                    ;# die edge to the partitions
# The ordering partition closes M2 to M6 across the middle, so the front end's east-west wires
# share the channel under it with the strip above it. The strip is widened for them.
set die_margin_north 13.0
set partition_keepout 0.54

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30.0

# PINS
set pin_hor_layer M4
set pin_ver_layer M5
set pins_north {clk rst_n scan_en rel0_* rel1_*}  ;# over the ordering partition, whose releases leave north
set pins_north_west {scan_in* scan_out* csr_* req0_*}
set pins_north_east {req1_*}
set north_west_span 0.3               ;# share of the north edge from its west end, up to the ordering partition
set north_east_span 0.3               ;# the same from the east end
set lane_pins {cmd@_* cpl@_*}         ;# @ is the lane, placed under u_redirector_@
set pins_follow_cells 0                ;# the pins are the released ones

# POWER
set power_script power_top.tcl
set power_top_layer M9

# SCAN
set scan_chains 8
set scan_band_height 2.7
set scan_clock clk
set scan_extra_clock csr_clk          ;# its flops form the last chain
set async_inputs {rst_n csr_rst_n}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
# The channel under the ordering partition carries the front end's east-west wires to the
# partitions' pins, so the cells placed in it are held to 40%.
set density_limits {{112.8 58.32 355.1 66.96 40}}
set partition_input_registers {u_ordering alloc*}  ;# registers beside the ordering partition's unregistered inputs
set port_buffer_cell BUFx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFHQNx*_ASAP7_75t_L DFFHQNx*_ASAP7_75t_SL SDFHx*_ASAP7_75t_L SDFHx*_ASAP7_75t_SL}

# CLOCK TREE
set clock_wire_layer M5               ;# clock wires are estimated on M5, not at the platform's 51 ohm/um
set clock_root_cell BUFx12_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 70            ;# at the slow corner, for 60 ps at the typical one
set clock_cluster_size 24

# REPAIR
set setup_margin 10
set hold_margin 5

# ROUTING
# Over the partitions only M7 is open, so every east-west wire of the front end runs in the
# channel under the ordering partition or in the margins, which need their full capacity.
set route_adjustments {M2 0.2}
set route_adjustment_default 0.05
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
