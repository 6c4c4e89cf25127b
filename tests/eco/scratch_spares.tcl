# spare groups laid into a copy of a routed release that has none, over fill and decap cells, for trying the
# metal-only ECO stage: SPARE_FROM, SPARE_TO, SPARE_POINTS as {x y} in um; the router moves neighbours freely here
read_db $::env(SPARE_FROM)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set block [ord::get_db_block]
set db [ord::get_db]
set group_cells {
  tielo TIELOx1 tiehi TIEHIx1 dff0 SDFHx1 nand20 NAND2xp5 nor20 NOR2xp67 inv0 INVx2 buf0 BUFx2
  aoi220 AOI22xp5 oai220 OAI22xp5 xor20 XOR2xp5
}
set width 0
foreach {suffix cell} $group_cells {
  incr width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
}

# fill and decap cells by row, in x order
set rows {}
foreach inst [$block getInsts] {
  if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr { $x + [[$inst getMaster] getWidth] }] $inst]
  }
}

set group 0
foreach point $::env(SPARE_POINTS) {
  lassign $point px py
  set px [expr { int($px * 1000) }]
  set py [expr { int($py * 1000) }]
  set best ""
  set best_distance 0
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      if { [llength $run] && [lindex $cell 0] != [lindex $run end 1] } {
        set run {}
      }
      lappend run $cell
      if { [lindex $run end 1] - [lindex $run 0 0] >= $width } {
        set distance [expr { abs([lindex $run 0 0] - $px) + abs($y - $py) }]
        if { $best eq "" || $distance < $best_distance } {
          set best [list $y $run]
          set best_distance $distance
        }
        set run [lrange $run 1 end]
      }
    }
  }
  lassign $best y run
  set orient [[lindex $run 0 2] getOrient]
  set x [lindex $run 0 0]
  foreach cell $run {
    dict set rows $y [lsearch -all -inline -not -exact [dict get $rows $y] $cell]
    odb::dbInst_destroy [lindex $cell 2]
  }
  set name [format spare_%03d $group]
  set tie0 [odb::dbNet_create $block ${name}_tie0]
  set tie1 [odb::dbNet_create $block ${name}_tie1]
  foreach {suffix cell} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$mterm getIoType] eq "INPUT" } {
        $iterm connect $tie0
      } elseif { $suffix eq "tielo" } {
        $iterm connect $tie0
      } elseif { $suffix eq "tiehi" } {
        $iterm connect $tie1
      }
    }
  }
  puts [format "spares: group %s at (%.2f, %.2f)" $name [expr { [lindex $run 0 0] / 1000.0 }] [expr { $y / 1000.0 }]]
  incr group
}
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
write_db $::env(SPARE_TO)
