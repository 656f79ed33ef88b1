source [file dirname [info script]]/settings.tcl

set out_dir $::env(FLOW_OUT)

read_corner_libraries
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

# PATHS THROUGH THE NEW LOGIC
# Functional mode, as the final reports: the worst setup path at the slow corner and the worst hold path at
# the fast corner through the output of each gate that the ECO added.
set_case_analysis 0 [get_ports scan_en]
set report $out_dir/eco_paths.rpt
set gates [get_cells {eco_*}]
if {[llength $gates] == 0} {
  error "ECO paths: no eco_* cell in the design"
}
set pins [get_pins -of_objects $gates -filter "direction == output"]
report_checks -path_delay max -corner slow -through $pins -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 1 > $report
report_checks -path_delay min -corner fast -through $pins -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -through $pins -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -corner fast -through $pins -format full_clock_expanded -digits 1 >> $report
puts "ECO paths: [llength $gates] gates, report in $report"
