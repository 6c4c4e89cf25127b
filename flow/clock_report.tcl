source [file dirname [info script]]/netlist.tcl

proc clock_of_net {net} {
  return [clock_port $net]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc clock_pin_arrival {inst kind} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_${kind}_rise]
}

# mean clock arrival at the registers of each clock port
proc register_arrivals {block kind} {
  set sums {}
  set counts {}
  foreach inst [$block getInsts] {
    if { ![is_register $inst] } {
      continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict incr counts $clock
    if { ![dict exists $sums $clock] } {
      dict set sums $clock 0.0
    }
    dict set sums $clock [expr { [dict get $sums $clock] + [clock_pin_arrival $inst $kind] }]
  }
  set means {}
  dict for {clock count} $counts {
    dict set means $clock [expr { [dict get $sums $clock] / $count }]
  }
  return $means
}

# how far each SRAM's clock runs ahead of its registers' mean, at the fast and slow corners
proc report_sram_leads {block lead} {
  set early [register_arrivals $block min]
  set late [register_arrivals $block max]
  set worst 1e9
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set clock [clock_port $net]
    set pin [get_pins "[$inst getName]/clk"]
    set fast [expr { [dict get $early $clock] - [get_property $pin arrival_min_rise] }]
    set slow [expr { [dict get $late $clock] - [get_property $pin arrival_max_rise] }]
    set worst [expr { min($worst, $fast) }]
    puts [format "clock: %-52s lead %6.1f ps early, %6.1f ps late" [$inst getName] $fast $slow]
  }
  puts [format "clock: smallest SRAM lead %.1f ps at the fast corner, %.1f ps asked" $worst $lead]
}

# registers that a port reaches through repeaters, and their arrival against the mean
proc port_register {net direction} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $direction eq "INPUT" && [$iterm isInputSignal] } {
        if { [is_register $inst] && $pin eq "D" } {
          return $inst
        }
        if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
          set next [[$inst findITerm Y] getNet]
        }
      } elseif { $direction eq "OUTPUT" && [$iterm isOutputSignal] } {
        if { [is_register $inst] } {
          return $inst
        }
        if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return NULL
}

proc report_port_registers {block share} {
  set means [register_arrivals $block max]
  set periods {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set periods [get_full_name $source] [get_property $clock period]
    }
  }
  set die [$block getDieArea]
  set spread {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    set flop [port_register [$bterm getNet] [$bterm getIoType]]
    if { $flop eq "NULL" } {
      continue
    }
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if { ![dict exists $periods $clock] } {
      continue
    }
    set box [$bterm getBBox]
    set edge [expr { [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north"
                     : [$box xMin] <= [$die xMin] ? "west" : "east" }]
    set offset [expr { ([clock_pin_arrival $flop max] - [dict get $means $clock]) / [dict get $periods $clock] }]
    set key "$edge $clock"
    lassign {1e9 -1e9} low high
    if { [dict exists $spread $key] } {
      lassign [dict get $spread $key] low high
    }
    dict set spread $key [list [expr { min($low, $offset) }] [expr { max($high, $offset) }]]
  }
  dict for {key range} $spread {
    lassign $range low high
    set verdict [expr { max(abs($low), abs($high)) <= $share ? "within" : "outside" }]
    puts [format "clock: port registers on the %-12s from %+5.1f%% to %+5.1f%% of the period, %s %.0f%%" \
      $key [expr { 100 * $low }] [expr { 100 * $high }] $verdict [expr { 100 * $share }]]
  }
}
