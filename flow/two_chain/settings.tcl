source [file dirname [info script]]/../settings.tcl

# FLOORPLAN
set core_rows 668                ;# 180.360 um
set core_sites 5009              ;# 270.486 um
set macro_rows 2                 ;# north and south edges, one cell band between them

# PINS
# place_fixed_pins reads pins.tsv from flow_dir, so the part takes the table beside this file.
set flow_dir [file dirname [file normalize [info script]]]
