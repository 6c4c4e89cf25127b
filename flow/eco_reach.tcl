# the reach of each cell that a metal-only change took: from its output pin to the farthest pin that it drives,
# x plus y, and the length of the routed wire of that net
source [file dirname [info script]]/libraries.tcl
read_layout_lefs
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set handle [open $::env(ECO_SPARES)]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set worst 0.0
set worst_name ""
set count 0
foreach line $lines {
  if { ![regexp {^spare: (gate|register) (\S+) on (\S+),} $line -> kind label name] } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "eco reach: FAIL no instance $name"
    exit 1
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set output $iterm
    }
  }
  if { $output eq "" } {
    puts "eco reach: FAIL $name drives no net"
    exit 1
  }
  set net [$output getNet]
  lassign [lrange [$output getAvgXY] 1 2] x y
  set reach 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { $iterm eq $output } {
      continue
    }
    lassign [lrange [$iterm getAvgXY] 1 2] lx ly
    set reach [expr { max($reach, abs($lx - $x) + abs($ly - $y)) }]
    incr loads
  }
  set wire [$net getWire]
  set length [expr { $wire eq "NULL" ? 0 : [$wire getLength] }]
  set reach_um [expr { double($reach) / $units }]
  puts [format "eco reach: %-8s %-14s on %-20s drives %-22s %d pins, farthest %.1f um, wire %.1f um" $kind $label \
    $name [$net getName] $loads $reach_um [expr { double($length) / $units }]]
  if { $reach_um > $worst } {
    set worst $reach_um
    set worst_name "$label ($name)"
  }
  incr count
}
if { !$count } {
  puts "eco reach: FAIL no taken spare in $::env(ECO_SPARES)"
  exit 1
}
puts [format "eco reach: %d cells, the farthest pin driven lies %.1f um from %s" $count $worst $worst_name]
