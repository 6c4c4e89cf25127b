# hold cells, repair buffers and scan neighbours of one stage; with CENSUS_TIMING one mode at one corner on its
# extracted wires, otherwise the instance list alone
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/netlist.tcl
set stage $::env(LAYOUT_STAGE)
set out $::env(CENSUS_OUT)
file mkdir [file dirname $out]

read_db $::env(LAYOUT_RESULTS)/$stage.odb
set block [ord::get_db_block]

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV|CLKBUF)} [[$inst getMaster] getName]]
}

# instance list with master and place
set handle [open $out.insts w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin]] "\t"]
}
close $handle
if { ![info exists ::env(CENSUS_TIMING)] } {
  puts "census: $stage instance list written"
  exit
}

# repair buffers: the net that each buffers, by the instance that drives it and its loads
set handle [open $out.buffers w]
foreach inst [$block getInsts] {
  if { ![buffer_like $inst] || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set input [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
  set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
  if { $input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set source [driver_of [$input getNet]]
  set source_name [expr { $source eq "NULL" ? "none" : ([string match *dbBTerm $source] ? "port:[$source getName]" \
    : "[[$source getInst] getName]/[[$source getMTerm] getName]") }]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [[$output getNet] getBTerms] {
    lappend loads "port:[$bterm getName]"
  }
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [[$input getNet] getName] $source_name \
    [llength $loads] [join [lrange $loads 0 7] ,]] "\t"]
}
close $handle

# scan neighbours: the flop or latch whose QN or Q reaches each SI, through buffers, and both clock nets
proc scan_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if { $driver eq "NULL" || [string match *dbBTerm $driver] } {
      return $driver
    }
    set inst [$driver getInst]
    if { ![buffer_like $inst] } {
      return $driver
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getNet]
  }
  return NULL
}
set handle [open $out.scan w]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || [$si getNet] eq "NULL" } {
    continue
  }
  set source [scan_source [$si getNet]]
  if { $source eq "NULL" || [string match *dbBTerm $source] } {
    set source_name [expr { $source eq "NULL" ? "none" : "port:[$source getName]" }]
    set source_clock none
  } else {
    set source_name [[$source getInst] getName]
    set clock_pin [[$source getInst] findITerm CLK]
    set source_clock [expr { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ? "none" : [[$clock_pin getNet] getName] }]
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_driver [driver_of $clock_net]
  set gate [expr { $clock_driver ne "NULL" && [string match *dbITerm $clock_driver]
    && [regexp {^ICG} [[[$clock_driver getInst] getMaster] getName]] }]
  set box [$inst getBBox]
  puts $handle [join [list [$inst getName] $source_name [$clock_net getName] $source_clock $gate [$box xMin] [$box yMin]] "\t"]
}
close $handle

# timing of one mode at one corner, as sign-off reads it
set corner $::env(TIMING_CORNER)
read_corner_libraries $corner
set ::clock_tree_built 1
# the extracted wires go in before the constraints, as sign-off reads them: the port budgets' reference registers
# are chosen on the clock arrivals that the session has when the constraints are read
read_spef $::env(LAYOUT_RESULTS)/$stage.spef
read_sdc $::env(TIMING_SDC)

# every hold cell: its delay and the worst hold slack through it
set handle [open $out.hold w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match hold* $name] } {
    continue
  }
  set in_pin [get_pins -quiet $name/A]
  set out_pin [get_pins -quiet $name/Y]
  if { $in_pin eq "" || $out_pin eq "" } {
    continue
  }
  set arrival_in [get_property $in_pin arrival_min_rise]
  set arrival_out [get_property $out_pin arrival_min_rise]
  set slack [get_property $out_pin slack_min]
  puts $handle [join [list $name [[$inst getMaster] getName] $arrival_in $arrival_out $slack] "\t"]
}
close $handle

# worst hold path of every endpoint within reach of the margin, with the hold cells on it
set limit [expr { [info exists ::env(CENSUS_SLACK)] ? $::env(CENSUS_SLACK) : 60.0 }]
set handle [open $out.paths w]
set count 0
set detailed {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
  set points [get_property $path_end points]
  set last [lindex $points end]
  set end_pin [get_property $last pin]
  set end_inst [get_cells -quiet -of_objects $end_pin]
  set capture none
  if { $end_inst ne "" } {
    set clock_pin [get_pins -quiet "[get_full_name $end_inst]/CLK [get_full_name $end_inst]/clk"]
    if { $clock_pin ne "" } {
      set capture [get_property [lindex $clock_pin 0] arrival_min_rise]
    }
  }
  set hold_cells {}
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    if { [regexp {^(hold[^/]*)/Y$} $pin_name -> cell] && $previous ne "" } {
      lappend hold_cells $cell
      set hold_delay [expr { $hold_delay + [get_property $point arrival] - $previous }]
    }
    set previous [get_property $point arrival]
  }
  set start_pin [get_property $path_end startpoint]
  if { [catch { get_property $start_pin arrival_min_rise } launch] || $launch eq "" } {
    set launch [get_property [lindex $points 0] arrival]
  }
  puts $handle [join [list [get_full_name $end_pin] [get_full_name $start_pin] \
    [get_property $path_end slack] $launch [get_property $last arrival] $capture \
    [llength $hold_cells] $hold_delay [join $hold_cells ,]] "\t"]
  if { $corner eq "fast" && ([llength $hold_cells] > 0 || [get_property $path_end slack] < $limit / 2) } {
    lappend detailed $end_pin
  }
  incr count
}
close $handle

# the clock arrivals, reconvergence credit and requirement of those paths, from the timer's own report
set handle [open $out.reports w]
foreach end_pin $detailed {
  sta::redirect_string_begin
  report_checks -path_delay min -to $end_pin -format full_clock_expanded
  puts $handle "census endpoint [get_full_name $end_pin]"
  puts $handle [sta::redirect_string_end]
}
close $handle
puts "census: $stage $corner, $count hold endpoints under $limit ps"
