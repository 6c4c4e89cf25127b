# scan_en is held by case analysis in both modes, so the timer gives its nets no slew and the repair leaves its
# tree alone, while sign-off holds every pin to the libraries' limit (the SE pins reached 347 ps against 320 at
# the slow corner). The constant is lifted for one repair with a tenth in hand, then set again as the mode's
# constraints have it.
set case_sdc [expr { [info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : $::env(CONSTRAINTS_SDC) }]
set case_handle [open $case_sdc]
set case_text [read $case_handle]
close $case_handle
if { ![regexp -line {^set_case_analysis\s+([01])\s+\[get_ports scan_en\]} $case_text -> case_value] } {
  utl::error FLW 962 "case ports: $case_sdc holds scan_en at no value"
}

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis $case_value [get_ports scan_en]
