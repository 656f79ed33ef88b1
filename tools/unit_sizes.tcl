set top      $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set out_dir  $::env(UNIT_SIZES_DIR)
set lib_dir  $platform/lib/NLDM

# LIBRARIES
# As in synth.tcl: standard cells before the macros, and the RVT port driver read for timing only.
foreach vt $::env(VT_LIST) {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
  read_liberty $lib
}

# CELLS
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF*
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# UNITS
# Each unit keeps its border and is built in place with the times of the whole design, so that its cells
# can be counted. Nothing is optimised across a border, which moves the total a little away from the flat
# netlist of synth.tcl.
set_keep_hierarchy -in_place {*}$::env(UNITS)

# SOURCES
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# CONSTRAINTS
# The crossing and reset bounds name cells below top-level units by their flat names (u_fifo.wgray*). Inside a
# kept unit the border is written with a slash, so a copy of the constraints with that spelling is read,
# because the bounds would otherwise be lost and the crossings timed as one-cycle paths.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
regsub -all {(^|[\s\{])(u_[a-z_]+)\.} $text {\1\2/} text
set sdc_copy $out_dir/[file tail $::env(SDC_FILE)]
set file [open $sdc_copy w]
puts -nonewline $file $text
close $file
read_sdc -read_dir /opt/signoff $sdc_copy

# SYNTHESIS
synthesize

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 -format end > $out_dir/paths.txt
