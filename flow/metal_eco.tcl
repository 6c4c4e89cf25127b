# metal-only ECO on a routed release, in three sessions: route, finish and timing (ECO_PHASE)
source [file dirname [info script]]/libraries.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)
set layers $::env(ECO_LAYERS)

proc eco_fail {message} {
  puts "metal eco: FAIL $message"
  exit 1
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc iterm_xy {iterm} {
  set xy [$iterm getAvgXY]
  if { [lindex $xy 0] } {
    return [lrange $xy 1 2]
  }
  return [inst_xy [$iterm getInst]]
}

proc find_iterm {block path} {
  set slash [string last / $path]
  set inst [$block findInst [string range $path 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    eco_fail "no instance [string range $path 0 [expr { $slash - 1 }]]"
  }
  set iterm [$inst findITerm [string range $path [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    eco_fail "no pin $path"
  }
  return $iterm
}

# the release keeps its ties, their nets and the spares dont_touch, which refuses any change of their pins; the
# flags are lifted for the edit alone
proc rewire {iterm {net ""}} {
  set objects [list [$iterm getInst]]
  foreach other [list [$iterm getNet] $net] {
    if { $other ne "" && $other ne "NULL" } {
      lappend objects $other
    }
  }
  set flags {}
  foreach object $objects {
    lappend flags [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if { $net eq "" } {
    $iterm disconnect
  } else {
    $iterm connect $net
    lappend ::connected $iterm
  }
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [[$iterm getMTerm] getIoType] eq $direction } {
      lappend found $iterm
    }
  }
  return $found
}

# metal and cut layers of a net's routing
proc wire_layers {net} {
  set found {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $found
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while { [$itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set found [$layer getName] 1
      }
      set bottom [string range [[$via getBottomLayer] getName] 1 end]
      dict set found V$bottom 1
    } else {
      dict set found [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $found]
}

if { $::env(ECO_PHASE) eq "route" } {
  read_all_corners
  read_db $::env(ECO_FROM)
  read_sdc $::env(ECO_SDC)
  source $::env(ECO_PLAN)
  set block [ord::get_db_block]

  set connected {}

  # spare inventory
  set spare_pattern {^spare_([0-9]+)_(dff|nand2|nor2|inv|buf|aoi22|oai22|xor2)_?([0-9]+)$}
  set free {}
  foreach inst [$block getInsts] {
    if { ![regexp $spare_pattern [$inst getName] -> group function] } {
      continue
    }
    set tie0 [$block findNet spare_${group}_tie0]
    set used 0
    foreach iterm [signal_iterms $inst OUTPUT] {
      if { [$iterm getNet] ne "NULL" } {
        set used 1
      }
    }
    foreach iterm [signal_iterms $inst INPUT] {
      if { [$iterm getNet] ne $tie0 } {
        set used 1
      }
    }
    if { !$used } {
      dict lappend free $function $inst
    }
  }
  if { ![dict size $free] } {
    eco_fail "no free spare in [file tail $::env(ECO_FROM)]"
  }
  set spares_before {}
  foreach function [lsort [dict keys $free]] {
    dict set spares_before $function [llength [dict get $free $function]]
  }

  # edits of existing cells first, so that the spares are placed against the final pins
  set touched {}
  foreach action $eco_actions {
    switch [dict get $action kind] {
      net {
        if { [$block findNet [dict get $action net]] ne "NULL" } {
          eco_fail "line [dict get $action line]: net [dict get $action net] exists already"
        }
        odb::dbNet_create $block [dict get $action net]
      }
      disconnect {
        set iterm [find_iterm $block [dict get $action pin]]
        set net [$iterm getNet]
        if { $net eq "NULL" } {
          eco_fail "line [dict get $action line]: [dict get $action pin] is on no net"
        }
        dict set touched [$net getName] 1
        rewire $iterm
      }
    }
  }
  foreach action $eco_actions {
    if { [dict get $action kind] ne "connect" } {
      continue
    }
    set iterm [find_iterm $block [dict get $action pin]]
    if { [$iterm getNet] ne "NULL" } {
      eco_fail "line [dict get $action line]: [dict get $action pin] is still on [[$iterm getNet] getName]"
    }
    set net [$block findNet [dict get $action net]]
    if { $net eq "NULL" } {
      eco_fail "line [dict get $action line]: no net [dict get $action net]"
    }
    rewire $iterm $net
    dict set touched [$net getName] 1
  }

  # each new cell takes the free spare of its function nearest to the centroid of the pins it joins; a cell
  # whose nets hold only new cells waits until those are placed
  set gates {}
  foreach action $eco_actions {
    if { [dict get $action kind] in {gate register} } {
      lappend gates $action
    }
  }
  set placed {}
  set mapping {}
  while { [llength $gates] } {
    set waiting {}
    foreach action $gates {
      set points {}
      dict for {pin name} [dict get $action pins] {
        if { $name in {tie0 tie1} } {
          continue
        }
        set net [$block findNet $name]
        if { $net eq "NULL" } {
          eco_fail "line [dict get $action line]: no net $name"
        }
        foreach iterm [$net getITerms] {
          lappend points [iterm_xy $iterm]
        }
        foreach bterm [$net getBTerms] {
          set xy [$bterm getFirstPinLocation]
          if { [lindex $xy 0] } {
            lappend points [lrange $xy 1 2]
          }
        }
        dict for {label inst} $placed {
          if { $name in [dict values [dict get $mapping $label pins]] } {
            lappend points [inst_xy $inst]
          }
        }
      }
      if { ![llength $points] } {
        lappend waiting $action
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr { $x + [lindex $point 0] }]
        set y [expr { $y + [lindex $point 1] }]
      }
      set x [expr { $x / [llength $points] }]
      set y [expr { $y / [llength $points] }]
      set function [dict get $action function]
      if { ![dict exists $free $function] || ![llength [dict get $free $function]] } {
        eco_fail "line [dict get $action line]: no free spare $function left"
      }
      set best ""
      set best_distance 0
      foreach inst [dict get $free $function] {
        lassign [inst_xy $inst] sx sy
        set distance [expr { abs($sx - $x) + abs($sy - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $inst
          set best_distance $distance
        }
      }
      dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
      dict set placed [dict get $action label] $best
      dict set mapping [dict get $action label] [dict merge $action [dict create inst [$best getName] \
        distance [expr { $best_distance / 1000.0 }]]]
    }
    if { [llength $waiting] == [llength $gates] } {
      eco_fail "[llength $waiting] new cells join no existing pin, not even through other new cells"
    }
    set gates $waiting
  }

  # the nearest leaf net of a clock: a net from a buffer of the tree to register clock pins, with only buffers and
  # inverters between it and the port, so that no clock gate stands in its way
  proc ungated_tree {driver} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set inst [$driver getInst]
      if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        return 0
      }
      set input [lindex [signal_iterms $inst INPUT] 0]
      set net [$input getNet]
      if { $net eq "NULL" } {
        return 0
      }
      if { [llength [$net getBTerms]] } {
        return 1
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" } {
        return 0
      }
    }
    return 0
  }

  # the nearest leaf net of a clock
  proc clock_leaf {block clock_name xy} {
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        } elseif { [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential] } {
          lappend sinks $iterm
        }
      }
      if { $driver eq "" || ![llength $sinks] } {
        continue
      }
      if { ![ungated_tree $driver] } {
        continue
      }
      set outside 0
      foreach layer [wire_layers $net] {
        if { [lsearch -exact $::layers $layer] < 0 } {
          set outside 1
        }
      }
      if { $outside } {
        continue
      }
      set pin [get_pins [iterm_name [lindex $sinks 0]]]
      set clocks [get_property $pin clocks]
      if { [lsearch -exact [lmap c $clocks { get_name $c }] $clock_name] < 0 } {
        continue
      }
      foreach iterm $sinks {
        lassign [iterm_xy $iterm] sx sy
        set distance [expr { abs($sx - [lindex $xy 0]) + abs($sy - [lindex $xy 1]) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
    return $best
  }

  # wiring of the spares
  set report [open $reports/spares.txt w]
  foreach label [dict keys $mapping] {
    set action [dict get $mapping $label]
    set inst [$block findInst [dict get $action inst]]
    regexp $spare_pattern [$inst getName] -> group
    set tie0 [$block findNet spare_${group}_tie0]
    set tie1 [$block findNet spare_${group}_tie1]
    set named [dict get $action pins]
    foreach iterm [signal_iterms $inst INPUT] {
      set pin [[$iterm getMTerm] getName]
      if { [dict get $action kind] eq "register" && $pin in {SE SI} } {
        continue
      }
      if { [dict get $action kind] eq "register" && $pin eq "CLK" } {
        continue
      }
      if { ![dict exists $named $pin] } {
        eco_fail "line [dict get $action line]: input $pin of [dict get $action function] is not given"
      }
    }
    dict for {pin name} $named {
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" } {
        eco_fail "line [dict get $action line]: [[$inst getMaster] getName] has no pin $pin"
      }
      if { $name eq "tie0" } {
        continue
      }
      if { $name eq "tie1" && $tie1 eq "NULL" } {
        # the group's high tie is unloaded in the release, so its net is made here
        set tie1 [odb::dbNet_create $block spare_${group}_tie1]
        rewire [lindex [signal_iterms [$block findInst spare_${group}_tiehi] OUTPUT] 0] $tie1
      }
      set net [expr { $name eq "tie1" ? $tie1 : [$block findNet $name] }]
      if { $net eq "NULL" } {
        eco_fail "line [dict get $action line]: no net $name for $pin"
      }
      if { [$iterm getNet] ne "NULL" } {
        dict set touched [[$iterm getNet] getName] 1
        rewire $iterm
      }
      rewire $iterm $net
      dict set touched [$net getName] 1
    }
    set clock_net ""
    if { [dict get $action kind] eq "register" } {
      set clock_net [clock_leaf $block [dict get $action clock] [inst_xy $inst]]
      if { $clock_net eq "" } {
        eco_fail "line [dict get $action line]: clock [dict get $action clock] has no leaf net"
      }
      set iterm [$inst findITerm CLK]
      dict set touched [[$iterm getNet] getName] 1
      rewire $iterm
      rewire $iterm $clock_net
      dict set touched [$clock_net getName] 1
      set clock_net [$clock_net getName]
    }
    set line [format "spare: %s %s on %s, %.1f um from its pins" [dict get $action kind] $label \
      [dict get $action inst] [dict get $action distance]]
    if { $clock_net ne "" } {
      append line ", clock leaf $clock_net"
    }
    puts $line
    puts $report $line
  }
  foreach function [lsort [dict keys $spares_before]] {
    set left [llength [dict get $free $function]]
    set line [format "spares: %-6s %3d free before, %3d taken, %3d left" $function \
      [dict get $spares_before $function] [expr { [dict get $spares_before $function] - $left }] $left]
    puts $line
    puts $report $line
  }
  close $report

  # every touched net keeps one driver, and the old wires of each lie on the named layers only
  set nets_file [open $out/touched_nets.txt w]
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        incr drivers
      } else {
        incr loads
      }
    }
    if { $drivers != 1 } {
      eco_fail "net $name has $drivers drivers after the edits"
    }
    if { [$net isSpecial] } {
      eco_fail "net $name is a supply or special net"
    }
    foreach layer [wire_layers $net] {
      if { [lsearch -exact $layers $layer] < 0 } {
        eco_fail "net $name has old wiring on $layer, which the ECO may not change"
      }
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    puts $nets_file $name
    puts [format "net: %s, %d loads" $name $loads]
  }
  close $nets_file
  puts "metal eco: [dict size $touched] nets to route again"
  write_def $out/edited.def

  # Every other net becomes special with its wires as special wires, so the router keeps them where they are;
  # fixed wires and dont_touch do not stop it moving them. A grid of 2 um bins keeps the held wires on M1 and M2.
  set units [$block getDbUnitsPerMicron]
  set bin [expr { 2 * $units }]
  set pin_layer_wires {}
  set held_layers {}
  set held 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      dict set held_layers [$net getName] [wire_layers $net]
      set swire [odb::dbSWire_create $net ROUTED]
      set itr [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $itr begin $wire
      while { [$itr next $shape] } {
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }] NONE
          set layer [[$via getBottomLayer] getName]
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer in {M1 M2} } {
          set item [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          for {set x [expr { [$shape xMin] / $bin }]} {$x <= [$shape xMax] / $bin} {incr x} {
            for {set y [expr { [$shape yMin] / $bin }]} {$y <= [$shape yMax] / $bin} {incr y} {
              dict lappend pin_layer_wires $x,$y $item
            }
          }
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "metal eco: $held nets held as special wiring"

  # the release's layer ranges, cut to the layers that the ECO may change
  set top [lindex [lsearch -all -inline -regexp $layers {^M[0-9]+$}] end]
  set bottom $::env(MIN_ROUTING_LAYER)
  set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLK_ROUTING_LAYER)-$top

  # held nets with M1 or M2 wires in a box, and wiring on the ECO layers alone, are routed again
  set freed {}
  proc free_held {x0 y0 x1 y1} {
    global pin_layer_wires held_layers layers freed block bin
    set added 0
    for {set x [expr { $x0 / $bin }]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr { $y0 / $bin }]} {$y <= $y1 / $bin} {incr y} {
        if { ![dict exists $pin_layer_wires $x,$y] } {
          continue
        }
        foreach item [dict get $pin_layer_wires $x,$y] {
          lassign $item name wx0 wy0 wx1 wy1
          if { $wx1 < $x0 || $wx0 > $x1 || $wy1 < $y0 || $wy0 > $y1 || $name in $freed } {
            continue
          }
          if { [llength [lsearch -all -inline -not -regexp [dict get $held_layers $name] "^([join $layers |])\$"]] } {
            continue
          }
          set net [$block findNet $name]
          foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
          }
          $net clearSpecial
          lappend freed $name
          incr added
        }
      }
    }
    return $added
  }

  # A spare or tie pin had no wire in the release, so held M2 wires can cross it on every track and leave the
  # router no way into it, which stops the router before any violation is written. Held nets with M1 or M2 wires
  # within 0.05 um of each pin that the change connects on a spare or a revision tie are routed again with the
  # touched nets.
  set margin [expr { round(0.05 * $units) }]
  set reached {}
  foreach iterm $connected {
    if { ![regexp {^spare_[0-9]+_|^revision_tiehi_[0-9]+$|g_metal_revision.*u_tie$} [[$iterm getInst] getName]] } {
      continue
    }
    set box [$iterm getBBox]
    free_held [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
    dict set reached [iterm_name $iterm] 1
  }
  set freed_at_pins [llength $freed]
  puts "metal eco: $freed_at_pins held nets over or beside [dict size $reached] connected spare and tie pins\
    are routed again"

  # The router can fail to reach the close pins of a spare past held wires. Held nets with wires on M1 or M2
  # within 0.2 um of a violation are then routed again with the touched nets, in up to three calls.
  set routed [dict keys $touched]
  for {set call 1} {$call <= 3} {incr call} {
    global_route -verbose
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $reports/drc.rpt -verbose 1
    set handle [open $reports/drc.rpt]
    set text [read $handle]
    close $handle
    set violations [regexp -all -inline -line {^violation type: .*$} $text]
    puts "metal eco: router call $call, [llength $violations] violations left"
    if { ![llength $violations] || $call == 3 } {
      break
    }
    set added 0
    foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
      incr added [free_held [expr { round(($x0 - 0.2) * $units) }] [expr { round(($y0 - 0.2) * $units) }] \
        [expr { round(($x1 + 0.2) * $units) }] [expr { round(($y1 + 0.2) * $units) }]]
    }
    if { !$added } {
      break
    }
    puts "metal eco: $added held nets near the violations are routed again"
    foreach name [concat $routed $freed] {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  set nets_file [open $out/touched_nets.txt a]
  foreach name $freed {
    puts $nets_file $name
  }
  close $nets_file
  puts "metal eco: [llength $freed] held nets routed again ($freed_at_pins at the connected pins,\
    [expr { [llength $freed] - $freed_at_pins }] near violations), [dict size $touched] touched"
  write_def $out/routed_scratch.def
  if { [llength $violations] } {
    eco_fail "the router left [llength $violations] violations, listed in $reports/drc.rpt"
  }
  exit 0
}

# the spliced layout becomes the variant's database
if { $::env(ECO_PHASE) eq "finish" } {
  read_layout_lefs
  read_def $out/$::env(ECO_VARIANT).def
  write_db $out/$::env(ECO_VARIANT).odb
  write_verilog $out/$::env(ECO_VARIANT).v
  set block [ord::get_db_block]
  set handle [open $out/touched_nets.txt]
  set touched [split [string trim [read $handle]] "\n"]
  close $handle
  set unrouted 0
  foreach name $touched {
    set net [$block findNet $name]
    if { $net eq "NULL" || ([llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL") } {
      puts "metal eco: net $name has no wiring"
      incr unrouted
    }
  }
  if { $unrouted } {
    eco_fail "$unrouted touched nets are not routed"
  }
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "metal eco: $antennas nets over the antenna ratio"
  if { $antennas } {
    eco_fail "antenna violations, listed in $reports/antenna.rpt"
  }
  exit 0
}

# Timing: one mode a session, at both corners, overall and through the nets routed again. The change is judged on
# sign-off's extraction (OpenROAD's, written by the stage before); the layout tool's own extraction, which read 5.3%
# more capacitance on the release (run 103), gives the second set of figures and judges nothing.
read_all_corners
read_db $out/$::env(ECO_VARIANT).odb
set ::clock_tree_built 1
set extraction $::env(ECO_EXTRACTION)
if { $extraction eq "signoff" } {
  set spef $out/$::env(ECO_VARIANT).spef
  if { ![file exists $spef] } {
    eco_fail "no $spef from OpenROAD's extraction"
  }
} elseif { $extraction eq "layout" } {
  source $platform/setRC.tcl
  source [file dirname [info script]]/supply_rc.tcl
  set spef $out/$::env(ECO_VARIANT)_layout.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} else {
  eco_fail "unknown extraction $extraction"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc $::env(ECO_SDC)

set handle [open $out/touched_nets.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set nets {}
foreach name $touched {
  set net [get_nets -quiet [string map {\[ \\[ \] \\]} $name]]
  if { [llength $net] } {
    lappend nets $net
  }
}

set mode $::env(ECO_MODE)
set status 0
foreach corner {slow fast} {
  set setup [get_property [lindex [find_timing_paths -corner $corner -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -corner $corner -path_delay min -sort_by_slack] 0] slack]
  set line [format "timing: %s %s, %s extraction, worst setup %.1f ps, worst hold %.1f ps" $mode $corner $extraction \
    $setup $hold]
  set paths_max [find_timing_paths -corner $corner -path_delay max -through $nets -sort_by_slack -group_path_count 1000]
  set paths_min [find_timing_paths -corner $corner -path_delay min -through $nets -sort_by_slack -group_path_count 1000]
  if { [llength $paths_max] } {
    set touched_setup [get_property [lindex $paths_max 0] slack]
    set touched_hold [get_property [lindex $paths_min 0] slack]
    append line [format "; through the routed nets %d endpoints (1000 at most), setup %.1f ps, hold %.1f ps" \
      [llength $paths_max] $touched_setup $touched_hold]
    if { $touched_setup < 0 || $touched_hold < $::env(ECO_HOLD_TARGET) } {
      set status 1
    }
    report_checks -corner $corner -path_delay max -through $nets -format full_clock_expanded
    report_checks -corner $corner -path_delay min -through $nets -format full_clock_expanded
  } else {
    append line "; no timed path through the routed nets"
  }
  puts $line
}
if { $status && $extraction eq "layout" } {
  puts "metal eco: a path through the routed nets misses setup or keeps under $::env(ECO_HOLD_TARGET) ps of hold\
    with the layout tool's extraction, which judges nothing"
  set status 0
} elseif { $status } {
  puts "metal eco: FAIL a path through the routed nets misses setup or keeps under $::env(ECO_HOLD_TARGET) ps of hold"
}

# a spare's weak output on a long new wire shows first as slew
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "electrical: $mode, $extraction extraction, $slews pins over the slew limit, $loads over the capacitance limit"
if { $slews || $loads } {
  report_check_types -max_slew -max_capacitance -violators
  puts "metal eco: FAIL slew or capacitance over the limit"
  set status 1
}
exit $status
