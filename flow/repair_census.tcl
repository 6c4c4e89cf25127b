# Repair buffers that one stage put in, taken out again on a later database: each buffered net gets its loads
# back, and the limits that it then breaks and the setup slack of its loads are read at the slow corner on wires
# estimated from the placement, before and after.
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist.tcl
set stage $::env(LAYOUT_STAGE)
set census $::env(CENSUS_DIR)
set from $::env(REPAIR_FROM)
set out $::env(CENSUS_OUT)

proc repair_name {name} {
  return [regexp {^(rebuffer|load_slew|split|wire|max_[a-z]+)[0-9_]*$} $name]
}

proc read_names {path} {
  set names {}
  set handle [open $path]
  while { [gets $handle line] >= 0 } {
    lassign [split $line "\t"] name master
    if { [repair_name $name] && [regexp {^(BUF|HB|INV)} $master] } {
      dict set names $name 1
    }
  }
  close $handle
  return $names
}

# new at the stage: in its list and not in the list of the stage before
set names [read_names $census/$from.insts]
foreach name [dict keys [read_names $census/$::env(REPAIR_BEFORE).insts]] {
  dict unset names $name
}

read_corner_libraries slow
read_db $::env(LAYOUT_RESULTS)/$stage.odb
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

set marked {}
foreach name [dict keys $names] {
  if { [$block findInst $name] ne "NULL" } {
    dict set marked $name 1
  }
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc setup_slack {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "" } {
    return INF
  }
  return [get_property $pin slack_max]
}
proc worst_slack {leaves} {
  set worst INF
  foreach leaf $leaves {
    set term [lindex $leaf 0]
    if { [string match *dbITerm $term] } {
      set slack [setup_slack $term]
      if { $slack ne "INF" && ($worst eq "INF" || $slack < $worst) } {
        set worst $slack
      }
    }
  }
  return $worst
}

# each tree of marked cells from the net that an older driver drives: its cells and the loads at its leaves,
# with the parity of the inverters on the way
set trees {}
dict for {name _} $marked {
  set inst [$block findInst $name]
  set net [[input_of $inst] getNet]
  set driver [driver_of $net]
  if { $driver ne "NULL" && [string match *dbITerm $driver] && [dict exists $marked [[$driver getInst] getName]] } {
    continue
  }
  if { [dict exists $trees [$net getName]] } {
    continue
  }
  set cells {}
  set leaves {}
  set pending [list [list $net 0]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [dict exists $marked [$load getName]] } {
        lappend cells $load
        set next [[output_of $load] getNet]
        if { $next ne "NULL" } {
          lappend pending [list $next [expr { [regexp {^INV} [[$load getMaster] getName]] ? 1 - $parity : $parity }]]
        }
      } else {
        lappend leaves [list $iterm $parity]
      }
    }
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] ne "INPUT" } {
        lappend leaves [list $bterm $parity]
      }
    }
  }
  dict set trees [$net getName] [list $cells $leaves [worst_slack $leaves] [lmap inst $cells { $inst getName }]]
}
set wns_before [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]

# Loads that the tree drove inverted go behind one inverter of their own at the tree's first cell: the repair
# took an inverter of the netlist into the tree.
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set inverted_nets {}
set count 0
dict for {root tree} $trees {
  lassign $tree cells leaves
  set root_net [$block findNet $root]
  set inverted NULL
  foreach leaf $leaves {
    lassign $leaf term parity
    set target $root_net
    if { $parity } {
      if { $inverted eq "NULL" } {
        incr count
        set inverter [odb::dbInst_create $block $inverter_master "census_inverter_$count"]
        set inverted [odb::dbNet_create $block "census_inverted_$count"]
        [$inverter findITerm A] connect $root_net
        [$inverter findITerm Y] connect $inverted
        $inverter setLocation {*}[[lindex $cells 0] getLocation]
        $inverter setPlacementStatus PLACED
        dict set inverted_nets "census_inverted_$count" $root
      }
      set target $inverted
    }
    if { [string match *dbITerm $term] } {
      [$term getInst] setDoNotTouch 0
      $term disconnect
    }
    $term connect $target
  }
  foreach inst $cells {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}
estimate_parasitics -placement
set wns_after [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]

# limits broken on the nets of the trees
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
set broken {}
set kind ""
foreach line [split $text "\n"] {
  if { [regexp {^max (slew|capacitance|fanout)} $line -> kind] } {
    continue
  }
  if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name] } {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if { [dict exists $inverted_nets $net] } {
      set net [dict get $inverted_nets $net]
    }
    if { [dict exists $trees $net] } {
      dict set broken $net $kind 1
    }
  }
}

set handle [open $out w]
dict for {root tree} $trees {
  lassign $tree cells leaves before cell_names
  set xs {}
  set ys {}
  foreach iterm [[$block findNet $root] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr { [llength $xs] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 : 0 }]
  set kinds [expr { [dict exists $broken $root] ? [join [dict keys [dict get $broken $root]] ,] : "none" }]
  puts $handle [join [list $root [join $cell_names ,] [llength $leaves] \
    [format %.1f $length] $before [worst_slack $leaves] $kinds] "\t"]
}
close $handle
puts [format "repair census: %s cells of %s on %s, %d trees, worst setup %.1f ps with them, %.1f ps without" \
  [dict size $marked] $from $stage [dict size $trees] $wns_before $wns_after]
