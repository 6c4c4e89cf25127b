source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]
set state {}
set schema {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "fakeram7_256x34" } {
    if { ![regexp {bank\D{0,3}(\d+)} $name -> bank] } {
      utl::error FLW 911 "macros: no bank number in $name"
    }
    dict lappend state $bank $name
  } elseif { $master eq "fakeram7_256x32" } {
    if { ![regexp {feed_([ab])} $name -> feed] } {
      utl::error FLW 912 "macros: no feed in $name"
    }
    dict lappend schema $feed $name
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 913 "macros: no slot for $name ($master)"
  }
}

proc put_macro {block name x y orient} {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %8.3f %8.3f %s" $name $x $y $orient]
}

# one bank a pair, its two macros in name order west then east
foreach slot $floorplan::state_slots {
  lassign $slot bank side x y orient
  if { ![dict exists $state $bank] || [llength [dict get $state $bank]] != 2 } {
    utl::error FLW 914 "macros: bank $bank does not have two state SRAMs"
  }
  put_macro $block [lindex [lsort [dict get $state $bank]] $side] $x $y $orient
}

foreach slot $floorplan::schema_slots {
  lassign $slot feed x y orient
  if { ![dict exists $schema $feed] || [llength [dict get $schema $feed]] != 1 } {
    utl::error FLW 915 "macros: feed $feed does not have one schema SRAM"
  }
  put_macro $block [dict get $schema $feed] $x $y $orient
}
