set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, through buffers, inverters
# and clock gates.
set clock_roots [dict create]

proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set root {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq {}} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  if {$root eq {}} {
    error "Scan: no clock port drives net [$net getName]"
  }
  dict set ::clock_roots $net $root
  return $root
}

set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  if {![string match ${scan_master_prefix}* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "Scan: [$inst getName] has no clock"
  }
  dict lappend flops_by_domain [clock_root $clock] $inst
}
foreach domain [dict keys $flops_by_domain] {
  if {![dict exists $scan_domains $domain]} {
    error "Scan: [llength [dict get $flops_by_domain $domain]] flops are clocked by $domain, which has no chains"
  }
}

# ORDER
# Each domain's flops are cut into stripes of equal count from west to east, one a chain.
# A chain runs up the west half of its stripe and back down the east half, so that both
# of its ends are near the scan ports on the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list into count pieces whose lengths differ by one at most.
proc split_even {items count} {
  set pieces {}
  set total [llength $items]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    lappend pieces [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

proc is_sync_first_stage {inst} {
  set leaf [lindex [split [string map {\\ {} / .} [$inst getName]] .] end]
  regsub {\$.*$} $leaf {} leaf
  regsub {(_reg)?(\[\d+\])?$} $leaf {} leaf
  return [expr {$leaf in $::sync_first_stage}]
}

set chains [dict create]
dict for {domain indices} $scan_domains {
  if {![dict exists $flops_by_domain $domain]} {
    error "Scan: no flop is clocked by $domain"
  }
  set points {}
  foreach inst [dict get $flops_by_domain $domain] {
    lappend points [list $inst {*}[centre $inst]]
  }
  set stripes [split_even [lsort -integer -index 1 $points] [llength $indices]]
  foreach index $indices stripe $stripes {
    lassign [split_even $stripe 2] west east
    set order {}
    foreach point [lsort -integer -index 2 $west] {
      lappend order [lindex $point 0]
    }
    foreach point [lsort -integer -decreasing -index 2 $east] {
      lappend order [lindex $point 0]
    }

    # A chain must not end on a synchroniser's first stage.
    if {[is_sync_first_stage [lindex $order end]]} {
      for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
        if {![is_sync_first_stage [lindex $order $position]]} {
          break
        }
      }
      if {$position < 0} {
        error "Scan: chain $index holds only synchroniser first stages"
      }
      set last [lindex $order end]
      lset order end [lindex $order $position]
      lset order $position $last
    }
    dict set chains $index [list $domain $order]
  }
}

# STITCHING
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $report "# chain clock length, then the flops from scan_in to scan_out; every SDFH stage inverts"
dict for {index chain} $chains {
  lassign $chain domain order
  set previous [port_net scan_in\[$index\]]
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      error "Scan: [$inst getName] is stitched already"
    }
    $input connect $previous
    set previous [output_net $inst]
  }

  # The scan output leaves its tie cell for the last flop of the chain.
  set port [$block findBTerm scan_out\[$index\]]
  set old_net [$port getNet]
  $port connect $previous
  if {$old_net ne "NULL"} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "chain $index $domain [llength $order]"
  foreach inst $order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  puts "Scan: chain $index on $domain, [llength $order] flops, ends on [[lindex $order end] getName]"
}
close $report

# SCAN ENABLE TREE
# The loads of scan_en are split by location into clusters, each behind a buffer, level by
# level. The tree is kept from repair, which otherwise rebuilds it as a deep chain of buffers.
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
if {$buffer_master eq "NULL"} {
  error "Scan: buffer $scan_enable_buffer is not loaded"
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of points along its longer side until every piece holds at most limit points.
proc clusters {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  lassign [split_even $sorted 2] low high
  return [concat [clusters $low $limit] [clusters $high $limit]]
}

set root [port_net scan_en]
set tree {}
set level 0
set buffers 0
while {[llength [$root getITerms]] > $scan_enable_fanout} {
  incr level
  set points [lmap iterm [$root getITerms] {iterm_point $iterm}]
  set index 0
  foreach cluster [clusters $points $scan_enable_fanout] {
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    set x 0
    set y 0
    foreach point $cluster {
      [lindex $point 0] connect $net
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    lappend tree $buffer $net
    incr index
    incr buffers
  }
}
# The buffers stay as built, and repair may still put repeaters on their long nets to meet the slew limit.
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
}
global_connect
puts "Scan: scan_en drives $buffers buffers in $level levels, at most $scan_enable_fanout loads each"
