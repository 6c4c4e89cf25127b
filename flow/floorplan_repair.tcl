# The floorplan stage repairs setup before the cell list is read and before any wire exists. It keeps to the
# list here, and aims at zero, since a margin on a netlist without wires only sizes cells up for delays that
# placement has yet to make.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SETUP_SLACK_MARGIN) 0
