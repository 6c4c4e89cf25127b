# gatesyn tools/synth.tcl OUT_DIR CELLS_DIR SDC THREADS RTL_FILES..
lassign $argv out_dir cells_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
set top mdd

# slow corner, every Vt, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
lappend libs $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_256x32.lib
read_liberty $libs

# the yield-approved list, then scan flops, which the layout swaps in
set handle [open $cells_dir/dont_use.txt]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
lappend dont_use SDF*_ASAP7_75t_*
set_dont_use $dont_use

# design
set_thread_count $threads
read_rtl -top $top {*}$rtl_files
set_keep_hierarchy -all -across
# tells the constraints to name cells through the kept modules
set synthesis_keeps_units 1
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# ICGx1 has no scan_en connection here: its SE pin is tied low and the layout wires it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 16

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

# results
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_unit.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types -violators > $out_dir/checks.txt
report_self_check > $out_dir/self_check.txt
