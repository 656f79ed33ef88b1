# The layout's constraints are the functional ones with scan_en left free, so that repair sees the paths
# into the scan inputs and mends their hold. Read this file in place: it finds func.sdc beside itself.
source [file join [file dirname [file normalize [info script]]] func.sdc]

# SCAN ENABLE
# scan_en is static within each mode and changes only between shift and capture. Its tree is bounded by the
# shift period, and hold from the pin is cut.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk_core [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
