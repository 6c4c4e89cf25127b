# netlists of the routed block, with and without the physical-only cells
source [file dirname [info script]]/views_physical.tcl
read_db $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).odb
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

write_verilog $views/mdd_physical.v
set all [llength [$block getInsts]]

# The cells are removed in this session only, which writes no database.
set removed 0
foreach inst [$block getInsts] {
  if { [is_physical_only [$inst getMaster]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_verilog $views/mdd.v
puts "views: mdd_physical.v with $all instances, mdd.v with [expr { $all - $removed }] after $removed taps, decap and fill cells"
