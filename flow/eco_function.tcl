source [file dirname [info script]]/settings.tcl

set start_db $::env(ECO_START)
set out_dir $::env(FLOW_OUT)

read_corner_libraries
read_db $start_db
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  set cell [$::db findMaster ${name}_ASAP7_75t_$::eco_vt]
  if {$cell eq "NULL"} {
    error "ECO: no cell ${name}_ASAP7_75t_$::eco_vt is loaded"
  }
  return $cell
}

# The single instance that a pattern matches, or an error.
proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $pattern matches [llength $found] instances, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Each new cell and net is listed, so that the report and the wire clean-up can find them.
set added_cells {}
set touched_nets {}

proc add_cell {name cell connections} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: cannot create net $name"
  }
  lappend ::touched_nets $net
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# A new gate in front of a register's data pin: the old data net feeds the gate, the gate feeds the pin.
proc cut_data_pin {register name} {
  set data [[$register findITerm D] getNet]
  [$register findITerm D] disconnect
  set fresh [add_net $name]
  [$register findITerm D] connect $fresh
  touch $data
  return [list $data $fresh]
}

# FILLERS
# Fillers make way for the new cells. Those that no new cell overlaps come back afterwards with their
# names and places, so only the sites the new cells take change.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $fillers] fillers taken out"

# START CELLS
# Every cell of the start database is locked while the new cells are legalised, and gets its own status back.
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
}

# REGISTERS AND SIGNALS
# Found by query in the start database. The flops have an inverted output only, so each signal of the
# register access arrives inverted.
set eco_vt L
set access_request [find_one {u_bridge.acc_req$*}]
set access_write   [find_one {u_bridge.acc_write$*}]
set access_data0   [find_one {u_bridge.acc_wdata\\\[0\\\]$*}]
set request_n [pin_net $access_request QN]
set write_n   [pin_net $access_write QN]
set data0_n   [pin_net $access_data0 QN]
for {set bit 0} {$bit < 12} {incr bit} {
  set address_n($bit) [pin_net [find_one "u_bridge.acc_addr\\\\\\\[$bit\\\\\\\]\$*"] QN]
}
foreach net [concat $request_n $write_n $data0_n [lmap bit [array names address_n] {set address_n($bit)}]] {
  touch $net
}

# ADDRESS DECODE
# Word addresses 0x000 (ID) and 0x002 (STATUS) share the test of bits 11:2.
set page_high [add_net eco_page_high]
add_cell eco_page_high_and AND5x1 [list A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8) \
  E $address_n(7) Y $page_high]
set page_low [add_net eco_page_low]
add_cell eco_page_low_and AND5x1 [list A $address_n(6) B $address_n(5) C $address_n(4) D $address_n(3) \
  E $address_n(2) Y $page_low]
set request [add_net eco_request]
add_cell eco_request_inv INVx1 [list A $request_n Y $request]

# STATUS WRITE-ONE-TO-CLEAR
# RTL: reg_block drives overflow_clear for a write of STATUS with bit 0 set, and sample_fifo clears its
# overflow flag with it unless an overflow is detected in the same cycle; an edge of the overflow toggle
# while wside_rst is high is no overflow. Release 1.1's data input is D_old = ~rst & (overflow | event), so
# the new one is D = D_old & ((event & ~wside_rst) | (overflow & ~clear)).
set overflow [find_one {u_fifo.overflow$*}]
set overflow_n [pin_net $overflow QN]
set follower_n [pin_net [find_one {u_fifo.ovf_seen$*}] QN]
set synchronised_n [pin_net [find_one {u_fifo.u_ovf_sync.q$*}] QN]
set write_side_reset_n [pin_net [find_one {u_fifo.u_wside_sync.q$*}] QN]
foreach net [list $overflow_n $follower_n $synchronised_n $write_side_reset_n] {
  touch $net
}

set address1 [add_net eco_status_address1]
add_cell eco_status_address1_inv INVx1 [list A $address_n(1) Y $address1]
set status_select [add_net eco_status_select]
add_cell eco_status_select_and AND4x1 [list A $page_high B $page_low C $address1 D $address_n(0) Y $status_select]
set status_write [add_net eco_status_write]
add_cell eco_status_write_nor NOR3x1 [list A $request_n B $write_n C $data0_n Y $status_write]
set clear [add_net eco_status_clear]
add_cell eco_status_clear_and AND2x2 [list A $status_select B $status_write Y $clear]
set event [add_net eco_status_event]
add_cell eco_status_event_xor XOR2x1 [list A $synchronised_n B $follower_n Y $event]
set held [add_net eco_status_held]
add_cell eco_status_held_nor NOR2x1 [list A $overflow_n B $clear Y $held]
# wside_rst comes from the synchroniser at the west edge, about 190 um from the flag, so a buffer beside the
# synchroniser drives the long wire; left to the flop alone the net's slew was 351 ps against 320.
set write_side_far [add_net eco_status_write_side_reset_n]
add_cell eco_status_write_side_buf BUFx4f [list A $write_side_reset_n Y $write_side_far]
set next_value [add_net eco_status_next_value]
add_cell eco_status_next_value_ao AO21x1 [list A1 $event A2 $write_side_far B $held Y $next_value]
lassign [cut_data_pin $overflow eco_status_overflow_next] old_next new_next
add_cell eco_status_overflow_and AND2x2 [list A $old_next B $next_value Y $new_next]

# ID REVISION
# RTL: reg_block reads ID with REVISION (1) in bits 11:8, each bit from a tie cell of its own with one of
# the other value beside it, as tie_cell does. The read data register of bit 8 + b loads the tie's value
# on a read of address 0x000; every other load is the old one: D = D_old | (id_read & tie).
set revision 1
set id_page [add_net eco_revision_id_page]
add_cell eco_revision_id_page_and AND5x1 [list A $page_high B $page_low C $address_n(1) D $address_n(0) \
  E $write_n Y $id_page]
set id_read [add_net eco_revision_id_read]
add_cell eco_revision_id_read_and AND2x2 [list A $id_page B $request Y $id_read]
for {set b 0} {$b < 4} {incr b} {
  set prefix "u_regs.g_revision\\\[$b\\\].u_tie"
  set high [add_net "${prefix}.high"]
  set low [add_net "${prefix}.low"]
  add_cell "${prefix}.u_high" TIEHIx1 [list H $high]
  add_cell "${prefix}.u_low" TIELOx1 [list L $low]
  set value [expr {($revision >> $b) & 1 ? $high : $low}]
  set register [find_one "u_regs.local_rdata\\\\\\\[[expr {8 + $b}]\\\\\\\]\$*"]
  lassign [cut_data_pin $register "eco_revision_next$b"] old_next new_next
  add_cell "eco_revision_bit${b}_ao" AO21x1 [list A1 $id_read A2 $value B $old_next Y $new_next]
}
set function_cells [llength $added_cells]

# PLACES OF THE NEW LOGIC
# A new gate goes to the median of the cells that it connects to: the drivers of its inputs and the loads of
# its output, not every pin of those nets, so a wide net such as an address bit does not pull it away. The
# median keeps one far driver from dragging the gate along a long wire. Three rounds let the gates of a
# chain settle against each other, and the legaliser then finds free sites from there.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc neighbour_places {inst {side any}} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$side eq "input" && ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[$iterm isInputSignal] && ![$other isOutputSignal] || [$iterm isOutputSignal] && ![$other isInputSignal]} {
        continue
      }
      set box [$owner getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

# A buffer is a repeater at the source: it sits beside the driver of its input.
proc median_place {inst} {
  set places [neighbour_places $inst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set places [neighbour_places $inst input]
  }
  if {![llength $places]} {
    return {}
  }
  return [list [median [lmap place $places {lindex $place 0}]] [median [lmap place $places {lindex $place 1}]]]
}

set logic_cells [lsearch -all -inline -not -glob [lmap inst $added_cells {
  expr {[string match TIE* [[$inst getMaster] getName]] ? "tie" : $inst}
}] tie]
for {set round 0} {$round < 3} {incr round} {
  foreach inst $logic_cells {
    set place [median_place $inst]
    if {$place eq {}} {
      error "ECO: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}

# Each tie cell sits beside the gate that it feeds, and the open one of the other value beside its partner.
foreach inst $added_cells {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set place [median_place $inst]
  if {$place eq {}} {
    set name [$inst getName]
    set other [expr {[string match *u_high $name] ? "u_low" : "u_high"}]
    set partner [$block findInst [regsub {u_(high|low)$} $name $other]]
    if {$partner eq "NULL"} {
      error "ECO: [$inst getName] connects to no cell and has no partner"
    }
    set place [median_place $partner]
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# SPARE CELLS
# Groups on a grid over the logic bands; grid points near a macro, in the pin channels or over the macro
# rows are skipped. Every input is tied low through the group's tie cell, outputs stay open, and the flop
# has its clock, scan and data pins tied, so it loads no clock tree and sits on no chain.
set spare_pitch_x 30.0              ;# um
set spare_pitch_y 24.3              ;# um, 90 rows
set spare_macro_clearance 8.0       ;# um, wider than half a pin channel
set spare_mix {INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 BUFx4f 1 SDFHx1 1}
set spare_cells_per_group 11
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
    set tie [add_net ${group}_low]
    add_cell ${group}_tie TIELOx1 [list L $tie]
    foreach {cell count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [add_cell ${group}_[string tolower $cell]_$index $cell {}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      }
    }
    foreach inst [lrange $added_cells end-$spare_cells_per_group end] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr groups
  }
}
set spare_cells [expr {[llength $added_cells] - $function_cells}]
puts "ECO: $function_cells cells of the change, $groups spare groups of [expr {$spare_cells_per_group + 1}] cells"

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
# A filler comes back where no new cell overlaps it; the gaps left are filled anew.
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
global_connect
check_placement
puts "ECO: $kept fillers kept, $lost under new cells"

# ROUTING
# Only the nets that the change touched lose their wires; the router adds the new ones.
global_route -start_incremental
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/7_function_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations

# REPORT
set moved 0
foreach {inst status} $start_status {
  if {[$inst getPlacementStatus] ne $status} {
    incr moved
  }
}
set report [open $out_dir/7_function.txt w]
puts $report "cells added $function_cells for the change, $spare_cells spare cells in $groups groups"
puts $report "start cells moved or set anew $moved"
puts $report "nets rerouted [llength $touched_nets]"
foreach inst $added_cells {
  set box [$inst getBBox]
  puts $report [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

write_db $out_dir/7_function.odb
write_def $out_dir/7_function.def
