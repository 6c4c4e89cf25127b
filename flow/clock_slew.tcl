# slew at every pin of the clock network in one mode and at one corner, on the stage's extracted wires where it
# has them
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/clock_drive.tcl
set stage $::env(LAYOUT_STAGE)
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)

set limit [clock_slew_limit $::env(CLOCK_SLEW_SDC)]

read_corner_libraries $corner
read_db $::env(LAYOUT_RESULTS)/$stage.odb
set ::clock_tree_built 1
if { [file exists $::env(LAYOUT_RESULTS)/$stage.spef] } {
  # the extracted wires go in before the constraints, as sign-off reads them: the port budgets' reference registers
  # are chosen on the clock arrivals that the session has when the constraints are read
  read_spef $::env(LAYOUT_RESULTS)/$stage.spef
  read_sdc $::env(CLOCK_SLEW_SDC)
} else {
  read_sdc $::env(CLOCK_SLEW_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# every pin on the nets of the tree
set pins {}
set pins_by_net [dict create]
foreach net [clock_nets [ord::get_db_block] {clk hclk}] {
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend pins $name
    dict lappend pins_by_net [$net getName] $name
  }
}

proc pin_kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return "[regsub {_ASAP7_75t_\w+$} $master {}]/[get_property $pin lib_pin_name]"
}

proc driver_kind {pin} {
  if { [get_property $pin direction] eq "output" } {
    return itself
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $drivers] == 0 } {
    return port
  }
  return [pin_kind [lindex $drivers 0]]
}

# the worst transition, rise or fall, at each pin
set worst 0.0
set worst_pin none
set over {}
set kinds {}
foreach name $pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if { $slew > $worst } {
    set worst $slew
    set worst_pin $name
  }
  if { $slew > $limit } {
    lappend over [list $slew $name]
    dict incr kinds "[pin_kind $pin] from [driver_kind $pin]"
  }
}

foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "clock slew: %6.1f ps at %s" {*}$entry]
}
dict for {kind count} $kinds {
  puts [format "clock slew: %6d pins over the limit at %s" $count $kind]
}

# the nets asked for by name, such as a leaf that a metal-only change taps
set missing {}
if { [info exists ::env(CLOCK_SLEW_NETS)] } {
  foreach net_name $::env(CLOCK_SLEW_NETS) {
    if { ![dict exists $pins_by_net $net_name] } {
      lappend missing $net_name
      puts "clock slew: net $net_name is not on the clock tree"
      continue
    }
    set net_pins [dict get $pins_by_net $net_name]
    set net_slews {}
    foreach name [lsort $net_pins] {
      lappend net_slews [format "%s %.1f" $name [get_property [get_pins $name] slew_max]]
    }
    puts [format "clock slew: net %s, %d pins, ps: %s" $net_name [llength $net_pins] [join $net_slews ", "]]
  }
}
set verdict [expr { [llength $over] || [llength $missing] ? "FAIL" : "PASS" }]
puts [format "clock slew %s: %s mode, %s corner, %d pins, worst %.1f ps at %s, %d over %.0f ps" \
  $verdict $mode $corner [llength $pins] $worst $worst_pin [llength $over] $limit]
if { [llength $over] || [llength $missing] } {
  exit 1
}
