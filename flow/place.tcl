source [file dirname [info script]]/settings.tcl

set out_dir $::env(FLOW_OUT)

read_libraries
read_db $out_dir/2_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# TIMING MODEL
# The flow's constraints leave scan_en free, so that repair sees the scan paths. Clocks stay
# ideal until the tree is built: no latency, and the SDC's uncertainty and derates.
unset_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# FIRST GLOBAL PLACEMENT
# Wire length only, so that the pins and the scan chains can follow the cells.
global_placement -skip_io -density $place_density
write_db $out_dir/3_1_global_skip_io.odb

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl
place_fixed_pins
write_db $out_dir/3_2_scan.odb

# PORT BUFFERS
# Every switching port meets a buffer of its own, so that the logic behind it sees one known driver or load.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -incremental -density $place_density
write_db $out_dir/3_3_global.odb

# REPAIR
estimate_parasitics -placement
repair_design
write_db $out_dir/3_4_repair.odb

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

# New cells join the supply nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def

# REPORTS
# Holding scan_en low gives the functional mode's constraints.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set timing $out_dir/3_place_timing.rpt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing

# Static drop with the libraries' default activity at the slow corner, fed along the M9 straps
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}
