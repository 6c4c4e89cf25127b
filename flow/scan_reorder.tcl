# scan chains again by clock leaf, once the tree is built
source [file dirname [info script]]/netlist.tcl
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set async_inputs $::env(ASYNC_INPUT_PORTS)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# the next scan input on a net: an SI pin, the lockup latch or the scan-out buffer, through repeaters that
# the placement's repair may have put in
proc scan_reader {start} {
  set pending [list $start]
  set found {}
  for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]
        if { ($pin eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]])
             || ($pin eq "D" && [string match scan_lockup_* $name])
             || [string match scan_out_buffer_* $name] } {
          lappend found $iterm
        } elseif { [is_repeater $inst] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  if { [llength $found] != 1 } {
    utl::error FLW 971 "scan reorder: [llength $found] scan inputs after [$start getName]"
  }
  return [lindex $found 0]
}

# the chains as stitched, from each scan-in port to its scan-out buffer, with the net that feeds each chain
set old_chains {}
set heads {}
set tails {}
set lockup NULL
set lockup_chain -1
for {set c 0} {$c < $chain_count} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set chain {}
  while 1 {
    set iterm [scan_reader $net]
    set inst [$iterm getInst]
    if { [llength $chain] == 0 } {
      lappend heads [$iterm getNet]
    }
    if { [string match scan_out_buffer_* [$inst getName]] } {
      break
    }
    if { [string match scan_lockup_* [$inst getName]] } {
      set lockup $inst
      set lockup_chain $c
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if { [llength $chain] > 100000 } {
      utl::error FLW 972 "scan reorder: chain $c does not end"
    }
  }
  if { [$inst getName] ne "scan_out_buffer_$c" } {
    utl::error FLW 973 "scan reorder: chain $c ends at [$inst getName]"
  }
  lappend tails $iterm
  lappend old_chains $chain
}

# clock leaf and clock port of every scan flop
# A flop behind a clock gate takes the gate's output net as its leaf. The flops on that net share its arrival,
# while the leaf above the gate arrives a gate delay earlier.
set flops {}
set leaf_of {}
set domain {}
set port_of_net {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { ![dict exists $port_of_net $net] } {
    dict set port_of_net $net [clock_port $net]
  }
  lappend flops $inst
  dict set leaf_of $inst $net
  dict set domain $inst [dict get $port_of_net $net]
}
set chained [llength [concat {*}$old_chains]]
if { $chained != [llength $flops] } {
  utl::error FLW 974 "scan reorder: $chained flops on the chains, [llength $flops] scan flops placed"
}
set gated 0
foreach net [lsort -unique [dict values $leaf_of]] {
  set driver [driver_of $net]
  if { $driver ne "NULL" && [string match *dbITerm $driver] && [regexp {^ICG} [[[$driver getInst] getMaster] getName]] } {
    incr gated
  }
}
puts "scan reorder: [llength $flops] flops on [llength [lsort -unique [dict values $leaf_of]]] clock leaves,\
  $gated of them clock gate outputs"

# ports and flops within a few gates before a D input; repeaters are not counted
proc data_sources {net depth} {
  set driver [driver_of $net]
  if { $driver eq "NULL" } {
    return {}
  }
  if { [string match *dbBTerm $driver] } {
    return [list [$driver getName]]
  }
  set inst [$driver getInst]
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    return [list $inst]
  }
  if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
    incr depth
  }
  if { $depth > 3 } {
    return {}
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend sources {*}[data_sources [$iterm getNet] $depth]
    }
  }
  return $sources
}

# first stages of synchronizers, and other flops behind a crossing, must not end a chain
set first_stage {}
foreach inst $flops {
  foreach source [data_sources [[$inst findITerm D] getNet] 0] {
    if { $source in $async_inputs
         || ([dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]) } {
      dict set first_stage $inst 1
    }
  }
}
puts "scan reorder: [dict size $first_stage] flops behind a crossing"

# neighbour pairs on one leaf and the wire from each scan input's driver, for a set of chains
proc chain_figures {chains heads tails leaf_of} {
  set shared 0
  set pairs 0
  set length 0
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    set driver [driver_of [lindex $heads $c]]
    if { [string match *dbBTerm $driver] } {
      set box [$driver getBBox]
      set from [list [$box xMin] [$box yMin]]
    } else {
      set from [center [$driver getInst]]
    }
    set previous {}
    foreach inst $chain {
      if { $previous ne {} } {
        incr pairs
        if { [dict get $leaf_of $previous] eq [dict get $leaf_of $inst] } {
          incr shared
        }
      }
      set to [center $inst]
      incr length [distance $from $to]
      set from $to
      set previous $inst
    }
    incr length [distance $from [center [[lindex $tails $c] getInst]]]
  }
  return [list $shared $pairs [ord::dbu_to_microns $length]]
}

# Leaves follow a serpentine of bands by their centroid. For leaves spread evenly at pitch p, a band of height h
# gives jumps of about p*p/h + h/3, least at h = 1.7 p.
proc leaf_order {block insts leaf_of} {
  set members {}
  foreach inst $insts {
    dict lappend members [dict get $leaf_of $inst] $inst
  }
  set core [$block getCoreArea]
  set area [expr { double([$core dx]) * [$core dy] }]
  set band [expr { max(1, int(1.7 * sqrt($area / [dict size $members]))) }]
  set keyed {}
  dict for {net group} $members {
    set sx 0
    set sy 0
    foreach inst $group {
      lassign [center $inst] x y
      incr sx $x
      incr sy $y
    }
    set x [expr { $sx / [llength $group] }]
    set y [expr { $sy / [llength $group] }]
    set row [expr { ($y - [$core yMin]) / $band }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $group [list $x $y]]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # within a leaf, from the flop nearest the last one towards the flop nearest the next leaf
  set order {}
  set here [list [$core xMin] [$core yMin]]
  for {set i 0} {$i < [llength $keyed]} {incr i} {
    set group [lindex $keyed $i 2]
    set target [expr { $i + 1 < [llength $keyed] ? [lindex $keyed $i+1 3] : $here }]
    set start [lindex [lsort -integer -index 0 [lmap inst $group { list [distance $here [center $inst]] $inst }]] 0 1]
    set rest [lsearch -all -inline -exact -not $group $start]
    set last {}
    if { [llength $rest] } {
      set last [lindex [lsort -integer -index 0 [lmap inst $rest { list [distance $target [center $inst]] $inst }]] 0 1]
      set rest [lsearch -all -inline -exact -not $rest $last]
    }
    set walk [list $start]
    set at [center $start]
    while { [llength $rest] } {
      set next [lindex [lsort -integer -index 0 [lmap inst $rest { list [distance $at [center $inst]] $inst }]] 0 1]
      lappend walk $next
      set at [center $next]
      set rest [lsearch -all -inline -exact -not $rest $next]
    }
    if { $last ne {} } {
      lappend walk $last
    }
    lappend order {*}$walk
    set here [center [lindex $walk end]]
  }
  return $order
}

set core_flops {}
set fabric_flops {}
foreach inst $flops {
  if { [dict get $domain $inst] eq "clk" } {
    lappend core_flops $inst
  } else {
    lappend fabric_flops $inst
  }
}
set core_order [leaf_order $block $core_flops $leaf_of]
set fabric_order [expr { [llength $fabric_flops] ? [leaf_order $block $fabric_flops $leaf_of] : {} }]

# equal lengths; the fabric flops lead the chain whose core part lies nearest them
set total [llength $flops]
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
  lappend lengths [expr { ($total * ($c + 1)) / $chain_count - ($total * $c) / $chain_count }]
}
set fabric_chain -1
if { [llength $fabric_order] } {
  set sx 0
  set sy 0
  foreach inst $fabric_order {
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
  }
  set fabric_center [list [expr { $sx / [llength $fabric_order] }] [expr { $sy / [llength $fabric_order] }]]
  set best -1
  set start 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set middle [lindex $core_order [expr { min($start + [lindex $lengths $c] / 2, [llength $core_order] - 1) }]]
    set gap [distance [center $middle] $fabric_center]
    if { $best < 0 || $gap < $best } {
      set best $gap
      set fabric_chain $c
    }
    incr start [lindex $lengths $c]
  }
}

# A cut moves to the nearest leaf boundary within 2% of its place, and away from a first stage, so that no
# leaf is split and no chain ends on a synchronizer.
set slack [expr { max(1, $total / $chain_count / 50) }]
set cuts {}
set wanted 0
for {set c 0} {$c < $chain_count - 1} {incr c} {
  set wanted [expr { $wanted + [lindex $lengths $c] - ($c == $fabric_chain ? [llength $fabric_order] : 0) }]
  set best {}
  for {set shift 0} {$shift <= $slack} {incr shift} {
    foreach cut [list [expr { $wanted - $shift }] [expr { $wanted + $shift }]] {
      set end [lindex $core_order [expr { $cut - 1 }]]
      if { $best ne {} || [dict exists $first_stage $end] } {
        continue
      }
      if { [dict get $leaf_of $end] ne [dict get $leaf_of [lindex $core_order $cut]] } {
        set best $cut
      }
    }
  }
  if { $best eq {} } {
    set best $wanted
  }
  lappend cuts $best
}
lappend cuts [llength $core_order]

set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lrange $core_order $start [expr { [lindex $cuts $c] - 1 }]]
  set start [lindex $cuts $c]
  if { $c == $fabric_chain } {
    set chain [concat $fabric_order $chain]
  }
  # where no boundary served, the chain ends on its last flop that is no synchronizer's first stage
  set keep [llength $chain]
  while { $keep > 1 && [dict exists $first_stage [lindex $chain [expr { $keep - 1 }]]] } {
    incr keep -1
  }
  if { $keep < [llength $chain] } {
    set chain [concat [lrange $chain 0 [expr { $keep - 2 }]] [lrange $chain $keep end] \
      [list [lindex $chain [expr { $keep - 1 }]]]]
  }
  lappend chains $chain
}

set sizes [lmap chain $chains { llength $chain }]
if { [tcl::mathfunc::max {*}$sizes] > 1.1 * [tcl::mathfunc::min {*}$sizes] } {
  utl::error FLW 975 "scan reorder: chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops"
}
if { [llength [concat {*}$chains]] != $total } {
  utl::error FLW 976 "scan reorder: [llength [concat {*}$chains]] flops on the new chains, $total expected"
}
if { [llength $fabric_order] && $lockup eq "NULL" } {
  utl::error FLW 977 "scan reorder: no lockup latch on the stitched chains"
}

# a pin onto a net; returns the net it left, if any
proc rewire {iterm net} {
  set old [$iterm getNet]
  if { $old eq $net } {
    return {}
  }
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  return [expr { $old eq "NULL" ? {} : $old }]
}

# SI of each flop, the latch and the scan-out buffers onto the net before them in the new order
set old_nets {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set previous [lindex $heads $c]
  set previous_flop {}
  foreach inst [lindex $chains $c] {
    set this_domain [dict get $domain $inst]
    if { $previous_flop ne {} && [dict get $domain $previous_flop] ne $this_domain } {
      # the latch stays on the launching clock, on the leaf of the last flop before the change
      set left [rewire [$lockup findITerm D] $previous]
      if { $left ne {} } {
        lappend old_nets $left
        rewire [$lockup findITerm CLK] [[$previous_flop findITerm CLK] getNet]
        set box [$previous_flop getBBox]
        $lockup setLocation [$box xMin] [$box yMin]
        $lockup setPlacementStatus PLACED
      }
      if { [$lockup getName] ne "scan_lockup_$c" } {
        $lockup rename "scan_lockup_$c"
        [[$lockup findITerm Q] getNet] rename "scan_lockup_${c}_q"
      }
      set previous [[$lockup findITerm Q] getNet]
      puts $report "chain $c lockup [$lockup getName] [dict get $domain $previous_flop] to $this_domain"
    }
    lappend old_nets {*}[rewire [$inst findITerm SI] $previous]
    set previous [[$inst findITerm QN] getNet]
    set previous_flop $inst
    puts $report "chain $c [$inst getName] $this_domain"
  }
  lappend old_nets {*}[rewire [lindex $tails $c] $previous]
}
close $report

# repeaters left driving nothing go, back to the flop that fed them
set removed 0
set gone {}
set pending [lsort -unique $old_nets]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $gone $net] || [llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]] } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "NULL" || ![string match *dbITerm $driver] || ![is_repeater [$driver getInst]] } {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict set gone $net 1
  incr removed
  if { $input ne "NULL" } {
    lappend pending $input
  }
}

lassign [chain_figures $old_chains $heads $tails $leaf_of] shared_before pairs_before length_before
lassign [chain_figures $chains $heads $tails $leaf_of] shared_after pairs_after length_after
puts "scan reorder: $chain_count chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops,\
  fabric flops in chain $fabric_chain (chain $lockup_chain before), $removed scan repeaters removed"
puts [format "scan reorder: neighbours on one leaf %d of %d before, %d of %d after" \
  $shared_before $pairs_before $shared_after $pairs_after]
puts [format "scan reorder: scan wire estimate %.0f um before, %.0f um after" $length_before $length_after]

# the scan port budgets follow the clock at each chain's end
read_sdc $::env(CONSTRAINTS_SDC)
