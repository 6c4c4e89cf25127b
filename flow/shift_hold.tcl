# The functional constraints hold scan_en low and leave the chains untimed, so their hold is repaired here
# in a session of the shift mode alone, on the placed tree, before routing.
source [file dirname [info script]]/libraries.tcl
set stage $::env(LAYOUT_STAGE)

read_all_corners
read_db $::env(LAYOUT_RESULTS)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [split [string trim [read [open $::env(PNR_DIR)/dont_use.txt]]] "\n"]

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(LAYOUT_RESULTS)/$stage.odb
