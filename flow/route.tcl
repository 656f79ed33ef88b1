source [file dirname [info script]]/settings.tcl

set out_dir $::env(FLOW_OUT)

read_corner_libraries
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use_cells

# GLOBAL ROUTE
global_route -congestion_report_file $out_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
write_db $out_dir/5_1_global.odb

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_setup_and_hold $setup_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_2_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
write_db $out_dir/5_2_repair.odb

# FILLERS
# Fillers and decaps go in before the detailed route, so that the router sees their shapes.
filler_placement $filler_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $out_dir/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations
write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
