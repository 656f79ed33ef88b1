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

# PORT BUDGETS
# The clock arrival at the register that the sign-off command's at_mean_arrival picks for each clock's port
# budgets, and the slack at every port, for the stand-alone constraints. A stand-alone SDC reads the corner
# from this variable.
if {[info exists ::env(VIEW_SLACKS)]} {
  set ::${design}_corner $corner
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)

  if {[info exists ::env(VIEW_BUDGETS)]} {
    set budgets [open $::env(VIEW_BUDGETS) w]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set reference [at_mean_arrival $name]
      if {[llength $reference] != 4} {
        error "views: $name has no reference register on the routed block"
      }
      set pin [lindex $reference 3]
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $name] $text -> early late]} {
        error "views: no rising arrival of $name at [get_full_name $pin]"
      }
      puts $budgets "clock $name [get_full_name $pin] $early $late"
    }
    close $budgets
  }

  # A clock port's slack also covers the paths to the outputs, so it is listed apart from the inputs.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks [open $::env(VIEW_SLACKS) w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set kind [expr {$name in $clock_ports ? "clock" : [get_property $port direction]}]
    puts $slacks "port $name $kind [get_property $port slack_max] [get_property $port slack_min]"
  }
  foreach side {max min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 6]
    puts $slacks "worst $side [lindex $text end]"
  }
  close $slacks
}

# TIMING MODEL
# The SDC copy has no set_driving_cell, because the model would count the clock port's driver into every
# arc. The port budgets follow the extracted tree, so the wires come in before the constraints.
if {[info exists ::env(VIEW_LIB)]} {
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
