# port groups by direction and name
set port_groups {
  feed_in  input  {feed_a_* feed_b_*}
  rec_in   input  {rec_*}
  rec_out  output {rec_*}
  cap_in   input  {cap_*}
  cap_out  output {cap_*}
  ahb_in   input  {ahb_*}
  ahb_out  output {ahb_*}
  scan_in  input  {scan_in*}
  scan_out output {scan_out*}
  reset_in input  {rst_n hresetn}
}

# case analysis holds scan_en, and the supplies carry no timing; the clock ports are found from the clocks
set other_ports {scan_en VDD VSS}

# the ports of each group; a port in no group or in two stops the session
proc group_ports {} {
  global port_groups other_ports
  set clock_ports {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set members {}
  set owner {}
  foreach {group direction patterns} $port_groups {
    dict set members $group {}
    foreach port [get_ports -quiet $patterns] {
      if { [get_property $port direction] ne $direction } {
        continue
      }
      set name [get_full_name $port]
      if { [dict exists $owner $name] } {
        error "slack groups: port $name is in [dict get $owner $name] and in $group"
      }
      dict set owner $name $group
      dict lappend members $group $port
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { ![dict exists $owner $name] && $name ni $clock_ports && $name ni $other_ports } {
      error "slack groups: port $name is in no group"
    }
  }
  dict for {group ports} $members {
    if { [llength $ports] == 0 } {
      error "slack groups: no port in group $group"
    }
  }
  return $members
}

proc worst_path {delay args} {
  return [lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
}

proc path_row {kind group check path} {
  if { $path eq "" } {
    return [join [list $kind $group $check none - -] "\t"]
  }
  return [join [list $kind $group $check [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
}

# worst setup and hold from each input group and into each output group
proc port_group_rows {} {
  global port_groups
  set members [group_ports]
  set rows {}
  foreach {group direction patterns} $port_groups {
    set ports [dict get $members $group]
    set side [expr { $direction eq "input" ? "-from" : "-to" }]
    lappend rows [path_row port $group setup [worst_path max $side $ports]]
    lappend rows [path_row port $group hold [worst_path min $side $ports]]
  }
  return $rows
}

# worst setup and hold of each path group: the capturing clock, or the path delay exceptions
proc clock_group_rows {} {
  set rows {}
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      if { [$path is_path_delay] } {
        set group path_delay
      } elseif { [get_property $path endpoint_clock] ne "" } {
        set group [get_name [get_property $path endpoint_clock]]
      } else {
        set group unclocked
      }
      if { ![dict exists $worst $group] } {
        dict set worst $group $path
      }
    }
    foreach group [concat [lmap clock [get_clocks *] { get_name $clock }] path_delay] {
      set path [expr { [dict exists $worst $group] ? [dict get $worst $group] : "" }]
      lappend rows [path_row clock $group $check $path]
    }
    dict for {group path} $worst {
      if { $group eq "unclocked" } {
        lappend rows [path_row clock $group $check $path]
      }
    }
  }
  return $rows
}

proc write_rows {file rows} {
  set out [open $file.partial w]
  puts $out [join {kind group check slack startpoint endpoint} "\t"]
  foreach row $rows {
    puts $out $row
  }
  close $out
  file rename -force $file.partial $file
}
