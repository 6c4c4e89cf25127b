source [file dirname [info script]]/libraries.tcl
set mode $::env(VIEWS_MODE)
set project_sdc $::env(VIEWS_PROJECT_SDC)
set corners $::env(VIEWS_CORNERS)

# every corner at once, so that each reference pin suits all of them
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner -corner $corner
}
read_db $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).odb
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/mdd_$corner.spef
}
set ::clock_tree_built 1

# the constraint commands that the project's file gives at its own level, with their objects by name
namespace eval handoff {
  variable calls {}
  variable commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_clock_sense set_sense set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
    set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
    set_timing_derate set_data_check set_logic_zero set_logic_one set_ideal_network group_path
    set_min_pulse_width set_max_time_borrow set_annotated_delay set_annotated_check set_resistance
  }
  variable queries {
    Port get_ports Pin get_pins Instance get_cells Clock get_clocks Net get_nets LibertyCell get_lib_cells
    LibertyPort get_lib_pins
  }
}

proc handoff::word {word} {
  variable queries
  set types {}
  set names {}
  foreach item $word {
    if { ![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] } {
      return [list 0 $word]
    }
    if { ![dict exists $queries $type] } {
      error "views_sdc: no query for an object of type $type"
    }
    dict set types $type 1
    lappend names [expr { $type eq "Clock" ? [get_name $item] : [get_full_name $item] }]
  }
  if { [llength $word] == 0 } {
    return [list 0 $word]
  }
  if { [dict size $types] != 1 } {
    error "views_sdc: one argument holds objects of types [dict keys $types]"
  }
  return [list 1 [dict get $queries [dict keys $types]] [lsort -dictionary -unique $names]]
}

proc handoff::record {command words} {
  variable calls
  set frame [info frame -2]
  if { [dict get $frame type] ne "source" || [info level] != 2 } {
    return
  }
  lappend calls [list [dict get $frame line] $command [lmap word $words { word $word }]]
}

foreach command $handoff::commands {
  if { [info commands ::$command] eq "" } {
    continue
  }
  rename ::$command ::handoff::tool_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::handoff::record COMMAND $args
    uplevel 1 [list ::handoff::tool_COMMAND {*}$args]
  }]
}

source $project_sdc

foreach command $handoff::commands {
  if { [info commands ::handoff::tool_$command] ne "" } {
    rename ::$command {}
    rename ::handoff::tool_$command ::$command
  }
}

# the project's file by lines, for the comments of each paragraph
set in [open $project_sdc]
set source_lines [split [read $in] "\n"]
close $in

proc paragraph_start {lines line} {
  set index [expr { $line - 1 }]
  while { $index > 0 && [string trim [lindex $lines [expr { $index - 1 }]]] ne "" } {
    incr index -1
  }
  return $index
}

# the comment lines at the head of the paragraph, and those right above the line
proc head_comments {lines line} {
  set comments {}
  for {set index [paragraph_start $lines $line]} {$index < $line - 1} {incr index} {
    set text [string trim [lindex $lines $index]]
    if { ![string match "#*" $text] } {
      break
    }
    lappend comments $text
  }
  return $comments
}

proc line_comments {lines line} {
  set comments {}
  set stop [expr { [paragraph_start $lines $line] + [llength [head_comments $lines $line]] }]
  for {set index [expr { $line - 2 }]} {$index >= $stop} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if { ![string match "#*" $text] } {
      break
    }
    set comments [linsert $comments 0 $text]
  }
  return $comments
}

proc sdc_word {word} {
  if { [lindex $word 0] } {
    lassign $word -> query names
    if { [llength $names] == 1 } {
      return "\[$query {[lindex $names 0]}\]"
    }
    return "\[$query {\n    [join $names "\n    "]\n  }\]"
  }
  set text [lindex $word 1]
  if { [llength $text] == 1 && [string is double -strict $text] } {
    return $text
  }
  if { [regexp {^[-A-Za-z0-9_.]+$} $text] } {
    return $text
  }
  return "{$text}"
}

proc option_word {words option} {
  set index [lsearch -exact [lmap word $words { lindex $word 1 }] $option]
  if { $index < 0 } {
    return {}
  }
  return [lindex $words [expr { $index + 1 }]]
}

# An exception from an input port to the pins that the port alone reaches becomes a false path from the port,
# because the model writer keeps no exception with -to. It is checked to reach no other endpoint.
proc model_reset {command words} {
  set from [option_word $words -from]
  set to [option_word $words -to]
  if { $command ni {set_max_delay set_false_path} || [lindex $from 1] ne "get_ports" || $to eq "" } {
    return {}
  }
  set reached [lsort -dictionary -unique [lmap pin [get_fanout -from [get_ports [lindex $from 2]] -endpoints_only -flat] {
    get_full_name $pin
  }]]
  if { $reached ne [lindex $to 2] } {
    error "views_sdc: [lindex $from 2] reaches [llength $reached] endpoints, not only the [llength [lindex $to 2]] of its exception"
  }
  return [lindex $from 2]
}

proc write_constraints {file variant} {
  global mode project_sdc source_lines
  set out [open $file.partial w]
  puts $out "# written by make views (flow/views_sdc.tcl) from [file tail $project_sdc] on $::env(LAYOUT_STAGE); do not edit"
  if { $variant eq "model" } {
    puts $out "# $mode mode, for the timing models only; times in ps, loads in fF"
  } else {
    puts $out "# $mode mode; times in ps, loads in fF"
  }
  puts $out "# Each port delay counts from the clock pin of the register whose arrival lies nearest the mean of its clock"
  puts $out "# at every corner, which stands for the mean clock arrival that the budgets are given against."
  set last_paragraph -1
  set last_line -1
  set reset_ports {}
  foreach call $handoff::calls {
    lassign $call line command words
    set text [join [concat $command [lmap word $words { sdc_word $word }]] " "]
    if { $variant eq "model" } {
      if { $command eq "set_driving_cell" } {
        continue
      }
      set ports [model_reset $command $words]
      if { $ports ne "" } {
        if { $ports in $reset_ports } {
          continue
        }
        lappend reset_ports $ports
        set text [join [list "# The model gives $ports no arc. The port enters only the first stage of a synchronizer, and its" \
          "# bound of one core period is met inside the block." \
          "set_false_path -from \[get_ports {$ports}\]"] "\n"]
      }
    }
    set paragraph [paragraph_start $source_lines $line]
    if { $paragraph != $last_paragraph } {
      puts $out ""
      foreach comment [head_comments $source_lines $line] {
        puts $out $comment
      }
    }
    if { $line != $last_line } {
      foreach comment [line_comments $source_lines $line] {
        puts $out $comment
      }
    }
    set last_paragraph $paragraph
    set last_line $line
    puts $out $text
  }
  close $out
  file rename -force $file.partial $file
}

write_constraints $::env(VIEWS_SDC_OUT) handoff
write_constraints $::env(VIEWS_MODEL_SDC_OUT) model
puts "views: $mode constraints written from [llength $handoff::calls] commands of [file tail $project_sdc]"
