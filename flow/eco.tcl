# timing repair on the routed design in one mode, with extracted wires at both corners; a session holds one
# mode's constraints, so the functional and the shift pass run apart
source [file dirname [info script]]/libraries.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set from $::env(ECO_FROM)
set stage $::env(LAYOUT_STAGE)

read_all_corners
read_db $::env(LAYOUT_RESULTS)/$from.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source [file dirname [info script]]/supply_rc.tcl
set_dont_use [split [string trim [read [open $::env(PNR_DIR)/dont_use.txt]]] "\n"]

# the kit has one set of extraction rules, read for both corners
proc extract_both_corners {platform spef} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

extract_both_corners $platform $::env(LAYOUT_RESULTS)/${stage}_in.spef
puts "eco: $::env(ECO_SDC) on $from"
report_wns
report_tns
report_worst_slack -min

# fillers out, edits, legal places, then only the touched nets are routed again
remove_fillers
global_route -start_incremental

# clock drivers sized again on the extracted wires, with a tenth of the slew limit in hand
source [file dirname [info script]]/clock_drive.tcl
repair_clock_drive [ord::get_db_block] [expr { 0.9 * [clock_slew_limit $::env(ECO_SDC)] }] extracted
source [file dirname [info script]]/case_ports.tcl

repair_timing -setup -hold -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(LAYOUT_REPORTS)/${stage}_drc.rpt
filler_placement {DECAP* FILLER*}
global_connect

extract_both_corners $platform $::env(LAYOUT_RESULTS)/$stage.spef
puts "eco: $::env(ECO_SDC) after repair"
report_wns
report_tns
report_worst_slack -min
write_db $::env(LAYOUT_RESULTS)/$stage.odb
write_def $::env(LAYOUT_RESULTS)/$stage.def
write_verilog $::env(LAYOUT_RESULTS)/$stage.v
