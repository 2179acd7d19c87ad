source [file join [file dirname [info script]] queich_rrd.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that it gets a buffer tree and hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
# scan_en really has the 10 ns shift clock. Timed against clk here, its cycle is split between
# the top's distribution from the north edge (the top's budget, 200 ps) and each partition's own tree.
set_input_delay {*}$main -max 200 [get_ports scan_en]
set_input_delay {*}$main -min 0 [get_ports scan_en]
