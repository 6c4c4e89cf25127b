# worst setup and hold slack of each port group, in one mode at one corner, on the final layout's extracted wires
source [file dirname [info script]]/libraries.tcl
set stage $::env(LAYOUT_STAGE)
set mode $::env(PORT_TIMING_MODE)
set corner $::env(PORT_TIMING_CORNER)

read_corner_libraries $corner
read_db $::env(LAYOUT_RESULTS)/$stage.odb
set ::clock_tree_built 1
if { ![file exists $::env(LAYOUT_RESULTS)/$stage.spef] } {
  puts "port timing FAIL: no extracted wires $::env(LAYOUT_RESULTS)/$stage.spef"
  exit 1
}
# the extracted wires go in before the constraints, as sign-off reads them: the port budgets' reference registers
# are chosen on the clock arrivals that the session has when the constraints are read
read_spef $::env(LAYOUT_RESULTS)/$stage.spef
read_sdc $::env(PORT_TIMING_SDC)

proc worst {kind direction ports} {
  set option [expr { $direction eq "in" ? "-from" : "-to" }]
  set found {}
  foreach path [find_timing_paths $option $ports -path_delay $kind -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    set point [get_property $path [expr { $direction eq "in" ? "startpoint" : "endpoint" }]]
    set port [get_full_name $point]
    if { $found eq "" || $slack < [lindex $found 0] } {
      set found [list $slack $port]
    }
  }
  return $found
}

set groups {
  feed_a in {feed_a_*}
  feed_b in {feed_b_*}
  rec_ready in {rec_ready}
  cap_in in {cap_in[*]}
  ahb_in in {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
  scan_in in {scan_in[*]}
  resets in {rst_n hresetn}
  rec_out out {rec_data[*] rec_valid[*]}
  cap_out out {cap_out[*]}
  ahb_out out {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}
  scan_out out {scan_out[*]}
}
set missing 0
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  set words {}
  foreach kind {max min} label {setup hold} {
    set found [worst $kind $direction $ports]
    if { $found eq "" } {
      lappend words "$label none"
      continue
    }
    lappend words [format "%s %+.1f ps at %s" $label {*}$found]
  }
  if { [lindex $words 0] eq "setup none" } {
    incr missing
  }
  puts [format "port timing: %-4s %-7s %-9s %3d ports, %s" $mode $corner $group [llength $ports] [join $words ", "]]
}
if { $missing } {
  puts "port timing FAIL: $missing port groups without a timed path in $mode at the $corner corner"
  exit 1
}
