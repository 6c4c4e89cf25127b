source [file dirname [info script]]/libraries.tcl
set netlist $::env(VIEWS_NETLIST)
set failures 0

proc fail {message} {
  puts "views FAIL: $message"
  incr ::failures
}

# instance and pin counts of the layout, from the head of its DEF
set def [open $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).def]
set counts {}
while { [gets $def line] >= 0 && [dict size $counts] < 2 } {
  if { [regexp {^(COMPONENTS|PINS) (\d+) ;} $line -> section count] } {
    dict set counts $section $count
  }
}
close $def
if { [dict size $counts] < 2 } {
  puts "views FAIL: no COMPONENTS or PINS count in the DEF"
  exit 1
}

# the cells as the kit's abstracts, which is all that linking needs
read_layout_lefs
read_verilog $netlist
link_design mdd
set block [ord::get_db_block]

set instances [llength [$block getInsts]]
if { $instances != [dict get $counts COMPONENTS] } {
  fail "$instances instances in $netlist, [dict get $counts COMPONENTS] in the layout"
}

# the supply ports are in the LVS netlist only, and there reach every instance
set ports [llength [$block getBTerms]]
set supplies 0
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if { $net ne "NULL" } {
    incr supplies
    set reached [llength [$net getITerms]]
    if { $reached != $instances } {
      fail "$supply reaches $reached of $instances instances"
    }
  }
}
if { $::env(VIEWS_SUPPLY) && $supplies != 2 } {
  fail "$netlist has no supply ports"
}
if { !$::env(VIEWS_SUPPLY) && $supplies != 0 } {
  fail "$netlist has supply ports"
}
set expected [expr { [dict get $counts PINS] - 2 + $supplies }]
if { $ports != $expected } {
  fail "$ports ports in $netlist, $expected expected from the layout"
}

if { $failures } {
  exit 1
}
puts "views PASS: [file tail $netlist], $instances instances, $ports ports"
