# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "LVT SLVT"}]
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt $vt_list {
  set tag [string map {VT {}} $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The constraints' port driver is an RVT buffer, read for timing and barred from use.
lappend slow_libs [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]
set fast_libs {}
foreach lib $slow_libs {
  set pattern [string map {_SS_ _FF_} [regsub {_nldm_.*$} [file tail $lib] {_nldm_*}]]
  lappend fast_libs [lindex [lsort [glob $platform_dir/lib/NLDM/$pattern]] 0]
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

proc read_libraries {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, for the stages that repair hold. The macros have one view, which
# serves both.
proc read_corner_libraries {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

# FLOORPLAN
set core_rows 892                ;# outline fixed at RTL freeze, 240.840 um
set core_sites 6664              ;# 359.856 um
set target_utilisation 0.56     ;# cells and macros over the core, from the synthesized netlist
set utilisation_tolerance 0.01
set core_margin 1.08            ;# die edge to core edge, 4 rows and 20 sites
set channel_width 11.0          ;# pin channel between the two macros of a pair
set min_channel_width 9.0
set max_channel_width 16.5
set macro_pair_gap 1.0            ;# between pairs too close for rows
set min_pair_gap 9.0             ;# room for rows between two macro halos
set min_band_height 40.0        ;# logic band between an outer macro row and the centre row
set macro_halo 2.0              ;# rows are cut this far from a macro
set macro_grid_halo 1.0         ;# core straps stop this far from a macro, inside the row cut so edge rails keep their vias
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set tap_rule 30.0               ;# kit rule: every cell within this distance of a tap

# PINS
set pin_hor_layer M4
set pin_ver_layer M5
set pin_corner_avoidance 3.0
set clock_pin_span 10.0         ;# clk_core and rst_core_n sit within this span around the south centre

set flow_dir [file dirname [file normalize [info script]]]

# Release 1.1 keeps every signal pin where release 1.0 placed it, so the chip's floorplan and the
# integration notes' pin table stay true. pins.tsv lists them; a pin missing from it stops the stage.
proc place_fixed_pins {} {
  set table [open [file join $::flow_dir pins.tsv]]
  set listed {}
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name layer x y width height
    if {[get_ports -quiet $name] eq ""} {
      error "Pins: $name of pins.tsv is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    lappend listed $name
  }
  close $table
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
      error "Pins: port [$bterm getName] has no place in pins.tsv"
    }
  }
  puts "Pins: [llength $listed] signal pins at their fixed places"
}

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set macro_m5_pitch 1.08
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set m8_resistance 8.4e-3        ;# the platform gives M8 and M9 no resistance
set m9_resistance 8.9e-3

# SCAN
set scan_master_prefix SDFH
set core_chains 8
set scan_domains {clk_core {0 1 2 3 4 5 6 7} clk_smp {8} clk_reg {9}}
set sync_first_stage {meta}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 32

# PLACEMENT
set place_threads 8
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M7
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# CLOCK TREE
set clock_root_master BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_wire_layer M5             ;# estimate clock wires as M5, far below the platform's default
set clock_layers M6-M7              ;# trunk and upper levels; leaf nets use the signal layers
set clock_max_slew 50               ;# ps at the slow corner, under the 60 ps limit at register pins
set sink_cluster_size 24
set sink_cluster_diameter 40
set macro_group_master BUFx16f_ASAP7_75t_SL
set macro_gate_pattern ICG*         ;# the clock gate in front of each macro clock pin
set register_delay_masters {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_channel_reach 20.0        ;# um; the clock pins of a facing pair are a channel apart
set macro_repeat_length 100.0      ;# um from the root to a row half before it gets a repeater
set macro_row_split 30.0            ;# um from the centre line to tell the three macro rows apart
set macro_lead 75                   ;# ps at the slow corner; about 45 ps at the fast one
set insertion_limit 380
set hold_margin 5
set setup_margin 5

# Setup and the functional hold checks are repaired with scan_en held low, as the functional mode has it:
# with scan_en left free the timer takes the scan flops' D setup from an arc that is about 20 ps shorter.
# Hold on the scan inputs is then repaired with scan_en free.
proc repair_setup_and_hold {setup_margin hold_margin} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# ROUTING
set routing_adjustment 0.25
set route_iterations 64
set filler_masters {}
foreach tag {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$tag
  }
}

# ECO
set eco_setup_margin 5
set eco_hold_margin 2
