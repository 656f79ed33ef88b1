source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(LAYOUT_DB)

# Taps and fillers are written too, without supply pins.
write_verilog $::env(LAYOUT_NETLIST)
