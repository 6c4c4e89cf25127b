set run $::env(PATHS_RUN)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set here $run/timing/$mode/$corner

if {[catch {
  # the corner's libraries are those that the run's own session lists, its patched register views included
  set session [open $here/sta.tcl]
  set text [read $session]
  close $session
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries] || [llength $libraries] == 0} {
    error "no library list in $here/sta.tcl"
  }
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }

  read_verilog $run/layout/final.v
  link_design $::env(PATHS_TOP)

  set names {}
  set list [open $::env(PATHS_CELLS)]
  foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $list
  set cells {}
  foreach name $names {
    set found [get_cells -quiet [list $name]]
    if {[llength $found] != 1} {
      error "no instance $name in the netlist"
    }
    lappend cells $found
  }
  set pins [get_pins -of_objects $cells]
  puts "paths: [llength $cells] instances, [llength $pins] pins"

  # the effective constraints were written in ns and fF, and the libraries' own units are ps
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $here/effective.sdc
  read_spef $run/parasitics/$corner.spef
  report_parasitic_annotation -report_unannotated

  # analysis settings of the sign-off session
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  report_checks -path_delay $::env(PATHS_SIDE) -through $pins -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $::env(PATHS_REPORT)
} message]} {
  puts "Error: $message"
  exit 1
}
puts "paths: session finished"
