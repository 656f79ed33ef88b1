set "::so::activity(clk_core)" {2.88e+09 0.500023}
set "::so::activity(clk_reg)" {2.00034e+08 0.499985}
set "::so::activity(clk_smp)" {6.39924e+08 0.50013}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.g_64x64.u_macro.rclk)" {1.8087e+09 0.314026}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.g_64x64.u_macro.ren_in)" {1.76631e+06 0.628016}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.g_64x64.u_macro.wclk)" {2.88e+09 0.500023}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.g_64x64.u_macro.wen_in)" {9.04348e+08 0.314008}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.u_read_gate.u_cell.CLK)" {2.88e+09 0.500023}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.u_read_gate.u_cell.ENA)" {1.76631e+06 0.628016}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.u_read_gate.u_cell.GCLK)" {1.8087e+09 0.314026}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.u_read_gate.u_cell.SE)" {0 0}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.u_write_gate.u_cell.CLK)" {2.88e+09 0.500023}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.u_write_gate.u_cell.ENA)" {9.04348e+08 0.314008}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.u_write_gate.u_cell.GCLK)" {2.88e+09 0.500023}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d128.u_write_gate.u_cell.SE)" {0 0}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d512.u_gate.u_cell.CLK)" {2.88e+09 0.500023}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d512.u_gate.u_cell.ENA)" {8.83153e+06 0.628016}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d512.u_gate.u_cell.GCLK)" {2.88e+09 0.500023}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d512.u_gate.u_cell.SE)" {0 0}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d512.u_macro.ce_in)" {8.83153e+06 0.628016}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d512.u_macro.clk)" {2.88e+09 0.500023}
set "::so::activity(g_lane\[0\].u_lane.u_fft.u_d512.u_macro.we_in)" {9.04348e+08 0.314008}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
