set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "Scan: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# SWAP
# Each flop becomes the SDFH of its drive and threshold, with its scan input left open
# until the chains are stitched. SDFH has only QN: DFFHQN keeps its polarity, and a Q flop
# gets an inverter behind QN.
set swapped 0
set inverted 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $old_name -> drive vt]} {
    set output QN
  } elseif {[regexp {^DFFHQ(x\d)_ASAP7_75t_(\w+)$} $old_name -> drive vt]} {
    set output Q
  } elseif {[regexp {^DFF} $old_name]} {
    error "Scan: [$inst getName] is a $old_name, which has no scan twin"
  } else {
    continue
  }
  set new_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    set new_master [$db findMaster SDFHx4_ASAP7_75t_$vt]
  }
  if {$new_master eq "NULL"} {
    error "Scan: no SDFH cell of threshold $vt is loaded"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set result [[$inst findITerm $output] getNet]
  set area_before [expr {$area_before + [$old_master getWidth] * [$old_master getHeight]}]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm SE] connect $scan_enable
  set area_after [expr {$area_after + [$new_master getWidth] * [$new_master getHeight]}]
  if {$output eq "QN"} {
    if {$result ne "NULL"} {
      [$scan_flop findITerm QN] connect $result
    }
  } else {
    set inverter_master [$db findMaster INVx2_ASAP7_75t_$vt]
    set inverse [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block $inverter_master ${name}_scan_q]
    [$inverter findITerm A] connect $inverse
    if {$result ne "NULL"} {
      [$inverter findITerm Y] connect $result
    }
    set area_after [expr {$area_after + [$inverter_master getWidth] * [$inverter_master getHeight]}]
    incr inverted
  }
  incr swapped
}

set dbu [$block getDbUnitsPerMicron]
puts [format "Scan: %d flops swapped for SDFH, %d of them with an inverter, cell area %+.1f um2" \
  $swapped $inverted [expr {double($area_after - $area_before) / $dbu / $dbu}]]
