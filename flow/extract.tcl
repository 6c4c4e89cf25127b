# Parasitics of the final layout for the reports and the hand-off views, extracted by OpenROAD from the DEF, as
# sign-off extracts them. The layout tool's own extraction of the same DEF read 5.3% more capacitance and 1.2%
# less resistance (the runs' record, run 103), so its figures drifted from sign-off's by a few picoseconds.
source [file dirname [info script]]/libraries.tcl
set stage $::env(LAYOUT_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_layout_lefs
if { [info exists ::env(EXTRACT_DEF)] } {
  read_def $::env(EXTRACT_DEF)
} else {
  read_def $::env(LAYOUT_RESULTS)/$stage.def
}
# the platform's resistances of the cut layers are in the units of the cell libraries, so one is read first
read_corner_libraries slow
source $::env(EXTRACT_RC)
source [file dirname [info script]]/supply_rc.tcl
set missing 0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "CUT" && [string match {V[1-6]} [$layer getName]] && [$layer getResistance] <= 0 } {
    puts "extract FAIL: cut layer [$layer getName] has no resistance"
    incr missing
  }
}
if { $missing } { exit 1 }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)
puts "extract: [file tail [expr { [info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$stage.def" }]] to [file tail $::env(EXTRACT_OUT)]"
