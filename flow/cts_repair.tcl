source [file dirname [info script]]/clock_report.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set lead [expr { $::env(SRAM_CLOCK_LEAD) * 1000.0 }]
# one driver takes both SRAMs of a channel, 50 fF, within the clock slew limit at the slow corner
set sram_driver [$db findMaster BUFx24_ASAP7_75t_R]

# the constraints again, now with the tree: port budgets follow the mean arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

# nets of the built tree below one root, through its buffers and inverters, each with its driver pin
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set found $net $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]] } {
        set out [$inst findITerm Y]
        if { $out ne "NULL" && [$out getNet] ne "NULL" && ![dict exists $found [$out getNet]] } {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

proc pin_arrival {iterm kind} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_${kind}_rise]
}

# SRAMs grouped by the channel or corner that they share, each group with one driver at its south end
set groups {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set property [odb::dbStringProperty_find $inst sram_clock_net]
    if { $property eq "NULL" } {
      utl::error FLW 952 "clock: [$inst getName] was not taken off the tree"
    }
    set box [$inst getBBox]
    set key [expr { [regexp {bank\D{0,3}(\d+)} [$inst getName] -> bank] ? "bank$bank" : [$inst getName] }]
    dict lappend groups $key [list $inst [$property getValue]]
  }
}

foreach {key members} $groups {
  lassign [lindex $members 0] first root_name
  set root [$block findNet $root_name]
  set clock [clock_of_net $root]

  # the driver stands at the south end of the pins: the channel mouth or the schema SRAM's corner
  set xs {}
  set ys {}
  foreach member $members {
    set pin_box [[[lindex $member 0] findITerm clk] getBBox]
    lappend xs [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    lappend ys [$pin_box yMin]
  }
  set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
  set y [expr { [tcl::mathfunc::min {*}$ys] - [ord::microns_to_dbu 3.0] }]
  if { $y < [[$block getCoreArea] yMin] } {
    set y [expr { [tcl::mathfunc::max {*}$ys] + [ord::microns_to_dbu 3.0] }]
  }

  # start from the tree net whose driver is nearest; the passes below move up the tree for the lead
  set best NULL
  set best_distance 1e12
  dict for {net driver} [tree_nets $root] {
    if { $net eq $root } {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr { abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 953 "clock: no tree below [$root getName] for $key"
  }

  set buffer [odb::dbInst_create $block $sram_driver "sram_clock_$key"]
  [$buffer findITerm A] connect $best
  set branch [odb::dbNet_create $block "sram_clock_${key}_net"]
  [$buffer findITerm Y] connect $branch
  foreach member $members {
    [[lindex $member 0] findITerm clk] connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

# clock drivers sized for the slew limit with a fifth in hand for the routed wires
source [file dirname [info script]]/clock_drive.tcl
set clock_aim [expr { 0.8 * [clock_slew_limit $::env(CONSTRAINTS_SDC)] }]
repair_clock_drive $block $clock_aim placement

# the first cell of a group's branch: its feed where it has one, else its driver
proc branch_head {block key} {
  set feed [$block findInst "sram_clock_${key}_feed"]
  return [expr { $feed ne "NULL" ? $feed : [$block findInst "sram_clock_$key"] }]
}

# where the branch itself eats the lead, its input moves one level up the tree
proc raise_sram_branches {block groups lead} {
  for {set pass 0} {$pass < 10} {incr pass} {
    set means [register_arrivals $block min]
    set moved 0
    foreach {key members} $groups {
      set input [[branch_head $block $key] findITerm A]
      set clock [clock_port [$input getNet]]
      set earliest 1e9
      foreach member $members {
        set earliest [expr { min($earliest, [pin_arrival [[lindex $member 0] findITerm clk] min]) }]
      }
      if { [dict get $means $clock] - $earliest >= $lead } {
        continue
      }
      set driver [driver_of [$input getNet]]
      if { $driver eq "NULL" || [string match *dbBTerm $driver] } {
        continue
      }
      set parent [[$driver getInst] findITerm A]
      if { $parent eq "NULL" || [$parent getNet] eq "NULL" } {
        continue
      }
      $input connect [$parent getNet]
      incr moved
    }
    estimate_parasitics -placement
    puts "clock: pass $pass moved $moved SRAM clock branches up the tree"
    if { $moved == 0 } {
      break
    }
  }
}

# midway between two cells
proc midpoint {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [list [expr { ([$a xMin] + [$b xMin]) / 2 }] [expr { ([$a yMin] + [$b yMin]) / 2 }]]
}

# A tap high in the tree can lie far from the channel, and that wire alone breaks the slew limit however
# strong its driver. Such a branch gets a feed buffer midway, and the lead is taken again with it.
proc feed_far_branches {block groups distance} {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set fed 0
  foreach {key members} $groups {
    set buffer [$block findInst "sram_clock_$key"]
    set input [$buffer findITerm A]
    set tap [driver_of [$input getNet]]
    if { $tap eq "NULL" || [string match *dbBTerm $tap] } {
      continue
    }
    set a [[$tap getInst] getBBox]
    set b [$buffer getBBox]
    if { abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin]) < [ord::microns_to_dbu $distance] } {
      continue
    }
    set feed [odb::dbInst_create $block $master "sram_clock_${key}_feed"]
    [$feed findITerm A] connect [$input getNet]
    set net [odb::dbNet_create $block "sram_clock_${key}_feed_net"]
    [$feed findITerm Y] connect $net
    $input connect $net
    $feed setLocation {*}[midpoint [$tap getInst] $buffer]
    $feed setPlacementStatus PLACED
    incr fed
  }
  puts "clock: $fed SRAM clock branches fed midway"
}

# each feed back midway once its own tap has moved
proc center_feeds {block groups} {
  foreach {key members} $groups {
    set feed [$block findInst "sram_clock_${key}_feed"]
    if { $feed eq "NULL" } {
      continue
    }
    set tap [driver_of [[$feed findITerm A] getNet]]
    if { $tap ne "NULL" && ![string match *dbBTerm $tap] } {
      $feed setLocation {*}[midpoint [$tap getInst] [$block findInst "sram_clock_$key"]]
    }
  }
}

# A branch raised onto a tree net adds its wire to that net, whose driver may already be the largest buffer; on
# the routed wires such a net reached 65 ps. Each tree buffer that drives SRAM branches beside its own loads gets a
# copy beside it, on the same input, for the branches alone, so the tree keeps its depth and the register nets
# their load.
proc split_sram_taps {block groups} {
  set split 0
  set heads {}
  foreach {key members} $groups {
    lappend heads [[branch_head $block $key] getName]
  }
  foreach {key members} $groups {
    set input [[branch_head $block $key] findITerm A]
    set net [$input getNet]
    set driver [driver_of $net]
    if { $driver eq "NULL" || [string match *dbBTerm $driver] } {
      continue
    }
    set tap [$driver getInst]
    if { ![regexp {^BUF} [[$tap getMaster] getName]] } {
      continue
    }
    set branches {}
    set others 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [lsearch -exact $heads [[$iterm getInst] getName]] >= 0 } {
        lappend branches $iterm
      } else {
        incr others
      }
    }
    if { $others == 0 } {
      continue
    }
    set copy [odb::dbInst_create $block [$tap getMaster] "[$tap getName]_sram"]
    [$copy findITerm A] connect [[$tap findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "[$net getName]_sram"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $branches {
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$tap getLocation]
    $copy setPlacementStatus PLACED
    incr split
  }
  global_connect
  puts "clock: $split tree buffers copied for their SRAM branches"
}

raise_sram_branches $block $groups $lead
feed_far_branches $block $groups 40.0
global_connect
detailed_placement
estimate_parasitics -placement
raise_sram_branches $block $groups $lead
center_feeds $block $groups
split_sram_taps $block $groups
detailed_placement
estimate_parasitics -placement
repair_clock_drive $block $clock_aim placement
report_sram_leads $block $lead

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# The setup repair sizes cells after it buffers, and the slew repair after placement buffered for the sizes of
# before, so many repair buffers end up on nets that keep far more setup slack than the aim. Those whose driver
# keeps 175 ps over the aim go, and the repairs run again at the present sizes. Nets under case analysis (INF)
# stay, since the slew repair leaves them alone.
set idle_room [expr { $::env(SETUP_SLACK_MARGIN) + 175 }]
set idle {}
foreach inst [$block getInsts] {
  if { ![regexp {^(rebuffer|load_slew|max_[a-z]+)\d+$} [$inst getName]]
       || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
    continue
  }
  set driver [driver_of [[$inst findITerm A] getNet]]
  if { $driver eq "NULL" || [string match *dbBTerm $driver] } {
    continue
  }
  set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
  if { [string is double -strict $slack] && $slack >= $idle_room } {
    lappend idle [$inst getName]
  }
}
# an empty or unmatched list would take out every buffer of the design, the clock tree too
set idle_cells [get_cells -quiet $idle]
if { [llength $idle] && [llength $idle_cells] == [llength $idle] } {
  remove_buffers $idle_cells
  puts "repairs: [llength $idle] repair buffers on nets with $idle_room ps of setup slack taken out"
  detailed_placement
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement
} elseif { [llength $idle] } {
  utl::error FLW 954 "repairs: [llength $idle_cells] of [llength $idle] idle buffers found, none taken out"
}
repair_clock_drive $block $clock_aim placement
check_placement -verbose

report_sram_leads $block $lead
report_port_registers $block 0.05
report_clock_skew
report_wns
report_tns
