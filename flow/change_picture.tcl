# a change's taken spares and the nets routed again, highlighted over the cells around them
source [file dirname [info script]]/libraries.tcl
read_layout_lefs
read_def $::env(CHANGE_DEF)
set block [ord::get_db_block]

set handle [open $::env(CHANGE_SPARES)]
set names [regexp -all -inline -line {^spare: \S+ \S+ on (\S+),} [read $handle]]
close $handle
set x0 1e12
set y0 1e12
set x1 0
set y1 0
foreach {match name} $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "change picture: FAIL no instance $name"
    exit 1
  }
  set box [$inst getBBox]
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
  gui::highlight_inst $name 0
}
# the nets routed again, in another colour
set handle [open $::env(CHANGE_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [string match clknet* $name] } {
    continue
  }
  gui::highlight_net $name 1
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
}
close $handle
if { ![llength $names] } {
  puts "change picture: FAIL no taken spare in $::env(CHANGE_SPARES)"
  exit 1
}

# the taken spares, the pins of the nets routed again, and 5 um around them
set units [$block getDbUnitsPerMicron]
set area [list [expr { $x0 / $units - 5 }] [expr { $y0 / $units - 5 }] [expr { $x1 / $units + 5 }] \
  [expr { $y1 / $units + 5 }]]
# the routing hidden, so that the cells and the highlighted spares show
set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -width 1200 {*}$hidden -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(CHANGE_PICTURE)
puts "change picture: $::env(CHANGE_PICTURE), area [join [lmap value $area { format %.1f $value }] { }] um"
