set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set failures 0

proc fail {message} {
  puts "views FAIL: $message"
  incr ::failures
}

# abstract
read_lef [lindex $::env(LAYOUT_LEFS) 0]
read_lef $views/mdd.lef
set master [[ord::get_db] findMaster mdd]
if { $master eq "NULL" } {
  puts "views FAIL: no macro mdd in $views/mdd.lef"
  exit 1
}
puts [format "views: abstract %s, %.3f by %.3f um" [$master getType] \
  [expr { [$master getWidth] / 1000.0 }] [expr { [$master getHeight] / 1000.0 }]]

set signal_pins {}
set supply_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni $layers } {
        lappend layers $layer
      }
    }
  }
  if { [llength $layers] == 0 } {
    fail "pin [$mterm getName] has no shape"
  }
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supply_pins [$mterm getName]
    puts "views: supply pin [$mterm getName] on [lsort $layers]"
    continue
  }
  lappend signal_pins [$mterm getName]
  foreach layer $layers {
    dict incr pin_layers $layer
    if { $layer ni {M2 M3 M4 M5 M6 M7} } {
      fail "pin [$mterm getName] on $layer"
    }
  }
}
puts "views: [llength $signal_pins] signal pins, by layer: $pin_layers"
foreach supply {VDD VSS} {
  if { $supply ni $supply_pins } {
    fail "no supply pin $supply"
  }
}

set obstruction_layers {}
foreach box [$master getObstructions] {
  dict incr obstruction_layers [[$box getTechLayer] getName]
}
puts "views: obstructions by layer: $obstruction_layers"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if { ![dict exists $obstruction_layers $layer] } {
    fail "no obstruction on $layer"
  }
}

# a top with the block as one cell, its ports wired out under the same names
set widths {}
foreach name $signal_pins {
  set mterm [$master findMTerm $name]
  set direction [string tolower [$mterm getIoType]]
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    set top [expr { [dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit) : $bit }]
    dict set widths $bus [list $direction $top]
  } else {
    dict set widths $name [list $direction -1]
  }
}
set top_file $views/work/views_top.v
set out [open $top_file w]
puts $out "module views_top ([join [dict keys $widths] {, }]);"
dict for {port entry} $widths {
  lassign $entry direction top
  puts $out [expr { $top < 0 ? "  $direction $port;" : "  $direction \[$top:0\] $port;" }]
}
puts $out "  mdd u_mdd ([join [lmap port [dict keys $widths] { string cat ".$port\($port\)" }] {, }]);"
puts $out "endmodule"
close $out

# timing models, one a corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/mdd_func_$corner.lib
}
read_verilog $top_file
link_design views_top

# the same pins, in the same directions, in the abstract and in each model
foreach corner $corners {
  set model_pins {}
  foreach pin [get_lib_pins mdd_func_$corner/mdd/*] {
    dict set model_pins [get_name $pin] [get_property $pin direction]
  }
  foreach name $signal_pins {
    if { ![dict exists $model_pins $name] } {
      fail "$corner: pin $name of the abstract is missing from the model"
    } elseif { [dict get $model_pins $name] ne [string tolower [[$master findMTerm $name] getIoType]] } {
      fail "$corner: pin $name is [dict get $model_pins $name] in the model"
    }
  }
  foreach name [dict keys $model_pins] {
    if { $name ni $signal_pins } {
      fail "$corner: pin $name of the model is missing from the abstract"
    }
  }
  puts "views: $corner, [dict size $model_pins] pins in the model"
}

# boundary arcs with the model in place of the block
create_clock -name clk -period 1241 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set arcs {
  clk {feed_a_tdata[0]} {rec_valid[0]}
  hclk {ahb_hwdata[0]} {ahb_hrdata[0]}
}
foreach {clock input output} $arcs {
  set_input_delay 0 -clock $clock [get_ports $input]
  set_output_delay 0 -clock $clock [get_ports $output]
}

# each check and arc as the chip sees it at the block's pins
foreach corner $corners {
  foreach {clock input output} $arcs {
    set setup [lindex [find_timing_paths -corner $corner -path_delay max -from [get_ports $input]] 0]
    set hold [lindex [find_timing_paths -corner $corner -path_delay min -from [get_ports $input]] 0]
    set late [lindex [find_timing_paths -corner $corner -path_delay max -to [get_ports $output]] 0]
    set early [lindex [find_timing_paths -corner $corner -path_delay min -to [get_ports $output]] 0]
    if { $setup eq "" || $hold eq "" } {
      fail "$corner: no setup or hold check from $input to $clock"
    } else {
      set period [get_property [get_clocks $clock] period]
      puts [format "views: %s, %s to %s, setup %.1f ps, hold %.1f ps" $corner $input $clock \
        [expr { $period - [get_property $setup required] }] [get_property $hold required]]
    }
    if { $late eq "" || $early eq "" } {
      fail "$corner: no arc from $clock to $output"
    } else {
      puts [format "views: %s, %s to %s at 5 fF, %.1f to %.1f ps" $corner $clock $output \
        [get_property $early arrival] [get_property $late arrival]]
    }
  }
  report_checks -corner $corner -path_delay min_max -to [get_ports {rec_valid[0]}]
  report_checks -corner $corner -path_delay min_max -from [get_ports {feed_a_tdata[0]}]
}

if { $failures } {
  puts "views FAIL: $failures problems in the read back"
  exit 1
}
puts "views PASS: abstract and timing models of [join $corners {, }] read back"
