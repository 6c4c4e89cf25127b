# The floorplan stage repairs setup before the cell list is read and before any wire exists. It keeps to the
# list here, and aims at zero, since a margin on a netlist without wires only sizes cells up for delays that
# placement has yet to make.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SETUP_SLACK_MARGIN) 0

# the metal revision's ties and their nets stay as synthesis made them, through every repair
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_ctrl_regs\.g_metal_revision} [$inst getName]] } {
    $inst setDoNotTouch 1
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}
