# clock arrival at one corner on the final layout: insertion delay at the registers and SRAMs of each clock, early
# and late, and the lead of each SRAM's clock pin over its registers' mean, which gives the macros' inputs their
# hold margin
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/clock_report.tcl
set stage $::env(LAYOUT_STAGE)
set corner $::env(CLOCK_ARRIVAL_CORNER)
set lead_floor $::env(CLOCK_ARRIVAL_LEAD)

read_corner_libraries $corner
read_db $::env(LAYOUT_RESULTS)/$stage.odb
set ::clock_tree_built 1
if { ![file exists $::env(LAYOUT_RESULTS)/$stage.spef] } {
  puts "clock arrival FAIL: no extracted wires $::env(LAYOUT_RESULTS)/$stage.spef"
  exit 1
}
# the extracted wires go in before the constraints, as sign-off reads them: the port budgets' reference registers
# are chosen on the clock arrivals that the session has when the constraints are read
read_spef $::env(LAYOUT_RESULTS)/$stage.spef
read_sdc $::env(LAYOUT_SDC)
set block [ord::get_db_block]

# insertion delay at the registers and at the SRAM clock pins, early and late
proc report_spread {clock what kind values corner} {
  set values [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "clock arrival: %-5s %6d %s, %-5s %.1f to %.1f ps, mean %.1f ps, %s corner" \
    $clock [llength $values] $what $kind [lindex $values 0] [lindex $values end] $mean $corner]
}

set arrivals {}
set sram_arrivals {}
foreach inst [$block getInsts] {
  if { [is_register $inst] } {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    foreach kind {min max} {
      dict lappend arrivals $clock $kind [clock_pin_arrival $inst $kind]
    }
  } elseif { [[$inst getMaster] isBlock] } {
    set clock [clock_port [[$inst findITerm clk] getNet]]
    set pin [get_pins "[$inst getName]/clk"]
    foreach kind {min max} {
      dict lappend sram_arrivals $clock $kind [get_property $pin arrival_${kind}_rise]
    }
  }
}
foreach {table what} [list $arrivals registers $sram_arrivals SRAMs] {
  foreach clock [lsort [dict keys $table]] {
    set values [dict get $table $clock]
    set early [lmap {kind value} $values { if { $kind ne "min" } continue; set value }]
    set late [lmap {kind value} $values { if { $kind ne "max" } continue; set value }]
    report_spread $clock $what early $early $corner
    report_spread $clock $what late $late $corner
  }
}

# sram leads
set early [register_arrivals $block min]
set smallest 1e9
set count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [get_pins "[$inst getName]/clk"]
  set clock [clock_port [[$inst findITerm clk] getNet]]
  set lead [expr { [dict get $early $clock] - [get_property $pin arrival_min_rise] }]
  set smallest [expr { min($smallest, $lead) }]
  incr count
  puts [format "clock arrival: %-52s lead %6.1f ps" [$inst getName] $lead]
}
if { $count == 0 } {
  puts "clock arrival FAIL: no SRAM found"
  exit 1
}
if { $lead_floor eq "none" } {
  puts [format "clock arrival: %s corner, %d SRAMs, smallest lead %.1f ps, not judged here" $corner $count $smallest]
  exit 0
}
set verdict [expr { $smallest >= $lead_floor ? "PASS" : "FAIL" }]
puts [format "clock arrival %s: %s corner, %d SRAMs, smallest lead %.1f ps, at least %.1f ps" \
  $verdict $corner $count $smallest $lead_floor]
if { $verdict eq "FAIL" } {
  exit 1
}
