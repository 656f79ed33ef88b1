set_units -time ps -capacitance fF

# CLOCKS
# The tester drives all three clock ports at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_smp -period 10000 [get_ports clk_smp]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_smp clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_smp clk_reg}]

# MODE
# Shift mode holds both test pins high, so flops take their scan inputs and resets come straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so they take 10% either way.
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# SAMPLE PORT
# The functional ports keep their budgets, so that paths from and to them stay bounded in this mode.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 1400 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data[*]}]

# REPORT PORT
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 350 [get_ports rpt_ready]
set_input_delay {*}$outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$outside -max 350 [get_ports {rpt_valid rpt_last rpt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_last rpt_data[*]}]

# REGISTER PORT
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 4500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# TEST PORTS
# The tester launches scan_in and samples scan_out against the clock of each chain; all three clock ports
# run in phase at 100 MHz. Each side takes half the shift period.
# Chains 0 to 7 are clk_core's, chain 8 clk_smp's and chain 9 clk_reg's.
foreach {clock chains} {clk_core {0 1 2 3 4 5 6 7} clk_smp {8} clk_reg {9}} {
  set outside [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay {*}$outside -max 5000 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 5000 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
  }
}

# RESET INPUTS
# Each reset is asynchronous at the pin. It enters the first flop of its domain's synchroniser, bounded as
# in functional mode, and with scan_mode high it reaches the flops of its domain through the synchroniser's
# bypass. Those paths are bounded by the shift period.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_smp [get_ports rst_smp_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]

# rst_core_n into the core reset synchroniser.
set_max_delay 694.44 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_rst_core.meta*]

# rst_smp_n into the sample reset synchroniser.
set_max_delay 3125 -ignore_clock_latency -from [get_ports rst_smp_n] -to [get_cells u_rst_smp.meta*]

# rst_reg_n into the register reset synchroniser.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_cells u_rst_reg.meta*]

# Every reset pin through the scan bypass, and hold from the pins, which change at any time. With scan_mode
# high the bypass also carries the core and register reset states that cross to other domains, so those
# leave from the pins here and not from the synchronisers' last flops as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_reg_n}]

# SAMPLE FIFO CROSSINGS
# The crossings keep their functional bounds, which hold for the same wires in this mode.
# Every crossing ends in the first flop of a two-flop synchroniser or in a register that is loaded only once
# a synchronised pointer or level allows it. Hold across unrelated clocks means nothing, so it is cut. Setup is
# bounded by one core period, which keeps the skew between the bits of a Gray pointer under the period of
# either clock and lets data settle before the pointer that releases it has passed its synchroniser.

# Write pointer, Gray coded, into the core domain.
set_max_delay 694.44 -ignore_clock_latency -from [get_cells u_fifo.wgray*] -to [get_cells u_fifo.u_wptr_sync.meta*]
set_false_path -hold -from [get_cells u_fifo.wgray*] -to [get_cells u_fifo.u_wptr_sync.meta*]

# FIFO entries, read in the core domain only after the write pointer that covers them has been synchronised.
set_max_delay 694.44 -ignore_clock_latency -from [get_cells u_fifo.mem*] -to [get_cells u_fifo.r_data*]
set_false_path -hold -from [get_cells u_fifo.mem*] -to [get_cells u_fifo.r_data*]

# Write-side hold, a level, into the core domain.
set_max_delay 694.44 -ignore_clock_latency -from [get_cells u_fifo.w_hold_q*] -to [get_cells u_fifo.u_wside_sync.meta*]
set_false_path -hold -from [get_cells u_fifo.w_hold_q*] -to [get_cells u_fifo.u_wside_sync.meta*]

# Overflow toggle, a level, into the core domain.
set_max_delay 694.44 -ignore_clock_latency -from [get_cells u_fifo.ovf_toggle*] -to [get_cells u_fifo.u_ovf_sync.meta*]
set_false_path -hold -from [get_cells u_fifo.ovf_toggle*] -to [get_cells u_fifo.u_ovf_sync.meta*]

# Read pointer, Gray coded, into the sample domain.
set_max_delay 694.44 -ignore_clock_latency -from [get_cells u_fifo.rgray*] -to [get_cells u_fifo.u_rptr_sync.meta*]
set_false_path -hold -from [get_cells u_fifo.rgray*] -to [get_cells u_fifo.u_rptr_sync.meta*]

# REGISTER BRIDGE CROSSINGS
# The same rule as for the FIFO. The held request fields and the core's read data stay still for the whole
# handshake, from before the synchronised request or acknowledge lets the other side load them.

# Held request, a level, into the core domain.
set_max_delay 694.44 -ignore_clock_latency -from [get_cells u_bridge.req_held*] -to [get_cells u_bridge.u_req_sync.meta*]
set_false_path -hold -from [get_cells u_bridge.req_held*] -to [get_cells u_bridge.u_req_sync.meta*]

# Held request fields, loaded in the core domain after the request has been synchronised.
set_max_delay 694.44 -ignore_clock_latency -from [get_cells {u_bridge.write_held* u_bridge.addr_held* u_bridge.wdata_held*}] -to [get_cells {u_bridge.acc_write* u_bridge.acc_addr* u_bridge.acc_wdata*}]
set_false_path -hold -from [get_cells {u_bridge.write_held* u_bridge.addr_held* u_bridge.wdata_held*}] -to [get_cells {u_bridge.acc_write* u_bridge.acc_addr* u_bridge.acc_wdata*}]

# Core acknowledge, a level, into the register domain.
set_max_delay 694.44 -ignore_clock_latency -from [get_cells u_bridge.ack_core*] -to [get_cells u_bridge.u_ack_sync.meta*]
set_false_path -hold -from [get_cells u_bridge.ack_core*] -to [get_cells u_bridge.u_ack_sync.meta*]

# Core read data, loaded in the register domain after the acknowledge has been synchronised.
set_max_delay 694.44 -ignore_clock_latency -from [get_cells u_bridge.rdata_core*] -to [get_cells u_bridge.reg_rdata*]
set_false_path -hold -from [get_cells u_bridge.rdata_core*] -to [get_cells u_bridge.reg_rdata*]
