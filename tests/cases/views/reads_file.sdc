set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# PORTS
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {din[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {din[*] rst_n}]
set_output_delay {*}$outside -max 400 [get_ports dout]
set_output_delay {*}$outside -min 0 [get_ports dout]

# EXCEPTIONS
foreach part [glob -nocomplain [file dirname [info script]]/tile_*.sdc] {
  read_sdc $part
}
set budgets [open tile_budgets.txt]
