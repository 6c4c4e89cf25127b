# setup and hold of one stage in one mode, at each corner alone, on its extracted wires where it has them
source [file dirname [info script]]/libraries.tcl
set stage $::env(LAYOUT_STAGE)
set sdc $::env(TIMING_SDC)
set spef $::env(LAYOUT_RESULTS)/$stage.spef

read_db $::env(LAYOUT_RESULTS)/$stage.odb
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
puts [format "timing: %s, %d cells, %.0f um2 of standard cells" $stage $cells $area]

# one corner a session, as sign-off reads it
set corner $::env(TIMING_CORNER)
read_corner_libraries $corner
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
if { [file exists $spef] } {
  # the extracted wires go in before the constraints, as sign-off reads them: the port budgets' reference registers
  # are chosen on the clock arrivals that the session has when the constraints are read
  read_spef $spef
  read_sdc $sdc
  set wires extracted
} else {
  read_sdc $sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires estimated
}

set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "timing: %s corner, %s wires, worst setup %.1f ps, worst hold %.1f ps" $corner $wires $setup $hold]
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# the SRAMs' inputs need their 50 ps of hold at every corner
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"]
set sram_path [lindex [find_timing_paths -to $sram_inputs -path_delay min -sort_by_slack] 0]
puts [format "timing: %s corner, SRAM input hold slack %.1f ps at worst" $corner [get_property $sram_path slack]]
report_checks -to $sram_inputs -path_delay min -group_path_count 5 -format end
