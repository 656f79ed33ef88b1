source [file dirname [info script]]/settings.tcl

set out_dir $::env(FLOW_OUT)

read_corner_libraries
read_db $out_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE CLOCK ROOTS
# clk_core enters at the south edge and runs as one trunk to the die centre. There it drives two buffers,
# one for the registers' tree and one for the macros' tree. The macros' views have only a typical corner and
# need their clock well before the registers that feed them, for hold, so their tree is kept apart and
# shallow.
set port_net [[$block findBTerm clk_core] getNet]
$port_net setSigType CLOCK
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc root_buffer {name x y} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $::block [$::db findMaster $::clock_root_master] ${name}_buffer]
  [$inst findITerm A] connect $::port_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

set sinks [$port_net getITerms]
set root_net [root_buffer clk_core_root $centre_x $centre_y]

# The registers' root gets more stages, which buy the macros their lead.
set delay_net $root_net
set stage 0
foreach master $register_delay_masters {
  set delay_inst [odb::dbInst_create $block [$db findMaster $master] clk_core_delay_buffer_$stage]
  set input $delay_net
  set delay_net [odb::dbNet_create $block clk_core_registers_$stage]
  $delay_net setSigType CLOCK
  [$delay_inst findITerm A] connect $input
  [$delay_inst findITerm Y] connect $delay_net
  incr stage
  $delay_inst setLocation $centre_x [expr {$centre_y - round(2 * $stage * 0.27 * $dbu)}]
  $delay_inst setPlacementStatus PLACED
}
set macro_net [root_buffer clk_core_macros $centre_x [expr {$centre_y + round(2 * 0.27 * $dbu)}]]

# MACRO CLOCK GATES
# Every macro clock pin hangs on a clock gate of its own. The gates join the macros' tree, and each is
# moved to its macro's clock pin in the pin channel, where legalisation finds it a site.
proc gated_macro_pin {iterm} {
  set inst [$iterm getInst]
  if {![string match $::macro_gate_pattern [[$inst getMaster] getName]]} {
    return ""
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return ""
  }
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return $load
    }
  }
  return ""
}

set macro_pins {}
set gate_pins {}
foreach iterm $sinks {
  $iterm disconnect
  set pin [gated_macro_pin $iterm]
  if {$pin ne ""} {
    $iterm connect $macro_net
    lappend gate_pins $iterm
    lappend macro_pins $pin
    lassign [$pin getAvgXY] found x y
    set gate [$iterm getInst]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  } elseif {[[[$iterm getInst] getMaster] isBlock]} {
    error "Clock: macro clock pin [$iterm getName /] has no clock gate of its own"
  } else {
    $iterm connect $delay_net
  }
}
puts "Clock: [llength $macro_pins] macro clock pins behind [llength $gate_pins] gates on their own tree"

# TREES
# The registers' trees first. The macros' tree is built on its own afterwards, with clusters as wide as a
# macro row, so that it stays a few levels deep.
set register_nets [list [$delay_net getName]]
foreach port {clk_smp clk_reg} {
  lappend register_nets [[[$block findBTerm $port] getNet] getName]
}
set cts_args [list -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -apply_ndr root_only -clk_nets $register_nets]
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/cts_args.tcl
}
set_max_transition -clock_path $clock_max_slew [all_clocks]
clock_tree_synthesis {*}$cts_args

set_propagated_clock [all_clocks]

# MACRO TREE
# Two levels below the root buffer: the clock gates in each macro pin channel, and a buffer for each half
# of a macro row, at the middle of its channels, that feeds them. A row half far from the root gets a
# repeater half way, because wire delay does not shrink at the fast corner as buffer delay does, and the
# lead is needed there. The gates stand where release 1.0 had a buffer in each channel, so the tree keeps
# its depth.
proc place_buffer {master name input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells ${name}_buffer]
  return $net
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set channels {}
foreach iterm $gate_pins {
  lassign [$iterm getAvgXY] found x y
  set joined 0
  for {set index 0} {$index < [llength $channels]} {incr index} {
    lassign [lindex $channels $index] points members
    lassign [centre $points] cx cy
    if {abs($x - $cx) + abs($y - $cy) < $macro_channel_reach * $dbu} {
      lset channels $index [list [concat $points [list [list $x $y]]] [concat $members [list $iterm]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend channels [list [list [list $x $y]] [list $iterm]]
  }
}

set groups [dict create]
foreach channel $channels {
  lassign $channel points members
  lassign [centre $points] cx cy
  set row [expr {$cy > $centre_y + $macro_row_split * $dbu ? "north" : ($cy < $centre_y - $macro_row_split * $dbu ? "south" : "centre")}]
  set half [expr {$cx < $centre_x ? "west" : "east"}]
  dict lappend groups ${row}_$half [list $cx $cy $members]
}

set index 0
dict for {group entries} $groups {
  set points {}
  foreach entry $entries {
    lappend points [lrange $entry 0 1]
  }
  lassign [centre $points] gx gy
  set feed $macro_net
  set length [expr {(abs($gx - $centre_x) + abs($gy - $centre_y)) / double($dbu)}]
  if {$length > $macro_repeat_length} {
    set feed [place_buffer $macro_group_master clk_core_macros_${group}_repeater $macro_net \
      [expr {($gx + $centre_x) / 2}] [expr {($gy + $centre_y) / 2}]]
  }
  set group_net [place_buffer $macro_group_master clk_core_macros_$group $feed $gx $gy]
  foreach entry $entries {
    lassign $entry cx cy members
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $group_net
    }
    incr index
  }
}
foreach iterm $gate_pins {
  set_dont_touch [get_cells [[$iterm getInst] getName]]
}
puts "Clock: macro tree of [dict size $groups] row halves over $index pin channels"
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which the tree has now set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $out_dir/4_cts_latency.rpt
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
write_db $out_dir/4_1_tree.odb

# MACRO CLOCK LEAD
# The lead of each macro clock pin over the mean clock of the registers that feed the macro, at the slow
# corner.
set leads {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set arrivals {}
  foreach start [get_fanin -to [get_pins [$inst getName]/*] -startpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_property $start instance]]/CLK]
    if {$clock_pin ne ""} {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend leads [expr {$mean - [get_property [get_pins [$iterm getName /]] arrival_max_rise]}]
}
set leads [lsort -real $leads]
puts [format "Clock: macro clock lead at the slow corner %.1f to %.1f ps over %d pins" \
  [lindex $leads 0] [lindex $leads end] [llength $leads]]
set macro_inputs {}
foreach iterm $macro_pins {
  lappend macro_inputs {*}[get_pins -quiet [[$iterm getInst] getName]/*_in*]
}
puts "Clock: hold at the macro inputs before repair, fast corner"
report_checks -path_delay min -corner fast -to $macro_inputs -format slack_only

# REPAIR
repair_setup_and_hold $setup_margin $hold_margin
detailed_placement
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set timing $out_dir/4_cts_timing.rpt
report_design_area
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format slack_only
}
report_tns
report_checks -path_delay max -corner slow -format slack_only > $timing
report_checks -path_delay min -corner fast -format slack_only >> $timing
report_tns >> $timing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $timing
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1 >> $timing
