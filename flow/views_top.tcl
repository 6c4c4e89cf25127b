source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/slack_groups.tcl
set corner $::env(COMPARE_CORNER)
set sdc $::env(COMPARE_SDC)
set model $::env(COMPARE_MODEL)
set out $::env(COMPARE_OUT)

# the kit's cells for the driving cell, then the block's model
read_corner_libraries $corner
read_liberty $model
set model_cells [get_lib_cells -quiet */mdd]
if { [llength $model_cells] != 1 } {
  error "views compare: $model holds [llength $model_cells] cells named mdd"
}

# a top with the model as its only cell, each pin wired to a port of the same name
set widths {}
foreach pin [get_lib_pins [get_full_name [lindex $model_cells 0]]/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    set top [expr { [dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit) : $bit }]
    dict set widths $bus [list $direction $top]
  } else {
    dict set widths $name [list $direction -1]
  }
}
set netlist $::env(COMPARE_TOP_NETLIST)
set netlist_file [open $netlist w]
puts $netlist_file "module compare_top ([join [dict keys $widths] {, }]);"
dict for {port entry} $widths {
  lassign $entry direction top
  puts $netlist_file [expr { $top < 0 ? "  $direction $port;" : "  $direction \[$top:0\] $port;" }]
}
puts $netlist_file "  mdd u_mdd ([join [lmap port [dict keys $widths] { string cat ".$port\($port\)" }] {, }]);"
puts $netlist_file "endmodule"
close $netlist_file
read_verilog $netlist
link_design compare_top

# reference pin arrivals from the flat session
set reference {}
set in [open $::env(COMPARE_REFERENCE)]
gets $in
while { [gets $in line] >= 0 } {
  lassign [split $line "\t"] name late early
  dict set reference $name [dict create max $late min $early]
}
close $in

# The hand-off constraints are read command by command. Objects inside the block become markers, so that a command
# which names one can be told apart and left out, and a port delay from a register clock pin is moved onto the
# clock with that pin's arrival added.
namespace eval top {
  variable kept {}
  variable dropped {}
}

proc top::inside {args} {
  return [list inside [lindex $args end]]
}
interp alias {} top::get_pins {} top::inside
interp alias {} top::get_cells {} top::inside
interp alias {} top::get_nets {} top::inside
interp alias {} top::get_lib_cells {} top::inside

proc top::names_inside {words} {
  foreach word $words {
    if { [lindex $word 0] eq "inside" && [llength $word] == 2 } {
      return 1
    }
  }
  return 0
}

proc top::port_delay {command args} {
  set options {}
  set positional {}
  set pin ""
  set bounds {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { lappend options -clock [lindex $args [incr index]] }
      -reference_pin { set pin [lindex [lindex $args [incr index]] 1] }
      -max - -min { lappend bounds [string range $word 1 end] }
      -rise - -fall - -add_delay { lappend options $word }
      default {
        if { [string match -* $word] } {
          error "views compare: $command $word is not handled"
        }
        lappend positional $word
      }
    }
  }
  lassign $positional delay ports
  if { $pin eq "" } {
    ::$command {*}$args
    return
  }
  if { ![dict exists $::reference $pin] } {
    error "views compare: no flat arrival for the reference pin $pin"
  }
  if { [llength $bounds] == 0 } {
    set bounds {max min}
  }
  # An input delay starts late for setup and early for hold. An output delay sets the required time, which the
  # capturing pin gives early for setup and late for hold.
  foreach bound $bounds {
    if { $command eq "set_input_delay" } {
      set shifted [expr { $delay + [dict get $::reference $pin $bound] }]
    } else {
      set shifted [expr { $delay - [dict get $::reference $pin [dict get {max min min max} $bound]] }]
    }
    ::$command {*}$options -$bound $shifted $ports
  }
}

proc top::constrain {command words} {
  variable kept
  variable dropped
  switch -- $command {
    create_clock - set_clock_uncertainty - set_propagated_clock - set_max_transition - set_case_analysis -
    set_driving_cell - set_load - set_input_transition - set_clock_groups {
      if { [names_inside $words] } {
        error "views compare: $command names objects inside the block"
      }
      ::$command {*}$words
    }
    set_input_delay - set_output_delay {
      port_delay $command {*}$words
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      if { [names_inside $words] } {
        dict incr dropped "$command inside the block"
        return
      }
      ::$command {*}$words
    }
    set_timing_derate {
      # The model's clock-to-output arcs come without the block's derates, so the top applies them as the block
      # does. The derates of the SRAM cells name cells inside the block.
      if { [names_inside $words] } {
        dict incr dropped "$command inside the block"
        return
      }
      ::$command {*}$words
    }
    default {
      error "views compare: $command is not handled"
    }
  }
  dict incr kept $command
}

proc top::command {command args} {
  constrain $command $args
}

set ::clock_tree_built 1
set in [open $sdc]
set text ""
while { [gets $in line] >= 0 } {
  append text $line "\n"
  if { ![info complete $text] } {
    continue
  }
  if { [string trim $text] ne "" && [string index [string trim $text] 0] ne "#" } {
    namespace eval top "command $text"
  }
  set text ""
}
close $in
dict for {command count} $top::kept {
  puts "views compare: top kept $count $command"
}
dict for {command count} $top::dropped {
  puts "views compare: top left out $count $command"
}

# The hand-off constraints give the resets no input delay. A zero delay against each clock shows any arc that the
# model still gives them.
set reset_ports [dict get [group_ports] reset_in]
foreach clock [get_clocks *] {
  set_input_delay 0 -clock $clock -add_delay $reset_ports
}

set rows [port_group_rows]
write_rows $out.tsv $rows
foreach row $rows {
  puts "views compare: model $corner [join $row { }]"
}
