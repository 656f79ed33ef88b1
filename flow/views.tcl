source [file dirname [info script]]/settings.tcl

set design $::env(DESIGN)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]

# LIBRARIES OF THE CORNER
# One corner a session. With several corners loaded, the fast model gets the slow corner's clock-to-output,
# which hides hold at the top. The macros have one view, which serves every corner.
set corner_libs {}
if {$corner eq "slow"} {
  set corner_libs $slow_libs
} elseif {$corner ne ""} {
  set process [dict get {typical TT fast FF} $corner]
  foreach lib $slow_libs {
    set pattern [string map [list _SS_ _${process}_] [regsub {_nldm_.*$} [file tail $lib] {_nldm_*}]]
    set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/$pattern]]
    if {![llength $found]} {
      error "views: no $process view for [file tail $lib]"
    }
    lappend corner_libs [lindex $found 0]
  }
}

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$corner ne ""} {
  foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)

# ABSTRACT
# Every layer that the block uses is blocked over its whole outline, so the top routes nothing across it.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# TIMING MODEL
# The SDC copy has no set_driving_cell, because the model would count the clock port's driver into every
# arc. The port budgets follow the extracted tree, so the wires come in before the constraints.
if {$corner ne ""} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  # Slack without the port drivers, which makes hold at the inputs look worse than the sign-off view.
  puts "Views: $corner corner"
  report_checks -path_delay min_max -format slack_only
  report_clock_latency
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
}
