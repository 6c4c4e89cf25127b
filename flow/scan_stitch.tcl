# chains by location after the first global placement; scan_swap.tcl left SE and SI open
source [file dirname [info script]]/netlist.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set async_inputs $::env(ASYNC_INPUT_PORTS)
set row_height [ord::microns_to_dbu 10.8]

# ports and flops within a few gates before a D input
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
  if { $depth >= 3 } {
    return {}
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend sources {*}[data_sources [$iterm getNet] [expr { $depth + 1 }]]
    }
  }
  return $sources
}

proc scan_output {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops, their clock and place
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if { $clock eq "none" } {
    utl::error FLW 941 "scan: no clock port found for [$inst getName]"
  }
  lappend flops $inst
  dict set domain $inst $clock
}
set clocks [lsort -unique [dict values $domain]]
puts "scan: [llength $flops] flops on [join $clocks {, }]"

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
puts "scan: [dict size $first_stage] flops behind a crossing"

# serpentine order over rows of the core
proc serpentine {insts row_height} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set row [expr { $y / $row_height }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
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
set core_order [serpentine $core_flops $row_height]
set fabric_order [serpentine $fabric_flops $row_height]

# equal lengths; the fabric flops lead the chain whose core part lies nearest them
set total [llength $flops]
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
  lappend lengths [expr { ($total * ($c + 1)) / $chain_count - ($total * $c) / $chain_count }]
}
set fabric_chain 0
if { [llength $fabric_order] } {
  set sx 0
  set sy 0
  foreach inst $fabric_order {
    set box [$inst getBBox]
    incr sx [$box xMin]
    incr sy [$box yMin]
  }
  set cx [expr { $sx / [llength $fabric_order] }]
  set cy [expr { $sy / [llength $fabric_order] }]
  set best -1
  set start 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set middle [lindex $core_order [expr { min($start + [lindex $lengths $c] / 2, [llength $core_order] - 1) }]]
    set box [$middle getBBox]
    set distance [expr { abs([$box xMin] - $cx) + abs([$box yMin] - $cy) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set fabric_chain $c
    }
    incr start [lindex $lengths $c]
  }
}

set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [lindex $lengths $c]
  if { $c == $fabric_chain } {
    set core_part [expr { $length - [llength $fabric_order] }]
    set chain [concat $fabric_order [lrange $core_order $start [expr { $start + $core_part - 1 }]]]
    incr start $core_part
  } else {
    set chain [lrange $core_order $start [expr { $start + $length - 1 }]]
    incr start $length
  }
  # the chain ends on its last flop that is no synchronizer's first stage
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

# a constant driver goes when nothing reads it any more
proc drop_dead_driver {block net} {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver {}
    set readers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if { $readers > 0 || $driver eq {} } {
      return
    }
    set inputs [lmap iterm [$driver getITerms] { expr { [$iterm isInputSignal] ? [$iterm getNet] : [continue] } }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "NULL" }]
  }
}

# scan enable on every scan flop and on every clock gate whose SE is not yet driven
set enable_bterm [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable [$enable_bterm getNet]
foreach inst $flops {
  [$inst findITerm SE] connect $enable
}
set gates 0
foreach inst [$block getInsts] {
  if { ![regexp {^ICG} [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set source [driver_of [$se getNet]]
  if { $source eq "NULL" || ([string match *dbITerm $source] && [regexp {^TIE} [[[$source getInst] getMaster] getName]]) } {
    set tied [$se getNet]
    $se connect $enable
    drop_dead_driver $block $tied
    incr gates
  }
}
puts "scan: SE of $gates clock gates tied to $::env(SCAN_ENABLE_PORT)"

# ports that switch get a buffer of their own, as buffer_ports gave the others
set port_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
proc buffer_at {block master name bterm input output} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - 2000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set lockup [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set in_bterm [$block findBTerm "scan_in\[$c\]"]
  set out_bterm [$block findBTerm "scan_out\[$c\]"]
  set port_net [$in_bterm getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $in_bterm connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_${c}_buffered"]
  buffer_at $block $port_buffer "scan_in_buffer_$c" $in_bterm $port_net $previous
  set previous_domain {}
  set previous_flop {}
  foreach inst $chain {
    set this_domain [dict get $domain $inst]
    if { $previous_domain ne {} && $previous_domain ne $this_domain } {
      # a latch on the launching clock holds the bit for half a cycle across the clock change
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$c"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${c}_q"]
      [$latch findITerm Q] connect $previous
      set box [$previous_flop getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $report "chain $c lockup [$latch getName] $previous_domain to $this_domain"
    }
    [$inst findITerm SI] connect $previous
    set previous [scan_output $block $inst QN]
    set previous_domain $this_domain
    set previous_flop $inst
    puts $report "chain $c [$inst getName] $this_domain"
  }
  set old [$out_bterm getNet]
  $out_bterm disconnect
  drop_dead_driver $block $old
  # a constant net that kept the port's name would be read as the port's in the netlist
  set stale [$block findNet "scan_out\[$c\]"]
  if { $stale ne "NULL" } {
    $stale rename "scan_out_${c}_constant"
  }
  set port_net [odb::dbNet_create $block "scan_out_${c}_port"]
  $out_bterm connect $port_net
  buffer_at $block $port_buffer "scan_out_buffer_$c" $out_bterm $previous $port_net
}
close $report

set sizes [lmap chain $chains { llength $chain }]
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops,\
  fabric flops in chain $fabric_chain"
global_connect
