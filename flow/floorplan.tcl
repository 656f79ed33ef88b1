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
# The outline was fixed at RTL freeze from the synthesised area. Its row count is 4 more than a multiple
# of 8, so that macros flush with the top and bottom edges have their M4 pins on tracks.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set ram_height 42.0
set ram_width 16.72

set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set min_height [expr {3 * $ram_height + 2 * $min_band_height}]
set min_width [expr {7 * (2 * $ram_width + $min_channel_width)}]
if {$core_height < $min_height || $core_width < $min_width || $core_rows % 8 != 4} {
  error "Floorplan: core $core_width x $core_height um ($core_rows rows) does not hold the macro rows ($min_width x $min_height) with their pins on tracks"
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
# Instances are found by name, whatever the netlist's separator and escapes.
proc plain_name {inst} {
  return [string map {\\ {} / .} [$inst getName]]
}

set roles [dict create]
foreach inst $macros {
  set name [plain_name $inst]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_ibuf\.(?:.*\.)?g_chain\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.(?:.*\.)?u_macro$} $name -> lane chain bank]} {
    set key ibuf/$lane/$chain/$bank
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_fft\.(?:.*\.)?u_d(\d+)\.(?:.*\.)?u_macro$} $name -> lane delay]} {
    set key fft/$lane/$delay
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_power\.(?:.*\.)?g_chain\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank\.(?:.*\.)?u_macro$} $name -> lane chain bank]} {
    set key power/$lane/$chain/$bank
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_corr\.(?:.*\.)?u_even\.(?:.*\.)?u_macro$} $name -> lane]} {
    set key even/$lane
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
# A pair is a list of two role keys, west then east; the west macro is mirrored
# so that both face the channel between them.
proc pair_insts {pair} {
  set insts {}
  foreach key $pair {
    if {[dict exists $::roles $key]} {
      lappend insts [dict get $::roles $key]
    }
  }
  return $insts
}

proc span_width {pairs channel} {
  set width 0.0
  foreach pair $pairs {
    foreach inst [pair_insts $pair] {
      set width [expr {$width + double([[$inst getMaster] getWidth]) / $::dbu}]
    }
    set width [expr {$width + $channel}]
  }
  return $width
}

# M4 pins sit on tracks when the macro's pin centres, mirrored or not, fall on the track grid.
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set m4_origin [expr {double($m4_origin) / $dbu}]
set m4_step [expr {double($m4_step) / $dbu}]

proc pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        }
      }
    }
  }
  error "Floorplan: [$master getName] has no M4 signal pin"
}

proc on_track {y orient master} {
  set height [expr {double([$master getHeight]) / $::dbu}]
  set pin [pin_centre $master]
  if {$orient in {MX R180}} {
    set offset [expr {$::m4_origin + $pin - $height}]
  } else {
    set offset [expr {$::m4_origin - $pin}]
  }
  return [expr {round(($y - $offset) / $::m4_step) * $::m4_step + $offset}]
}

proc off_track {inst} {
  set y [expr {double([lindex [$inst getLocation] 1]) / $::dbu}]
  set snapped [on_track $y [$inst getOrient] [$inst getMaster]]
  return [expr {abs($y - $snapped) > 0.0005}]
}

# The macros' M4 pins end a few nanometres from their supply bars. A pin column that lies on an M5 track
# gets its via right on the pin, whose M4 enclosure then breaks the end-of-line rule against the bar, so
# each macro moves right until its pins lie half way between two M5 tracks.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

proc pin_column {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  error "Floorplan: [$master getName] has no M4 signal pin"
}

proc between_tracks {x orient master} {
  set column [pin_column $master]
  if {$orient in {MY R180}} {
    set column [expr {[$master getWidth] - $column}]
  }
  set phase [expr {($x + $column - $::m5_origin) % $::m5_step}]
  return [expr {($::m5_step / 2 - $phase + $::m5_step) % $::m5_step}]
}

# Positions are kept in database units, so that abutting macros neither overlap nor part.
proc place_pairs {pairs x channel gap y_mode y orients} {
  set x [expr {round($x * $::dbu)}]
  set channel [expr {round($channel * $::dbu)}]
  set gap [expr {round($gap * $::dbu)}]
  foreach pair $pairs {
    set insts [pair_insts $pair]
    set side 0
    foreach inst $insts {
      set master [$inst getMaster]
      set height [expr {double([$master getHeight]) / $::dbu}]
      set orient [lindex $orients [expr {[llength $insts] == 2 ? $side : 1}]]
      switch $y_mode {
        bottom { set y_macro $y }
        top    { set y_macro [expr {$y - $height}] }
        centre { set y_macro [on_track [expr {$y - $height / 2}] $orient $master] }
      }
      incr x [between_tracks $x $orient $master]
      set location [list [expr {double($x) / $::dbu}] [format %.3f $y_macro]]
      place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      if {$side == 0} {
        incr x $channel
      }
      incr side
    }
    incr x $gap
  }
  return [expr {double($x) / $::dbu}]
}

proc lane_row {lane} {
  set pairs {}
  foreach bank {0 1 2} {
    lappend pairs [list ibuf/$lane/0/$bank ibuf/$lane/1/$bank]
  }
  foreach bank {0 1 2 3} {
    lappend pairs [list power/$lane/0/$bank power/$lane/1/$bank]
  }
  return $pairs
}

set fft_pairs {}
foreach delay {512 256 128 64 32} {
  lappend fft_pairs [list fft/0/$delay fft/1/$delay]
}
set table_pairs {{even/0 ref/0} {ref/1 ref/2} {ref/3 even/1}}

# Outer rows give their spare width to the channels, up to half again the nominal
# width, and the rest to equal gaps between the pairs. Gaps too narrow for rows beside
# the macro halos go to the channels as well, all but a small gap that keeps the pairs
# apart when a macro moves onto its half track.
set outer_pairs [llength [lane_row 0]]
# Each macro may move right by up to one M5 pitch to put its pins between tracks.
set track_reserve [expr {double($m5_step) / $dbu}]
set outer_spare [expr {$core_width - [span_width [lane_row 0] 0.0] - 2 * $outer_pairs * $track_reserve}]
set outer_channel [expr {min($outer_spare / $outer_pairs, $max_channel_width)}]
if {($outer_spare - $outer_pairs * $outer_channel) / ($outer_pairs - 1) < $min_pair_gap} {
  set outer_channel [expr {($outer_spare - ($outer_pairs - 1) * $macro_pair_gap) / $outer_pairs}]
}
set outer_channel [expr {floor($outer_channel / 0.001) * 0.001}]
if {$outer_channel < $min_channel_width} {
  error "Floorplan: outer channels of $outer_channel um are below $min_channel_width um"
}
set outer_gap [expr {floor(($outer_spare - $outer_pairs * $outer_channel) / ($outer_pairs - 1) / 0.001) * 0.001}]
place_pairs [lane_row 0] $core_left $outer_channel $outer_gap top $core_top {MY R0}
place_pairs [lane_row 1] $core_left $outer_channel $outer_gap bottom $core_bottom {R180 MX}

# The east end of each outer row is flush with the core edge, so that no sliver of row is left beside it.
# Its pins face west across its channel, so the half-track rule gives way here.
foreach lane {0 1} {
  set inst [lindex [pair_insts [lindex [lane_row $lane] end]] end]
  set box [$inst getBBox]
  set x [expr {$core_right - double([[$inst getMaster] getWidth]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [$inst getOrient] -exact
  $inst setPlacementStatus FIRM
}

# The centre row leaves equal gaps at the die centre and at the east end.
set centre_y [expr {($core_bottom + $core_top) / 2}]
set fft_width [span_width $fft_pairs $channel_width]
set table_width [span_width $table_pairs $channel_width]
set fft_width [expr {$fft_width + ([llength $fft_pairs] - 1) * $macro_pair_gap}]
set table_width [expr {$table_width + ([llength $table_pairs] - 1) * $macro_pair_gap}]
set spare [expr {$core_width - $fft_width - $table_width - 2 * ([llength $fft_pairs] + [llength $table_pairs]) * $track_reserve}]
if {$spare < 0} {
  error "Floorplan: the centre row is $spare um too wide"
}
place_pairs $fft_pairs $core_left $channel_width $macro_pair_gap centre $centre_y {MY R0}
set table_x [expr {round(($core_left + $fft_width + $spare / 2) / 0.001) * 0.001}]
place_pairs $table_pairs $table_x $channel_width $macro_pair_gap centre $centre_y {MY R0}

set off_track 0
foreach inst $macros {
  incr off_track [off_track $inst]
}
puts [format "Floorplan: %d macros with M4 pins off the tracks" $off_track]
puts [format "Floorplan: outer channels %.3f um with gaps of %.3f um, centre channels %.3f um, centre gaps %.3f um" \
  $outer_channel $outer_gap $channel_width [expr {$spare / 2}]]

# PINS
# place_fixed_pins sets every pin, yet these regions must stay. The database keeps them, and global
# placement ends differently without them. check_floorplan.py holds the placed pins to the same spans.
set north_band [list [expr {$core_top - $ram_height}] [expr {$centre_y + $ram_height / 2}]]
set south_band [list [expr {$centre_y - $ram_height / 2}] [expr {$core_bottom + $ram_height}]]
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

# Each lane's samples enter beside its own band.
set lane0_samples {}
set lane1_samples {}
foreach name [ports_matching {smp_data*}] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 64} {
    lappend lane0_samples $name
  } else {
    lappend lane1_samples $name
  }
}
set_io_pin_constraint -pin_names [concat $lane0_samples [ports_matching {smp_valid clk_smp rst_smp_n}]] \
  -region [span left {*}$north_band]
if {[llength $lane1_samples]} {
  set_io_pin_constraint -pin_names $lane1_samples -region [span left {*}$south_band]
}
set_io_pin_constraint -pin_names [ports_matching {rpt_*}] \
  -region [span right [lindex $south_band 1] [lindex $north_band 0]]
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
puts "Floorplan: [llength [$block getRows]] row pieces, $added taps added in row pieces that had none"

write_def $out_dir/1_1_floorplan.def

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
