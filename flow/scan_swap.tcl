# every flop becomes its scan twin here; scan_stitch.tcl wires SE and SI after the first placement
set twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4 SDFLx4
}

set db [ord::get_db]
set block [ord::get_db_block]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  if { $net ne "NULL" } {
    [$inst findITerm $pin] connect $net
  }
}

set swapped {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF\w+|ASYNC_DFF\w+)_ASAP7_75t_(\w+)$} $master -> base flavour] } {
    continue
  }
  if { ![dict exists $twins $base] } {
    lappend unscanned "[$inst getName] ($master)"
    continue
  }
  set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$flavour"]
  if { $twin eq "NULL" } {
    utl::error FLW 921 "scan: no scan twin for $master"
  }

  set name [$inst getName]
  set d [pin_net $inst D]
  set clock [pin_net $inst CLK]
  set qn [pin_net $inst QN]
  set q [pin_net $inst Q]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  connect_pin $flop D $d
  connect_pin $flop CLK $clock
  if { $q ne "NULL" } {
    # a Q flop keeps its output polarity through an inverter on the twin's QN
    set inverted [odb::dbNet_create $block "${name}_scan_qn"]
    connect_pin $flop QN $inverted
    set inverter [odb::dbInst_create $block [$db findMaster "INVx3_ASAP7_75t_$flavour"] "${name}_scan_inv"]
    connect_pin $inverter A $inverted
    connect_pin $inverter Y $q
  } else {
    connect_pin $flop QN $qn
  }
  dict incr swapped [$twin getName]
}

foreach {master count} $swapped {
  puts [format "scan: %6d %s" $count $master]
}
if { [llength $unscanned] } {
  utl::error FLW 922 "scan: [llength $unscanned] flops have no scan twin, such as [lindex $unscanned 0]"
}
