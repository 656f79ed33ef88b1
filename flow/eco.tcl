source [file dirname [info script]]/settings.tcl

set out_dir $::env(FLOW_OUT)

read_corner_libraries
read_db $out_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_eco_before.spef
read_spef $out_dir/5_eco_before.spef
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
unset_case_analysis [get_ports scan_en]

# REPAIR
# The fillers make way for the new cells and come back before a last detailed route, which mends any wire
# that they meet.
remove_fillers
# Setup and the functional hold checks are repaired with scan_en held low, as the functional mode has it:
# with scan_en left free the timer takes the scan flops' D setup from an arc that is about 20 ps shorter.
# Hold on the scan inputs is then repaired with scan_en free.
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/eco_repair.tcl
} else {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  detailed_placement
  global_route -end_incremental
}
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
filler_placement $filler_masters
global_connect
check_placement
detailed_route -output_drc $out_dir/5_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations

write_db $out_dir/5_eco.odb
write_def $out_dir/5_eco.def
