source [file dirname [info script]]/settings.tcl

set out_dir $::env(FLOW_OUT)
set stage $::env(FINAL_FROM)

read_corner_libraries
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# VIEWS
# Written before the extraction, which drops the router's patches from the database.
write_db $out_dir/6_final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v

# ROUTING COMPLETENESS
# A signal net with two pins or more and no wire is unrouted.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set report [open $out_dir/6_final_route.txt w]
puts $report "unrouted nets [llength $unrouted]"
foreach name [lrange $unrouted 0 99] {
  puts $report "  $name"
}
close $report
puts "Route: [llength $unrouted] unrouted nets"

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef

# REPORTS
# Functional mode, scan_en held low, on the extracted wires.
set_case_analysis 0 [get_ports scan_en]
set timing $out_dir/6_final_timing.rpt
report_design_area
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format slack_only
}
report_checks -path_delay max -corner slow -format slack_only > $timing
report_checks -path_delay min -corner fast -format slack_only >> $timing
report_checks -path_delay min -corner slow -format slack_only >> $timing
report_tns >> $timing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $timing
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_latency -include_internal_latency >> $timing
