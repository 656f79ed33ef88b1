source [file dirname [info script]]/settings.tcl

set out_dir $::env(FLOW_OUT)

# DESIGN
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE SIZE
# The row count is four more than a multiple of eight, as in the block, which puts the M4 pins of the
# north row's macros on tracks when they are flush with the top edge.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set ram_height 42.0

set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set min_height [expr {2 * $ram_height + $min_band_height}]
if {$core_height < $min_height || $core_rows % 8 != 4} {
  error "Floorplan: core height $core_height um ($core_rows rows) does not hold two macro rows and a band of $min_band_height um with the pins on tracks"
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2 (%d), core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area [llength $macros] $core_width $core_height $die_width $die_height [expr {100 * $utilisation}]]

# MACRO ROLES
proc plain_name {inst} {
  return [string map {\\ {} / .} [$inst getName]]
}

set roles [dict create]
foreach inst $macros {
  set name [plain_name $inst]
  if {[regexp {^g_lane\[0\]\.u_lane\.u_ibuf\.(?:.*\.)?g_chain\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.(?:.*\.)?u_macro$} $name -> chain bank]} {
    set key ibuf/$chain/$bank
  } elseif {[regexp {^g_lane\[0\]\.u_lane\.u_fft\.(?:.*\.)?u_d(\d+)\.(?:.*\.)?u_macro$} $name -> delay]} {
    set key fft/$delay
  } elseif {[regexp {^g_lane\[0\]\.u_lane\.u_power\.(?:.*\.)?g_chain\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.(?:.*\.)?u_macro$} $name -> chain bank]} {
    set key power/$chain/$bank
  } elseif {[regexp {^g_lane\[0\]\.u_lane\.u_corr\.(?:.*\.)?u_even\.(?:.*\.)?u_macro$} $name]} {
    set key even
  } elseif {[regexp {^u_reftab\.(?:.*\.)?g_bank\[(\d+)\]\.u_bank\.(?:.*\.)?u_macro$} $name -> bank]} {
    set key ref/$bank
  } else {
    error "Floorplan: macro $name has no place in the floorplan"
  }
  if {[dict exists $roles $key]} {
    error "Floorplan: macros [[dict get $roles $key] getName] and $name both match $key"
  }
  dict set roles $key $inst
}

# MACRO ROWS
# Each pair is west then east. The west macro is mirrored (MY) so that both face the channel between
# them. Neither row is flipped, so the south row has its read-data pins at the die edge and its address
# and clock pins toward the cell band. The north row runs from the input buffer over the FFT's larger register files to half the bin
# state. The south row runs from the FFT's SRAM and smaller register files over the other half of the bin
# state to the correlator and the reference table, so each row's macros sit beside the logic that uses them.
set north_row {
  {ibuf/0/0 ibuf/1/0} {ibuf/0/1 ibuf/1/1} {ibuf/0/2 ibuf/1/2} {fft/256 fft/128}
  {power/0/0 power/1/0} {power/0/1 power/1/1}
}
set south_row {
  {fft/64 fft/32} {fft/512 power/0/2} {power/1/2 power/0/3} {power/1/3 even}
  {ref/0 ref/1} {ref/2 ref/3}
}

set placed_keys [concat {*}$north_row {*}$south_row]
foreach key [dict keys $roles] {
  if {$key ni $placed_keys} {
    error "Floorplan: macro [[dict get $roles $key] getName] ($key) is in neither macro row"
  }
}
foreach key $placed_keys {
  if {![dict exists $roles $key]} {
    error "Floorplan: the netlist has no macro for $key"
  }
}

proc pair_insts {pair} {
  return [lmap key $pair {dict get $::roles $key}]
}

proc macro_width {pairs} {
  set width 0.0
  foreach pair $pairs {
    foreach inst [pair_insts $pair] {
      set width [expr {$width + double([[$inst getMaster] getWidth]) / $::dbu}]
    }
  }
  return $width
}

# PINS ON TRACKS
# A macro flush with the south edge has its M4 pins half a track off in R0 and MY, whatever the row
# count, so the south row stands 0.024 um clear of the core edge. A register file shorter than a
# multiple of the track pitch stands clear of the north edge by the rest, under 0.05 um.
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set m4_origin [expr {double($m4_origin) / $dbu}]
set m4_step [expr {double($m4_step) / $dbu}]

# The first M4 shape of a signal pin, which the track placement of both directions reads
proc m4_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return $box
        }
      }
    }
  }
  error "Floorplan: [$master getName] has no M4 signal pin"
}

proc pin_centre {master} {
  set box [m4_pin $master]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The lowest position at or above y (up) or the highest at or below it (down) that puts the pins on tracks
proc on_track {y direction master} {
  set offset [expr {$::m4_origin - [pin_centre $master]}]
  set steps [expr {($y - $offset) / $::m4_step}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$offset + $steps * $::m4_step}]
}

proc off_track {inst} {
  set y [expr {double([lindex [$inst getLocation] 1]) / $::dbu}]
  set pin [expr {$y + [pin_centre [$inst getMaster]] - $::m4_origin}]
  set phase [expr {fmod($pin, $::m4_step)}]
  return [expr {min($phase, $::m4_step - $phase) > 0.0005}]
}

# A pin column on an M5 track gets its via right on the pin, and the via's M4 enclosure breaks the
# end-of-line rule against the macro's supply bar, so each macro moves east until its pins lie half way
# between two M5 tracks.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

proc pin_column {master} {
  set box [m4_pin $master]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc between_tracks {x orient master} {
  set column [pin_column $master]
  if {$orient eq "MY"} {
    set column [expr {[$master getWidth] - $column}]
  }
  set phase [expr {($x + $column - $::m5_origin) % $::m5_step}]
  return [expr {($::m5_step / 2 - $phase + $::m5_step) % $::m5_step}]
}

# Positions are kept in database units, so that abutting macros neither overlap nor part.
proc place_row {pairs x channel gap edge} {
  set x [expr {round($x * $::dbu)}]
  set channel [expr {round($channel * $::dbu)}]
  set gap [expr {round($gap * $::dbu)}]
  foreach pair $pairs {
    foreach inst [pair_insts $pair] orient {MY R0} {
      set master [$inst getMaster]
      set height [expr {double([$master getHeight]) / $::dbu}]
      if {$edge eq "south"} {
        set y [on_track $::core_bottom up $master]
      } else {
        set y [on_track [expr {$::core_top - $height}] down $master]
      }
      incr x [between_tracks $x $orient $master]
      place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $::dbu}] [format %.3f $y]] \
        -orientation $orient -exact
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      if {$orient eq "MY"} {
        incr x $channel
      }
    }
    incr x $gap
  }
  return [expr {double($x) / $::dbu}]
}

# Channels start at the nominal width and take the row's spare length, up to half again that width, and
# the rest goes to equal gaps between the pairs. Gaps too narrow for rows beside the macro halos go to
# the channels as well, all but a small gap that keeps the pairs apart when a macro moves onto its half
# track. Each macro may move east by up to one M5 pitch for that.
set track_reserve [expr {double($m5_step) / $dbu}]
set row_channels {}
set row_gaps {}
foreach row [list $north_row $south_row] edge {north south} {
  set pairs [llength $row]
  set spare [expr {$core_width - [macro_width $row] - 2 * $pairs * $track_reserve}]
  set channel [expr {min($spare / $pairs, $max_channel_width)}]
  if {($spare - $pairs * $channel) / ($pairs - 1) < $min_pair_gap} {
    set channel [expr {($spare - ($pairs - 1) * $macro_pair_gap) / $pairs}]
  }
  set channel [expr {floor($channel / 0.001) * 0.001}]
  if {$channel < $channel_width} {
    error "Floorplan: $edge channels of $channel um are below $channel_width um; widen the outline"
  }
  set gap [expr {floor(($spare - $pairs * $channel) / ($pairs - 1) / 0.001) * 0.001}]
  place_row $row $core_left $channel $gap $edge
  lappend row_channels $channel
  lappend row_gaps $gap

  # The east end of the row is flush with the core edge, so that no sliver of row is left beside it.
  # Its pins face west across its channel, so the half-track rule gives way here.
  set inst [lindex [pair_insts [lindex $row end]] end]
  set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
  set x [expr {$core_right - double([[$inst getMaster] getWidth]) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

set off_track 0
foreach inst $macros {
  incr off_track [off_track $inst]
}
puts [format "Floorplan: %d macros with M4 pins off the tracks" $off_track]
puts [format "Floorplan: north channels %.3f um with gaps of %.3f um, south channels %.3f um with gaps of %.3f um" \
  [lindex $row_channels 0] [lindex $row_gaps 0] [lindex $row_channels 1] [lindex $row_gaps 1]]
foreach row [list $north_row $south_row] edge {north south} {
  set line "Floorplan: $edge row"
  foreach pair $row {
    foreach inst [pair_insts $pair] {
      set box [$inst getBBox]
      append line [format " %.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
    append line " |"
  }
  puts $line
}

# PINS
# The regions repeat the pin table's spans. place_fixed_pins sets every pin from the table.
set band [list [expr {$core_bottom + $ram_height}] [expr {$core_top - $ram_height}]]
set centre_x [expr {$die_width / 2}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge [expr {min($from, $to)}] [expr {max($from, $to)}]]
}

set_io_pin_constraint -pin_names [ports_matching {smp_* clk_smp rst_smp_n}] -region [span left {*}$band]
set_io_pin_constraint -pin_names [ports_matching {rpt_*}] -region [span right {*}$band]
set_io_pin_constraint -pin_names [ports_matching {reg_* clk_reg rst_reg_n}] \
  -region [span top [expr {$centre_x - $die_width / 4}] [expr {$centre_x + $die_width / 4}]]
set_io_pin_constraint -pin_names [ports_matching {clk_core rst_core_n}] \
  -region [span bottom [expr {$centre_x - $clock_pin_span / 2}] [expr {$centre_x + $clock_pin_span / 2}]]
set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region bottom:*

place_fixed_pins

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row piece beside a macro can be left without a tap; give each one a tap at its middle.
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= $x_low && $x < $x_high} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set site_dbu [$site getWidth]
  set x [expr {$x_low + (($x_high - $x_low - [$tap getWidth]) / 2 / $site_dbu) * $site_dbu}]
  set inst [odb::dbInst_create $block $tap PHY_CHANNEL_TAP_$added]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  incr added
}
set taps 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    incr taps
  }
}
puts "Floorplan: [llength [$block getRows]] row pieces, $taps taps, $added of them added in row pieces that had none"

write_def $out_dir/1_1_floorplan.def

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
