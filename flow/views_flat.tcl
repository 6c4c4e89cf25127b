source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/slack_groups.tcl
set corner $::env(COMPARE_CORNER)
set sdc $::env(COMPARE_SDC)
set out $::env(COMPARE_OUT)

# the block flat, one corner a session
read_corner_libraries $corner
read_db $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).odb
# the project's constraints pick their reference pins from the arrivals, so the wires come first
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# An output delay from a register clock pin gets credit for the clock path that the launching register shares
# with that pin, which a top with the model cannot give, and which changes with the pin. The port groups can
# be timed without it. The path groups keep it, as they hold the paths between the block's own registers.
set sta_crpr_enabled [expr { $::env(COMPARE_CRPR) ne "off" }]
set port_rows [port_group_rows]
set sta_crpr_enabled 1
set rows [concat $port_rows [clock_group_rows]]
write_rows $out.tsv $rows
foreach row $rows {
  puts "views compare: flat $corner [join $row { }]"
}

# The top has no register pin to count its port delays from, so it takes each reference pin's arrival from here:
# the late one for -max delays and the early one for -min, as the flat view adds them.
set in [open $sdc]
set text [read $in]
close $in
set out_file [open $out.reference.tsv.partial w]
puts $out_file [join {pin late early} "\t"]
foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
  regexp {\{([^\}]+)\}} $name -> name
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $out_file [format "%s\t%.3f\t%.3f" $name $late $early]
  puts [format "views compare: flat %s reference %s late %.2f ps early %.2f ps" $corner $name $late $early]
}
close $out_file
file rename -force $out.reference.tsv.partial $out.reference.tsv
