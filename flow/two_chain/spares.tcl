source [file dirname [info script]]/settings.tcl

set out_dir $::env(FLOW_OUT)

read_corner_libraries
read_db $out_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The spares go in on the routed database, as in release 1.2's ECO, so the scan stitch and the clock tree
# never see them.
set added_cells {}
set tie_nets {}

# FILLERS
# Fillers make way for the spare groups. Those that no spare cell overlaps come back with their names and
# places.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "Spares: [llength $fillers] fillers taken out"

set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
}

# SPARE GROUPS
# Release 1.2's mix on release 1.2's grid. Grid points near a macro, in the pin channels or over the macro
# rows are skipped. Every input is tied low through the group's tie cell, outputs stay open, and the flop
# has its clock, scan and data pins tied, so it loads no clock tree and sits on no chain.
set spare_pitch_x 30.0              ;# um
set spare_pitch_y 24.3              ;# um, 90 rows
set spare_macro_clearance 8.0       ;# um, wider than half a pin channel
set spare_mix {INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 BUFx4f 1 SDFHx1 1}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set core [$block getCoreArea]
set clearance [expr {round($spare_macro_clearance * $dbu)}]
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
set groups 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    set clear_of_macros 1
    foreach box $macro_boxes {
      if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
          $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
        set clear_of_macros 0
        break
      }
    }
    if {!$clear_of_macros} {
      continue
    }
    set group [format "spare_%02d" $groups]
    set tie [odb::dbNet_create $block ${group}_low]
    lappend tie_nets $tie
    set cells [list ${group}_tie TIELOx1]
    foreach {cell count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells ${group}_[string tolower $cell]_$index $cell
      }
    }
    foreach {name cell} $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      if {$master eq "NULL"} {
        error "Spares: no cell ${cell}_ASAP7_75t_L is loaded"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {$cell eq "TIELOx1" && [$iterm isOutputSignal]} {
          $iterm connect $tie
        } elseif {$cell ne "TIELOx1" && [$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added_cells $inst
    }
    incr groups
  }
}
puts "Spares: $groups groups of [expr {[llength $added_cells] / max($groups, 1)}] cells"

# LEGALISATION
foreach {inst status} $start_status {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement 20
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}
check_placement

# FILLERS BACK
set new_boxes [lmap inst $added_cells {$inst getBBox}]
set kept 0
set lost 0
foreach filler $fillers {
  lassign $filler name cell x y orient
  set filler_master [$db findMaster $cell]
  set x_max [expr {$x + [$filler_master getWidth]}]
  set y_max [expr {$y + [$filler_master getHeight]}]
  set overlaps 0
  foreach box $new_boxes {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    incr lost
    continue
  }
  set inst [odb::dbInst_create $block $filler_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
filler_placement $filler_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
puts "Spares: $kept fillers kept, $lost under spare cells"

# ROUTING
# Only the tie nets are new; the router adds them and mends what the moved fillers disturb.
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $out_dir/7_spares_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations

# REPORT
set moved 0
foreach {inst status} $start_status {
  if {[$inst getPlacementStatus] ne $status} {
    incr moved
  }
}
set report [open $out_dir/7_spares.txt w]
puts $report "spare cells [llength $added_cells] in $groups groups"
puts $report "routed cells moved or set anew $moved"
foreach inst $added_cells {
  set box [$inst getBBox]
  puts $report [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

write_db $out_dir/7_spares.odb
write_def $out_dir/7_spares.def
