# timing repair on the routed design in one mode, with extracted wires at both corners; a session holds one
# mode's constraints, so the functional and the shift pass run apart
source [file dirname [info script]]/libraries.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set from $::env(ECO_FROM)
set stage $::env(LAYOUT_STAGE)

# ECO_EXTRACTOR: layout, the layout tool's own extraction, with the constraints read before it; or signoff,
# OpenROAD's extraction of the written DEF as sign-off makes it (flow/extract.tcl), with the constraints read after
# it, so that the port delays' reference registers are picked on extracted arrivals
set extractor $::env(ECO_EXTRACTOR)
if { $extractor ni {layout signoff} } {
  utl::error FLW 973 "eco: ECO_EXTRACTOR is $extractor, neither layout nor signoff"
}

read_all_corners
read_db $::env(LAYOUT_RESULTS)/$from.odb
set ::clock_tree_built 1
if { $extractor eq "layout" } {
  read_sdc $::env(ECO_SDC)
}
source $platform/setRC.tcl
source [file dirname [info script]]/supply_rc.tcl
set_dont_use [split [string trim [read [open $::env(PNR_DIR)/dont_use.txt]]] "\n"]

# the kit has one set of extraction rules, read for both corners
proc extract_both_corners {platform spef} {
  if { $::extractor eq "signoff" } {
    set def [file rootname $spef].def
    write_def $def
    exec env LAYOUT_STAGE=$::stage EXTRACT_DEF=$def EXTRACT_OUT=$spef EXTRACT_RC=$::env(EXTRACT_RC) \
      $::env(ECO_OPENROAD) -no_init -no_splash -threads 1 -exit [file dirname $::eco_script]/extract.tcl \
      > [file rootname $spef].log 2>@1
    file delete $def
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set eco_script [info script]

extract_both_corners $platform $::env(LAYOUT_RESULTS)/${stage}_in.spef
if { $extractor eq "signoff" } {
  read_sdc $::env(ECO_SDC)
}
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

# The margin rides on the hold uncertainty and the repair aims just under zero, so that it pads no path that
# already keeps the margin. Runs of hold cells in series then become single cells, and a second repair mends any
# path that the merge left short.
set sdc_handle [open $::env(ECO_SDC)]
set hold_lines [regexp -all -inline -line {^set_clock_uncertainty\s+-hold\s+\S+\s+.*$} [read $sdc_handle]]
close $sdc_handle
if { ![llength $hold_lines] } {
  utl::error FLW 972 "eco: $::env(ECO_SDC) sets no hold uncertainty"
}
proc hold_uncertainty {lines extra} {
  foreach line $lines {
    regexp {^set_clock_uncertainty\s+-hold\s+(\S+)\s+(.*)$} $line -> value objects
    eval set_clock_uncertainty -hold [expr { $value + $extra }] $objects
  }
}
set hold_extra [expr { $::env(ECO_HOLD_MARGIN) + 0.01 }]

hold_uncertainty $hold_lines $hold_extra
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin -0.01
if { $::env(ECO_MERGE_HOLD_RUNS) } {
  source [file dirname [info script]]/hold_runs.tcl
  merge_hold_runs 50
  repair_timing -hold -hold_margin -0.01
}
hold_uncertainty $hold_lines 0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(LAYOUT_REPORTS)/${stage}_drc.rpt

# A net that the repair touched is routed again, and a detour that its old route made can go, so the paths
# through it lose delay. Each round times the new routes and mends what fell under the margin.
for {set round 1} {$round <= 3} {incr round} {
  extract_both_corners $platform $::env(LAYOUT_RESULTS)/${stage}_round.spef
  hold_uncertainty $hold_lines $hold_extra
  set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  if { $worst >= -0.01 } {
    hold_uncertainty $hold_lines 0
    puts [format "eco: routed hold keeps the margin after round %d (%.2f ps over it)" [expr { $round - 1 }] $worst]
    break
  }
  puts [format "eco: round %d, routed hold %.2f ps under the margin" $round [expr { -$worst }]]
  global_route -start_incremental
  repair_timing -hold -hold_margin -0.01
  hold_uncertainty $hold_lines 0
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(LAYOUT_REPORTS)/${stage}_drc.rpt
}
file delete $::env(LAYOUT_RESULTS)/${stage}_round.spef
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
