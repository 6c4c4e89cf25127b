source [file dirname [info script]]/libraries.tcl
set stage $::env(LAYOUT_STAGE)
set failures {}

read_layout_lefs
read_corner_libraries slow
read_def $::env(LAYOUT_RESULTS)/$stage.def
set block [ord::get_db_block]

# every name in the constraints matches something
sta::redirect_string_begin
set read_error [catch { read_sdc $::env(LAYOUT_SDC) } message]
set sdc_log [sta::redirect_string_end]
if { $read_error } {
  lappend failures "constraints: $message"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp -nocase {not found|no valid objects} $line] } {
    lappend failures "constraints: $line"
  }
}

# clocks, loops and generated clocks
sta::redirect_string_begin
check_setup -verbose -multiple_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if { $setup_log ne "" } {
  foreach line [lrange [split $setup_log "\n"] 0 19] {
    lappend failures "timing setup: $line"
  }
}

# every register clocked, but for the spare registers, whose clock pins are tied
sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_log [string trim [sta::redirect_string_end]]
set unclocked {}
set tied 0
foreach line [lrange [split $clock_log "\n"] 1 end] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if { $pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1} } {
    incr tied
  } else {
    lappend unclocked $name
  }
}
if { $clock_log ne "" && ![regexp {unclocked register/latch pins} [lindex [split $clock_log "\n"] 0]] } {
  lappend failures "timing setup: unread line [lindex [split $clock_log "\n"] 0]"
}
puts "register clock pins tied to a constant: $tied"
foreach name [lrange $unclocked 0 19] {
  lappend failures "unclocked register: $name"
}

# every endpoint is constrained
# check_setup also lists an endpoint whose only path starts at an unclocked port, such as a reset input into
# its synchronizer, although a set_max_delay bounds it; such an endpoint passes once a bounded path to it is found.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [string trim [sta::redirect_string_end]]
set unconstrained {}
foreach line [lrange [split $endpoint_log "\n"] 1 end] {
  set name [string trim $line]
  set object [get_pins -quiet $name]
  if { $object eq "" } {
    set object [get_ports -quiet $name]
  }
  if { $object ne "" && [llength [find_timing_paths -to $object -path_delay max]] } {
    puts "bounded by an exception alone: $name"
  } else {
    lappend unconstrained $name
  }
}
if { $endpoint_log ne "" && ![regexp {unconstrained endpoints} [lindex [split $endpoint_log "\n"] 0]] } {
  lappend failures "timing setup: unread line [lindex [split $endpoint_log "\n"] 0]"
}
foreach name [lrange $unconstrained 0 19] {
  lappend failures "unconstrained endpoint: $name"
}
if { [llength $unconstrained] > 20 } {
  lappend failures "[expr { [llength $unconstrained] - 20 }] more unconstrained endpoints"
}

# macros inside the core, on the grid, apart and fixed in an orientation their LEF allows
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if { [$master getSymmetryX] } { lappend allowed MX }
  if { [$master getSymmetryY] } { lappend allowed MY }
  if { [$master getSymmetryX] && [$master getSymmetryY] } { lappend allowed R180 }
  if { [$master getSymmetryR90] } { lappend allowed R90 R270 MXR90 MYR90 }
  if { $orient ni $allowed } {
    lappend failures "macro $name has orientation $orient, outside its symmetry"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [llength $macros] != 18 } {
  lappend failures "[llength $macros] macros, not 18"
}

# every supply pin on a net of its kind, and every supply net one grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      if { [incr unconnected] <= 10 } {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $unconnected > 10 } {
  lappend failures "supply: [expr { $unconnected - 10 }] more supply pins unconnected"
}

# cells from global placement sit off their rows, so only the grid itself is traced there
set grid_options [expr { [string match 3_3_* $stage] ? "-floorplanning" : "" }]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] {*}$grid_options } message] || !$message } {
    lappend failures "supply: check_power_grid fails on [$net getName]"
  }
}

if { [llength $failures] } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "layout checks at $stage: [llength $failures] failures"
  exit 1
}
puts "layout checks at $stage: constraints, endpoints, macros and supplies pass"
