# instances and area of the routed block by threshold voltage, and by cell
source [file dirname [info script]]/views_physical.tcl
read_db $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).odb
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
set microns [$block getDbUnitsPerMicron]

proc threshold {name} {
  foreach {suffix vt} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
    if { [string match *$suffix $name] } {
      return $vt
    }
  }
  return other
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $cells $name] } {
    if { [$master isBlock] } {
      set class macro
    } elseif { [is_physical_only $master] } {
      set class physical
    } else {
      set class logic
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $microns / $microns }]
    dict set cells $name [list $class [threshold $name] $area 0]
  }
  dict set cells $name [lreplace [dict get $cells $name] 3 3 [expr { [lindex [dict get $cells $name] 3] + 1 }]]
}

# totals by class and threshold
set totals {}
dict for {name entry} $cells {
  lassign $entry class vt area count
  foreach key [list "$class $vt" "$class all"] {
    dict incr totals "$key count" $count
    if { ![dict exists $totals "$key area"] } {
      dict set totals "$key area" 0.0
    }
    dict set totals "$key area" [expr { [dict get $totals "$key area"] + $count * $area }]
  }
}
proc total {class vt what} {
  global totals
  return [expr { [dict exists $totals "$class $vt $what"] ? [dict get $totals "$class $vt $what"] : 0 }]
}

set source "# written by make views (flow/views_cells.tcl) from $::env(LAYOUT_STAGE).odb"
set out [open $views/vt_counts.tsv w]
puts $out $source
puts $out [join {vt cells cells_pct area_um2 area_pct physical physical_area_um2} "\t"]
set logic_count [total logic all count]
set logic_area [total logic all area]
foreach vt {LVT RVT SLVT other all} {
  puts $out [join [list $vt [total logic $vt count] \
    [format %.1f [expr { 100.0 * [total logic $vt count] / $logic_count }]] \
    [format %.3f [total logic $vt area]] [format %.1f [expr { 100.0 * [total logic $vt area] / $logic_area }]] \
    [total physical $vt count] [format %.3f [total physical $vt area]]] "\t"]
}
close $out

set rows {}
dict for {name entry} $cells {
  lassign $entry class vt area count
  lappend rows [list $name $class $vt $count [format %.3f [expr { $count * $area }]]]
}
set out [open $views/cells.tsv w]
puts $out $source
puts $out [join {cell class vt instances area_um2} "\t"]
foreach class {logic macro physical} {
  foreach row [lsort -integer -decreasing -index 3 [lsort -index 0 $rows]] {
    if { [lindex $row 1] eq $class } {
      puts $out [join $row "\t"]
    }
  }
}
close $out

puts [format "views: %d logic cells (SLVT %.1f%%), %d macros, %d physical-only cells in %d masters" \
  $logic_count [expr { 100.0 * [total logic SLVT count] / $logic_count }] [total macro all count] \
  [total physical all count] [dict size $cells]]
