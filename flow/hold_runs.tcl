# Hold repair pads a path one small delay cell at a time, so a path that needs more ends with a run of cells in
# series. Each run becomes one cell, or two, of the kit's hold buffers with the same delay at the fast corner,
# where the setup slack through it leaves room; a repair afterwards mends any path left short.
source [file dirname [info script]]/netlist.tcl
set hold_run_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc hold_run_next {inst} {
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    return NULL
  }
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 || [llength [$net getBTerms]] } {
    return NULL
  }
  set next [[lindex $loads 0] getInst]
  return [expr { [string match hold* [$next getName]] ? $next : "NULL" }]
}

# delays of the masters at the fast corner on a typical load, measured on the cells in place
proc hold_master_delays {block masters} {
  set delays {}
  foreach master $masters {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      if { $count >= 200 || [[$inst getMaster] getName] ne $master || ![string match hold* [$inst getName]] } {
        continue
      }
      set rise_in [get_property [get_pins [$inst getName]/A] arrival_min_rise]
      set rise_out [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
      if { [string is double -strict $rise_in] && [string is double -strict $rise_out] } {
        set sum [expr { $sum + $rise_out - $rise_in }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set delays $master [expr { $sum / $count }]
    }
  }
  return $delays
}

proc merge_hold_runs {setup_room} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set delays [hold_master_delays $block $::hold_run_masters]
  if { [dict size $delays] < 2 } {
    puts "hold runs: too few hold cells in place to measure their delays, nothing merged"
    return
  }
  set largest [lindex $::hold_run_masters end]
  if { ![dict exists $delays $largest] } {
    set largest [lindex [dict keys $delays] end]
  }

  # heads of runs: hold cells not driven by a hold cell that drives only the next
  set runs {}
  foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] } {
      continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if { $driver ne "NULL" && [string match *dbITerm $driver] && [string match hold* [[$driver getInst] getName]]
         && [hold_run_next [$driver getInst]] eq $inst } {
      continue
    }
    set run [list $inst]
    set next [hold_run_next $inst]
    while { $next ne "NULL" } {
      lappend run $next
      set next [hold_run_next $next]
    }
    if { [llength $run] > 1 } {
      lappend runs $run
    }
  }

  set merged 0
  set removed {}
  foreach run $runs {
    set first [lindex $run 0]
    set last [lindex $run end]
    set delay [expr { [get_property [get_pins [$last getName]/Y] arrival_min_rise]
                      - [get_property [get_pins [$first getName]/A] arrival_min_rise] }]
    set setup [get_property [get_pins [$last getName]/Y] slack_max]
    if { ![string is double -strict $setup] || $setup < $setup_room } {
      continue
    }
    # the fewest cells whose delays add up to the run's: largest ones first, then the smallest that covers the rest
    set chosen {}
    set rest $delay
    while { $rest > [dict get $delays $largest] } {
      lappend chosen $largest
      set rest [expr { $rest - [dict get $delays $largest] }]
    }
    foreach master [dict keys $delays] {
      if { [dict get $delays $master] >= $rest } {
        lappend chosen $master
        break
      }
    }
    if { [llength $chosen] >= [llength $run] } {
      continue
    }
    foreach inst [lrange $run 0 [expr { [llength $chosen] - 1 }]] master $chosen {
      $inst swapMaster [$db findMaster $master]
    }
    foreach inst [lrange $run [llength $chosen] end] {
      lappend removed [$inst getName]
    }
    incr merged
  }
  # an empty or unmatched list would take out every buffer of the design, the clock tree too
  set cells [get_cells -quiet $removed]
  if { [llength $removed] && [llength $cells] == [llength $removed] } {
    remove_buffers $cells
  } elseif { [llength $removed] } {
    utl::error FLW 973 "hold runs: [llength $cells] of [llength $removed] cells found, none taken out"
  }
  puts "hold runs: [llength $runs] runs of hold cells in series, $merged merged, [llength $removed] cells taken out"
}
