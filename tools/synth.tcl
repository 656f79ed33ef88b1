set top      $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set out_dir  $::env(SYNTH_DIR)
set lib_dir  $platform/lib/NLDM

# LIBRARIES
# The slow corner. The first file sets the units, so standard cells (ps, fF) come before the macros (ns, pF).
foreach vt $::env(VT_LIST) {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# The port driver of the constraints is an RVT buffer. Its library is read for timing and barred below.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

foreach lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
  read_liberty $lib
}

# CELLS
# Flops stay DFFHQN, whose SDFH twins take the scan swap. DFFHQx4 has no scan twin, and the other
# sequential cells are latches, clock gates or flops with an asynchronous control.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF*
}

# REGISTERS
# Registers keep their names and polarity, so the sign-off RTL check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# SOURCES
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
