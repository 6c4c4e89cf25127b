# The regions drew the capture stages and ctrl_regs into their boxes at global placement. The legalizer keeps
# every other cell out of a region, which would bar the clock tree's and the repairs' buffers from the north band,
# so the regions go before the first repair and their cells stay where global placement put them.
set block [ord::get_db_block]
set released {}
foreach group [$block getGroups] {
  lappend released "[$group getName] ([llength [$group getInsts]] cells)"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: released [join $released {, }]"
set freed 0
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [regexp {^(input|output)\d+$} [$inst getName]] } {
    $inst setDoNotTouch 0
    incr freed
  }
}
puts "regions: $freed port buffers free to the repairs again"
