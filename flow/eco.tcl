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
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only

# REPAIR
# The fillers make way for the new cells; only nets whose pins change are routed again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
filler_placement $filler_masters
global_connect
check_placement
detailed_route -output_drc $out_dir/5_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations

write_db $out_dir/5_eco.odb
write_def $out_dir/5_eco.def
