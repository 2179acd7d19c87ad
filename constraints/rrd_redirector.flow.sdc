source [file join [file dirname [info script]] rrd_redirector.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that it gets a buffer tree and hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$main -max 470 [get_ports scan_en]
set_input_delay {*}$main -min 0 [get_ports scan_en]
