source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# the SRAM row holds no cell: its channels and the gaps between pairs lose their rows before taps go in
lassign [lmap v $floorplan::sram_keepout { ord::microns_to_dbu $v }] keep_lx keep_ly keep_ux keep_uy
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keep_ly && [$box yMax] <= $keep_uy } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "tapcell: $removed rows removed from the SRAM row"
odb::dbBlockage_create $block $keep_lx $keep_ly $keep_ux $keep_uy

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
