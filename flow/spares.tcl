# Spare groups and the metal revision's ties go in after the power grid and before global placement, fixed and
# dont_touch, so that placement, repair, the tree, scan stitching and fill work around them.
source $::env(LAYOUT_GEOMETRY)/floorplan.tcl
read_db $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).odb
set db [ord::get_db]
set block [ord::get_db_block]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]

# group contents: two rows of cells, inputs on the group's low tie
set lower_row {dff0 SDFHx1 dff1 SDFHx1 nand2_0 NAND2xp5 nand2_1 NAND2xp5 nor2_0 NOR2xp67 nor2_1 NOR2xp67}
set upper_row {inv0 INVx2 inv1 INVx2 buf0 BUFx2 aoi22_0 AOI22xp5 aoi22_1 AOI22xp5 oai22_0 OAI22xp5
  oai22_1 OAI22xp5 xor2_0 XOR2xp5 tielo TIELOx1 tiehi TIEHIx1}

proc master_of {cell} {
  set master [$::db findMaster ${cell}_ASAP7_75t_R]
  if { $master eq "NULL" } {
    utl::error FLW 951 "spares: no master ${cell}_ASAP7_75t_R"
  }
  return $master
}

proc row_width {cells} {
  set width 0
  foreach {name cell} $cells {
    incr width [[master_of $cell] getWidth]
  }
  return $width
}

set group_width [expr { max([row_width $lower_row], [row_width $upper_row]) }]

# rows and what already sits on them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [lsort -integer -index 2 $rows]
set taken {}
proc occupy {lx ly ux uy} {
  global rows taken
  set index 0
  foreach entry $rows {
    lassign $entry row rlx rly rux ruy
    if { $ly < $ruy && $uy > $rly && $lx < $rux && $ux > $rlx } {
      dict lappend taken $index [list $lx $ux]
    }
    incr index
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc span_free {index lx ux} {
  global rows taken
  lassign [lindex $rows $index] row rlx rly rux ruy
  if { $lx < $rlx || $ux > $rux } {
    return 0
  }
  if { [dict exists $taken $index] } {
    foreach span [dict get $taken $index] {
      if { $lx < [lindex $span 1] && $ux > [lindex $span 0] } {
        return 0
      }
    }
  }
  return 1
}

# the row above, with the same span
proc upper_of {index} {
  global rows
  lassign [lindex $rows $index] row lx ly ux uy
  set next 0
  foreach entry $rows {
    lassign $entry other olx oly oux ouy
    if { $oly == $uy && $olx <= $lx && $oux >= $ux } {
      return $next
    }
    incr next
  }
  return -1
}

# the free place for a group nearest to a point, searched row by row outwards and site by site along the row
proc find_place {x y width} {
  global rows
  set order {}
  set index 0
  foreach entry $rows {
    lassign $entry row lx ly ux uy
    lappend order [list $index [expr { abs(($ly + $uy) / 2 - $y) }]]
    incr index
  }
  foreach candidate [lrange [lsort -integer -index 1 $order] 0 40] {
    set index [lindex $candidate 0]
    set upper [upper_of $index]
    if { $upper < 0 } {
      continue
    }
    set row [lindex $rows $index 0]
    set site [[$row getSite] getWidth]
    set origin [lindex $rows $index 1]
    set start [expr { $origin + (($x - $width / 2 - $origin) / $site) * $site }]
    for { set step 0 } { $step < 400 } { incr step } {
      foreach offset [list [expr { $step * $site }] [expr { -$step * $site }]] {
        set lx [expr { $start + $offset }]
        if { [span_free $index $lx [expr { $lx + $width }]]
             && [span_free $upper $lx [expr { $lx + $width }]] } {
          return [list $index $upper $lx]
        }
      }
    }
  }
  return {}
}

proc place_cells {cells index lx prefix} {
  global rows block
  lassign [lindex $rows $index] row rlx rly rux ruy
  set placed {}
  foreach {name cell} $cells {
    set inst [odb::dbInst_create $block [master_of $cell] ${prefix}$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $lx $rly
    $inst setPlacementStatus LOCKED
    set width [[$inst getMaster] getWidth]
    occupy $lx $rly [expr { $lx + $width }] $ruy
    incr lx $width
    lappend placed $inst
  }
  return $placed
}

proc add_group {number x y} {
  global block lower_row upper_row group_width
  set place [find_place $x $y $group_width]
  if { $place eq "" } {
    utl::error FLW 952 "spares: no room for group $number near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  lassign $place lower upper lx
  set prefix [format "spare_%03d_" $number]
  set cells [concat [place_cells $lower_row $lower $lx $prefix] [place_cells $upper_row $upper $lx $prefix]]
  set tie [odb::dbNet_create $block ${prefix}tie0]
  $tie setSigType SIGNAL
  foreach inst $cells {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie
      }
    }
    if { [string match *tielo $name] } {
      [$inst findITerm L] connect $tie
    }
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
}

# a grid over each band of standard cells, and a group at both mouths of each SRAM pair's channel
lassign $floorplan::core core_lx core_ly core_ux core_uy
set core_width [expr { [ord::microns_to_dbu $core_ux] - [ord::microns_to_dbu $core_lx] }]
set columns [expr { $pitch > 0 ? max(1, round(double($core_width) / $pitch)) : 1 }]
set points {}
foreach band {south street north} {
  lassign [dict get $floorplan::bands $band] band_ly band_uy
  set low [ord::microns_to_dbu $band_ly]
  set high [ord::microns_to_dbu $band_uy]
  set lines [expr { $pitch > 0 ? max(1, round(double($high - $low) / $pitch)) : 1 }]
  for { set line 0 } { $line < $lines } { incr line } {
    set y [expr { $low + round(($line + 0.5) * ($high - $low) / $lines) }]
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { [ord::microns_to_dbu $core_lx] + round(($column + 0.5) * $core_width / $columns) }]
      lappend points [list $x $y]
    }
  }
}
lassign $floorplan::sram_keepout keep_lx keep_ly keep_ux keep_uy
foreach channel $floorplan::channels {
  set x [ord::microns_to_dbu [expr { ([lindex $channel 0] + [lindex $channel 2]) / 2 }]]
  lappend points [list $x [ord::microns_to_dbu [expr { $keep_ly - 1.0 }]]]
  lappend points [list $x [ord::microns_to_dbu [expr { $keep_uy + 1.0 }]]]
}
# a pitch of 0 leaves the groups out, for a layout that measures what they cost
set number 0
foreach point [expr { $pitch > 0 ? $points : {} }] {
  add_group $number {*}$point
  incr number
}
puts "spares: $number groups of [expr { ([llength $lower_row] + [llength $upper_row]) / 2 }] cells,\
  $columns columns, pitch $::env(SPARE_PITCH) um"

# the revision's low ties stay where synthesis made them, and each gets its high twin beside it
lassign [dict get $floorplan::regions control] control_lx control_ly control_ux control_uy
set x [ord::microns_to_dbu [expr { ($control_lx + $control_ux) / 2 }]]
set y [ord::microns_to_dbu [expr { ($control_ly + $control_uy) / 2 }]]
set revision 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_ctrl_regs\.g_metal_revision\\?\[(\d)\\?\]\.u_tie$} [$inst getName] -> bit] } {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if { $net eq "NULL" || ![$inst isDoNotTouch] || ![$net isDoNotTouch] } {
    utl::error FLW 953 "spares: revision tie [$inst getName] has lost its net or its dont_touch"
  }
  set high_master [master_of TIEHIx1]
  set width [expr { [[$inst getMaster] getWidth] + [$high_master getWidth] }]
  set place [find_place [expr { $x + ($bit - 4) * 2 * $width }] $y $width]
  if { $place eq "" } {
    utl::error FLW 954 "spares: no room for revision bit $bit"
  }
  lassign $place lower upper lx
  lassign [lindex $rows $lower] row rlx rly rux ruy
  $inst setOrient [$row getOrient]
  $inst setLocation $lx $rly
  $inst setPlacementStatus LOCKED
  occupy $lx $rly [expr { $lx + [[$inst getMaster] getWidth] }] $ruy
  set high [place_cells [list $bit TIEHIx1] $lower [expr { $lx + [[$inst getMaster] getWidth] }] revision_tiehi_]
  $high setDoNotTouch 1
  incr revision
}
if { $revision != 8 } {
  utl::error FLW 955 "spares: found $revision revision ties, not 8"
}
puts "spares: 8 revision bits, each a low tie with a high tie beside it"

global_connect
write_db $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).odb
