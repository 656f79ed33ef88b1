set platform $::env(PLATFORM_DIR)
set out_dir  $::env(TIMING_DIR)

# LIBRARIES
# Standard cells first, so the session takes their units (ps, fF).
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef]] {
  read_lef $lef
}

foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach lib [lsort [glob $platform/lib/NLDM/fakeram*.lib $platform/lib/NLDM/fakeregfile*.lib]] {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# CHECKS
# Ideal clocks and no wires: a first look at the netlist, not a sign-off figure.
check_setup -verbose > $out_dir/check_setup.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/paths_max.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/paths_min.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $out_dir/ends_max.txt

# SUMMARY
# The worst path of each group, for setup and for hold.
set summary [open $out_dir/summary.txt w]
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set names {}
    foreach side {startpoint_clock endpoint_clock} {
      set clock [get_property $path $side]
      lappend names [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }
    set group [expr {[lindex $names 0] eq [lindex $names 1] ? [lindex $names 1] : [join $names ">"]}]
    set end [get_full_name [get_property $path endpoint]]
    puts $summary "$delay $group [format %.1f [get_property $path slack]] $end"
  }
}
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack_cmd max]]"
close $summary
