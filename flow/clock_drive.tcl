source [file dirname [info script]]/netlist.tcl

# the limit that a mode's constraints set on clock paths, in ps
proc clock_slew_limit {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if { ![regexp -line {^set_max_transition\s+([\d.]+)\s+-clock_path} $text -> limit] } {
    utl::error FLW 961 "clock slew: $sdc sets no slew limit on clock paths"
  }
  return $limit
}

# Each clock buffer or gate whose net passes the aim at some pin takes the next size of its kind. The tree
# builder sizes by its own estimate, and the SRAM drivers hung on it later add their load, so this is done
# once the tree stands and again on the routed wires.
proc upsize_clock_drivers {block aim} {
  set sizes {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    ICG {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
  }
  set db [ord::get_db]
  set grown 0
  set ::clock_nets_at_largest {}
  foreach net [clock_nets $block {clk hclk}] {
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || $worst <= $aim } {
      continue
    }
    if { ![regexp {^([A-Z]+)(x\w+?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> family drive flavour]
         || ![dict exists $sizes $family] } {
      puts "clock: [$net getName] reaches [format %.1f $worst] ps behind [[$driver getMaster] getName], not sized here"
      continue
    }
    set order [dict get $sizes $family]
    set at [lsearch -exact $order $family$drive]
    if { $at < 0 || $at == [llength $order] - 1 } {
      puts "clock: [$net getName] reaches [format %.1f $worst] ps behind [[$driver getMaster] getName], the largest"
      lappend ::clock_nets_at_largest $net
      continue
    }
    set bigger [$db findMaster "[lindex $order [expr { $at + 1 }]]_ASAP7_75t_$flavour"]
    if { $bigger ne "NULL" && [$driver swapMaster $bigger] } {
      incr grown
    }
  }
  return $grown
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc manhattan {a b} {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# A net over the aim behind the largest buffer or gate of its kind is long: a gate whose registers lie far apart
# reached 63 ps on the routed wires. A repeater midway to its farthest load takes every load nearer to that one
# than to the driver.
proc split_far_loads {block} {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set split 0
  foreach net $::clock_nets_at_largest {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    # the two SRAMs of a channel keep one driver, so that their lead stays equal
    set macros 0
    foreach iterm $loads {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        incr macros
      }
    }
    if { $driver eq "NULL" || [llength $loads] == 0 || $macros > 0 } {
      continue
    }
    set origin [inst_center $driver]
    set far_end $origin
    foreach iterm $loads {
      set at [inst_center [$iterm getInst]]
      if { [manhattan $at $origin] > [manhattan $far_end $origin] } {
        set far_end $at
      }
    }
    # the shift pass of the ECO stage finds the repeaters of the functional pass, so numbering goes on after them
    set index $split
    while { [$block findInst "clock_repeater_$index"] ne "NULL" } {
      incr index
    }
    set repeater [odb::dbInst_create $block $master "clock_repeater_$index"]
    set far_net [odb::dbNet_create $block "clock_repeater_${index}_net"]
    $far_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    set moved 0
    foreach iterm $loads {
      set at [inst_center [$iterm getInst]]
      if { [manhattan $at $far_end] < [manhattan $at $origin] } {
        $iterm connect $far_net
        incr moved
      }
    }
    $repeater setLocation [expr { ([lindex $origin 0] + [lindex $far_end 0]) / 2 }] \
      [expr { ([lindex $origin 1] + [lindex $far_end 1]) / 2 }]
    $repeater setPlacementStatus PLACED
    puts "clock: [$net getName] split, $moved of [llength $loads] loads behind [$repeater getName]"
    incr split
  }
  global_connect
  return $split
}

# sizes up in rounds, each legalized and timed again, then on routed wires splits the nets that sizing cannot
# mend
proc repair_clock_drive {block aim wires} {
  for {set round 0} {$round < 4} {incr round} {
    set grown [upsize_clock_drivers $block $aim]
    puts "clock: round $round sized up $grown clock drivers for [format %.1f $aim] ps"
    if { $grown == 0 } {
      break
    }
    detailed_placement
    if { $wires eq "placement" } {
      estimate_parasitics -placement
    }
  }
  if { $wires eq "extracted" && [split_far_loads $block] > 0 } {
    detailed_placement
  }
}
