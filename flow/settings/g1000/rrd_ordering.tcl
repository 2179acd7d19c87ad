# FLOORPLAN
set utilization 0.56
set die_outline {171.936 88.560}        ;# the released outline, width and height
set aspect_ratio 2.0                  ;# width over height
set flop_area 0.3645                  ;# SDFHx1, after the scan swap
set other_cell_area 0.07
set growth 1.15                       ;# tree, repair and hold buffers after synthesis
set core_margin 1.08
set site asap7sc7p5t

# MACROS
set macro_pattern fakeregfile_*
set macro_edge north
set macro_keepout_x 0.54
set macro_keepout_y 0.54
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_room_density 0.5             ;# soft blockage on the pin side, sized at this fill

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30.0                    ;# farthest a cell centre may lie from a tap along its row

# PINS
set pin_hor_layer M4
set pin_ver_layer M5
set pins_north {rel0_* rel1_*}
set pins_south {clk rst_n scan_en scan_in* scan_out* done_* alloc0_* alloc1_*}
set pins_west {free_valid[0] free_valid[1] free_tag0* free_tag1*}
set pins_east {free_valid[2] free_valid[3] free_tag2* free_tag3*}

# POWER
set power_script power_partition.tcl
set power_pin_layer M6
set power_top_layer M6

# SCAN
set scan_chains 8
set scan_band_height 2.7              ;# rows of the serpentine that orders each chain
set scan_clock clk
set async_inputs {}

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set port_buffer_cell BUFx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFHQNx*_ASAP7_75t_L DFFHQNx*_ASAP7_75t_SL}  ;# scan flops of every threshold

# CLOCK TREE
set clock_wire_layer M5               ;# clock wires are estimated on M5, not at the platform's 51 ohm/um
set clock_root_cell BUFx12_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 70            ;# at the slow corner, for 60 ps at the typical one
set clock_cluster_size 24
set clock_insertion_target 240      ;# mean register insertion at the slow corner, both partitions
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_step 20
set macro_clock_pin_names {rclk wclk}
set sram_clock_buffer_cell BUFx8_ASAP7_75t_L  ;# a leaf of its own for each SRAM

# REPAIR
# The top's flat timing reads hold inside a partition a few ps worse than the partition alone.
set optimization_effort high         ;# more rounds of repair
set late_vt_cells {*_ASAP7_75t_SL}    ;# taken only by paths that still fail after a first repair
set vt_share {SL L 0.24 15}           ;# SLVT with 15 ps or more to LVT until SLVT is under 24%
set setup_margin 10
set hold_margin 10

# ROUTING
set route_adjustments {M2 0.5 M3 0.35}
set route_adjustment_default 0.2
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
