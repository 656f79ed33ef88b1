lassign $argv report table_file
set top $::env(DESIGN)
set lanes $::env(LANES)
set lane_units $::env(LANE_UNITS)
set shared_units $::env(SHARED_UNITS)
set fields {cells flops inverters area macros}

proc add_to {name key value} {
  upvar $name table
  if {[dict exists $table $key]} {
    set value [expr {[dict get $table $key] + $value}]
  }
  dict set table $key $value
}

# CELLS BY MODULE
# Macros are counted apart from the standard cells. The design's own total closes the report.
set module ""
set in_submodules 0
set design_cells ""
set children [dict create]
set counts [dict create]
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    set in_submodules 0
    if {$module ne "design hierarchy"} {
      foreach field $fields {
        dict set counts $module $field 0
      }
    }
  } elseif {$module eq "design hierarchy"} {
    if {$design_cells eq ""} {
      regexp {^\s+(\d+)\s+[0-9.]+ cells$} $line -> design_cells
    }
  } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
    set in_submodules 1
  } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> number name]} {
    dict lappend children $module $name $number
  } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> number area cell] && $cell ne "cells"} {
    set entry [dict get $counts $module]
    if {[string match fake* $cell]} {
      add_to entry macros $number
    } else {
      add_to entry cells $number
      add_to entry area $area
      if {[string match DFF* $cell]} {
        add_to entry flops $number
      } elseif {[string match INV* $cell]} {
        add_to entry inverters $number
      }
    }
    dict set counts $module $entry
  }
}
close $file

if {$design_cells eq ""} {
  error "unit_table: $report has no total for the design"
}

# CELLS BY UNIT
# A module built in several places is written in variants (fft, fft$1, reg_block__1f2e). Each module's own
# cells are counted once for every place, which the lists of submodules give from the top down.
proc place {module number} {
  add_to ::places $module $number
  if {[dict exists $::children $module]} {
    foreach {child count} [dict get $::children $module] {
      place $child [expr {$number * $count}]
    }
  }
}
set places [dict create]
place $top 1

set totals [dict create]
foreach module [dict keys $counts] {
  if {![dict exists $places $module]} {
    error "unit_table: module $module is not placed in $top"
  }
  set unit [regsub {(__[0-9a-f]+)?(\$v?[0-9]+)?$} $module {}]
  set number [dict get $places $module]
  add_to totals $unit/places $number
  foreach field $fields {
    add_to totals $unit/$field [expr {$number * [dict get $counts $module $field]}]
  }
}

proc values_of {unit} {
  set values {}
  foreach field $::fields {
    if {![dict exists $::totals $unit/$field]} {
      error "unit_table: unit $unit has no cells of its own"
    }
    lappend values [dict get $::totals $unit/$field]
  }
  return $values
}

proc sum {lists} {
  set result {0 0 0 0 0}
  foreach values $lists {
    set next {}
    foreach a $result b $values {
      lappend next [expr {$a + $b}]
    }
    set result $next
  }
  return $result
}

proc row {name places values} {
  lassign $values cells flops inverters area macros
  return [format "%-18s  %-6s  %-7.0f  %-6.0f  %-9.0f  %-10.0f  %.0f" $name $places $cells $flops $inverters \
    $area $macros]
}

# TABLE
# Lane units are summed over their places, and the lane's line divides them by the lane count.
set rule "==================  ======  =======  ======  =========  ==========  ======"
set rows [list $rule "unit                places  cells    flops   inverters  area (um2)  macros" $rule]
set lane_values {}
foreach unit $lane_units {
  lappend lane_values [values_of $unit]
  lappend rows [row $unit [dict get $totals $unit/places] [lindex $lane_values end]]
}
set shared_values {}
foreach unit [concat $shared_units [list $top]] {
  lappend shared_values [values_of $unit]
  set name [expr {$unit eq $top ? "top level" : $unit}]
  lappend rows [row $name [dict get $totals $unit/places] [lindex $shared_values end]]
}

set per_lane {}
foreach value [sum $lane_values] {
  lappend per_lane [expr {$value / double($lanes)}]
}
set total [sum [concat $lane_values $shared_values]]
lappend rows "" [row "a lane" "" $per_lane] [row "shared" "" [sum $shared_values]] [row "total" "" $total] $rule

# Every cell of the design must have landed in exactly one unit.
lassign $total cells flops inverters area macros
if {$cells + $macros != $design_cells} {
  error "unit_table: the units hold [expr {$cells + $macros}] cells and macros, the design $design_cells"
}

set file [open $table_file w]
puts $file [join $rows \n]
close $file
puts [join $rows \n]
