source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# flops fed by a port, through repeaters
proc flops_behind {net depth} {
  set found {}
  if { $net eq "NULL" || $depth > 3 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_flop $inst] && [[$iterm getMTerm] getName] eq "D" } {
      lappend found $inst
    } elseif { [$iterm isInputSignal] && [is_repeater $inst] } {
      lappend found {*}[flops_behind [output_net $inst] [expr { $depth + 1 }]]
    }
  }
  return $found
}

# the flop that drives a port, through repeaters
proc flop_before {net depth} {
  if { $net eq "NULL" || $depth > 3 } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] } {
      continue
    }
    if { [is_flop $inst] } {
      return $inst
    }
    if { [is_repeater $inst] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          return [flop_before [$input getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return NULL
}

proc make_region {block name box members} {
  set region [odb::dbRegion_create $block $name]
  lassign [lmap v $box { ord::microns_to_dbu $v }] lx ly ux uy
  odb::dbBox_create $region $lx $ly $ux $uy
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %-16s %6d cells in %s" $name [llength $members] $box]
}

# capture stage 1 by the west edge, stage 2 by the east edge, so the crossing is the middle cycle
set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
  if { [string match {cap_in*} [$bterm getName]] } {
    lappend stage1 {*}[flops_behind [$bterm getNet] 0]
  } elseif { [string match {cap_out*} [$bterm getName]] } {
    set flop [flop_before [$bterm getNet] 0]
    if { $flop ne "NULL" } {
      lappend stage2 $flop
    }
  }
}
set stage1 [lsort -unique $stage1]
set stage2 [lsort -unique $stage2]
if { [llength $stage1] != 552 || [llength $stage2] != 552 } {
  utl::error FLW 931 "regions: found [llength $stage1] and [llength $stage2] capture flops, not 552 each"
}

# the control registers fill the otherwise light north band
set control {}
foreach inst [$block getInsts] {
  if { [regexp {^u_ctrl_regs[./]} [$inst getName]] } {
    lappend control $inst
  }
}
if { [llength $control] == 0 } {
  utl::error FLW 932 "regions: no cell of u_ctrl_regs"
}

# The regions cover the north band, and global placement keeps every cell outside their groups out of it, so the
# buffers of the north band's ports and the record port registers join the group beside their pins. The port
# buffers are put in here, ahead of the placer's own step, and stay dont_touch until release_regions.tcl, so that
# the timing-driven placement does not take them out again.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [is_repeater $inst] && [regexp {^(input|output)\d+$} [$inst getName]] } {
      dict set port_buffers [$inst getName] [$bterm getName]
    }
  }
}
foreach name [dict keys $port_buffers] {
  [$block findInst $name] setDoNotTouch 1
}
set record_flops {}
dict for {name port} $port_buffers {
  set inst [$block findInst $name]
  if { [string match {cap_in*} $port] } {
    lappend stage1 $inst
  } elseif { [string match {cap_out*} $port] } {
    lappend stage2 $inst
  } elseif { [string match {rec_*} $port] } {
    lappend control $inst
    if { [regexp {^output} $name] } {
      set flop [flop_before [[$inst findITerm A] getNet] 0]
      if { $flop ne "NULL" } {
        lappend record_flops $flop
      }
    }
  }
}
set record_flops [lsort -unique $record_flops]
lappend control {*}$record_flops
puts "regions: [dict size $port_buffers] port buffers, [llength $record_flops] record port registers join the north band"

make_region $block capture_stage1 [dict get $floorplan::regions capture_stage1] $stage1
make_region $block capture_stage2 [dict get $floorplan::regions capture_stage2] $stage2
make_region $block control [dict get $floorplan::regions control] $control
