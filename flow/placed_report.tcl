source [file dirname [info script]]/libraries.tcl
set stage $::env(LAYOUT_STAGE)

read_corner_libraries slow
read_db $::env(LAYOUT_RESULTS)/$stage.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the constraints carry the 5% derates; wires are estimated from the placement
estimate_parasitics -placement
puts "slow corner at $stage"
report_design_area
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# congestion by a global route of the placed cells
global_route -allow_congestion -congestion_report_file $::env(LAYOUT_REPORTS)/${stage}_congestion.rpt
