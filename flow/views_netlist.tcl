source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/views_physical.tcl
set netlist $::env(VIEWS_NETLIST)
set failures 0

proc fail {message} {
  puts "views FAIL: $message"
  incr ::failures
}

# the cells as the kit's abstracts, which is all that linking needs
read_layout_lefs
set db [ord::get_db]

# instance and pin counts of the layout, and its physical-only cells, from its DEF
set def [open $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).def]
set counts {}
set physical_in_layout 0
set section ""
while { [gets $def line] >= 0 && [dict size $counts] < 2 } {
  if { [regexp {^(COMPONENTS|PINS) (\d+) ;} $line -> section count] } {
    dict set counts $section $count
  } elseif { [string match "END *" $line] } {
    set section ""
  } elseif { $section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name] } {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      close $def
      puts "views FAIL: component $name of the DEF is a $master_name, which no LEF gives"
      exit 1
    }
    incr physical_in_layout [is_physical_only $master]
  }
}
close $def
if { [dict size $counts] < 2 } {
  puts "views FAIL: no COMPONENTS or PINS count in the DEF"
  exit 1
}
if { $physical_in_layout == 0 } {
  puts "views FAIL: no tap, decap or fill cell among the DEF's components"
  exit 1
}

read_verilog $netlist
link_design mdd
set block [ord::get_db_block]

# every instance of the layout, or all but its taps, decap and fill
set instances [llength [$block getInsts]]
set physical 0
foreach inst [$block getInsts] {
  incr physical [is_physical_only [$inst getMaster]]
}
if { $::env(VIEWS_PHYSICAL) } {
  set expected [dict get $counts COMPONENTS]
  if { $physical != $physical_in_layout } {
    fail "$physical physical-only instances in $netlist, $physical_in_layout in the layout"
  }
} else {
  set expected [expr { [dict get $counts COMPONENTS] - $physical_in_layout }]
  if { $physical != 0 } {
    fail "$physical physical-only instances in $netlist"
  }
}
if { $instances != $expected } {
  fail "$instances instances in $netlist, $expected expected from the layout"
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
puts "views PASS: [file tail $netlist], $instances instances of which $physical physical-only, $ports ports"
