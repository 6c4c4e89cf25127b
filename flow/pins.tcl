source $::env(FLOORPLAN_GEOMETRY)

# tracks of each pin layer: offset and pitch in um
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
set pin_depth 0.2

proc port_order {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
  set compare [string compare $base_a $base_b]
  if { $compare != 0 } {
    return $compare
  }
  if { $index_a eq "" } { set index_a -1 }
  if { $index_b eq "" } { set index_b -1 }
  return [expr { $index_a - $index_b }]
}

# evenly spread positions on one layer's tracks, never two on one track
proc track_positions {count low high offset pitch} {
  set first [expr { int(ceil(($low - $offset) / $pitch - 1e-9)) }]
  set last [expr { int(floor(($high - $offset) / $pitch + 1e-9)) }]
  if { $count == 1 } {
    set track [expr { int(round((($low + $high) / 2.0 - $offset) / $pitch)) }]
    return [list [expr { $offset + $track * $pitch }]]
  }
  if { $last - $first + 1 < $count } {
    utl::error FLW 901 "pins: $count pins do not fit on the tracks between $low and $high"
  }
  set positions {}
  set previous [expr { $first - 1 }]
  for {set i 0} {$i < $count} {incr i} {
    set track [expr { $first + int(round(double($i) * ($last - $first) / ($count - 1))) }]
    if { $track <= $previous } {
      set track [expr { $previous + 1 }]
    }
    lappend positions [expr { $offset + $track * $pitch }]
    set previous $track
  }
  return $positions
}

set block [ord::get_db_block]
set names {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" || [$bterm getSigType] eq "CLOCK" } {
    lappend names [$bterm getName]
  }
}

lassign $floorplan::die die_lx die_ly die_ux die_uy
set placed {}
foreach group $floorplan::pins {
  lassign $group name pattern edge layers span
  set ports [lsort -command port_order [lsearch -all -inline -regexp $names $pattern]]
  if { [llength $ports] == 0 } {
    utl::error FLW 902 "pins: group $name matches no port"
  }
  lassign $span low high

  # alternate the layers pin by pin, each layer spread over the whole span
  set layer_count [llength $layers]
  set per_layer {}
  for {set l 0} {$l < $layer_count} {incr l} {
    set count [expr { ([llength $ports] + $layer_count - 1 - $l) / $layer_count }]
    lassign [dict get $pin_tracks [lindex $layers $l]] offset pitch
    dict set per_layer $l [track_positions $count $low $high $offset $pitch]
  }

  set i 0
  foreach port $ports {
    set l [expr { $i % $layer_count }]
    set layer [lindex $layers $l]
    set position [lindex [dict get $per_layer $l] [expr { $i / $layer_count }]]
    set width [expr { $layer eq "M6" ? 0.032 : 0.024 }]
    switch $edge {
      south { set location [list $position [expr { $die_ly + $pin_depth / 2 }]]; set size [list $width $pin_depth] }
      north { set location [list $position [expr { $die_uy - $pin_depth / 2 }]]; set size [list $width $pin_depth] }
      west { set location [list [expr { $die_lx + $pin_depth / 2 }] $position]; set size [list $pin_depth $width] }
      east { set location [list [expr { $die_ux - $pin_depth / 2 }] $position]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    lappend placed $port
    incr i
  }
  puts [format "pins: %-12s %4d on %-5s %-8s %8.2f to %8.2f" $name [llength $ports] $edge $layers $low $high]
}

set unplaced [lmap name $names { expr { $name in $placed ? [continue] : $name } }]
if { [llength $unplaced] } {
  utl::error FLW 903 "pins: no group for [join [lrange $unplaced 0 9] { }]"
}
