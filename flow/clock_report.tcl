source [file dirname [info script]]/settings.tcl

set table_path $::env(CLOCK_TABLE)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

# DESIGN
read_corner_libraries
read_def $::env(CLOCK_DEF)
source $platform_dir/setRC.tcl

# The SPEF is read before the constraints, so that their port delays sit on the extracted clock. A load that
# the constraints set afterwards is timed wrongly until the SPEF is read again, which touches the output ports
# alone, neither the clock network nor the SRAM inputs.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "spef [file tail $spef], one extraction for both corners"
} else {
  # The estimate follows the routing layers, which a DEF does not carry. Without them the latency at the slow
  # corner came out 15% over what the tree stage reports.
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "placement estimate as in the tree stage, no SPEF"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
}

# TABLE
set table [open $table_path.tmp w]
puts $table "parasitics\t$parasitics"
puts $table "sdc\t[file tail $::env(SDC_FILE)]"

# CLOCK PINS
# Every register clock pin, and the clock pins of every macro, which the set of registers may leave out.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set macro_clock_pins {}
foreach inst [get_cells -quiet -filter "ref_name =~ fakeram_*" *] {
  lappend macro_clock_pins [get_pins [get_full_name $inst]/clk]
}
foreach inst [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *] {
  lappend macro_clock_pins [get_pins [get_full_name $inst]/wclk] [get_pins [get_full_name $inst]/rclk]
}
set macro_names {}
foreach pin $macro_clock_pins {
  dict set clock_pins [get_full_name $pin] $pin
  lappend macro_names [get_full_name $pin]
}
puts $table "macros\t[llength $macro_clock_pins] clock pins"

# LATENCY
# Rising edge only, the active edge of every register and macro here. Early and late arrivals carry the
# constraints' derates, and the source edge is at 0.
set corners {slow fast}
set arrival [dict create]
dict for {name pin} $clock_pins {
  set kind [expr {$name in $macro_names ? "macro" : "register"}]
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
    foreach {all clock early late} $found {
      puts $table "latency\t$clock\t$corner\t$kind\t$name\t$early\t$late"
      dict set arrival $corner $name [expr {($early + $late) / 2.0}]
    }
    if {$found eq ""} {
      puts $table "unclocked\t$corner\t$kind\t$name"
    }
  }
}
foreach port {clk_core clk_smp clk_reg} {
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_ports $port]]
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      puts $table "port\t$clock\t$corner\t$port\t$early\t$late"
    }
  }
}

# SRAM INPUTS
set macro_inputs {}
foreach pin $macro_clock_pins {
  set inst [get_full_name [get_property $pin instance]]
  foreach input [get_pins -quiet $inst/*_in*] {
    if {$input ni $macro_inputs} {
      lappend macro_inputs $input
    }
  }
}
puts $table "inputs\t[llength $macro_inputs] macro input pins"
foreach corner $corners {
  set paths [find_timing_paths -path_delay min -scenes $corner -to $macro_inputs -group_path_count 1000000 \
    -endpoint_path_count 1]
  set timed {}
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    puts $table "hold\t$corner\t$name\t[get_property $path slack]"
    lappend timed $name
  }
  foreach input $macro_inputs {
    set name [get_full_name $input]
    if {$name ni $timed} {
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
      set source [expr {$drivers eq "" ? "none" : [get_property [get_property [lindex $drivers 0] instance] ref_name]}]
      puts $table "untimed\t$corner\t$name\t$source"
    }
  }
}

# Cells of the hold repair between the registers and the SRAM inputs.
foreach cell [get_fanin -to $macro_inputs -only_cells -flat] {
  set name [get_full_name $cell]
  if {[regexp {^hold[0-9]+$} $name]} {
    puts $table "hold_cell\t$name\t[get_property $cell ref_name]"
  }
}
puts $table "hold_cells_design\t[llength [get_cells -quiet hold*]]"

# MACRO CLOCK LEAD
# The mean arrival at the clock pins of the registers that feed the inputs of a macro clock pin, minus the
# arrival at that pin. Arrivals are taken midway between early and late, which cancels the derates. wclk and
# rclk of a register file each take their own inputs.
foreach pin $macro_clock_pins {
  set inst [get_full_name [get_property $pin instance]]
  set port [get_name $pin]
  set pattern [dict get {clk *_in* wclk w*_in* rclk r*_in*} $port]
  set starts [get_fanin -to [get_pins $inst/$pattern] -startpoints_only -flat]
  set registers {}
  foreach start $starts {
    set name [get_full_name $start]
    if {[dict exists $clock_pins $name] && $name ni $macro_names} {
      lappend registers $name
    }
  }
  foreach corner $corners {
    set sum 0.0
    set count 0
    foreach name $registers {
      if {[dict exists $arrival $corner $name]} {
        set sum [expr {$sum + [dict get $arrival $corner $name]}]
        incr count
      }
    }
    set name [get_full_name $pin]
    if {$count == 0 || ![dict exists $arrival $corner $name]} {
      puts $table "lead\t$corner\t$name\tnone\t0"
    } else {
      set lead [expr {$sum / $count - [dict get $arrival $corner $name]}]
      puts $table "lead\t$corner\t$name\t[format %.3f $lead]\t$count"
    }
  }
}

puts $table "end"
close $table
file rename -force $table_path.tmp $table_path
