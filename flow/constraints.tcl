# The scan swap replaces every flop, and the exceptions on the old ones go with them. The stage's constraints
# are written again from the committed file, read on the swapped netlist.
source [file dirname [info script]]/libraries.tcl
set stage $::env(LAYOUT_STAGE)

read_corner_libraries slow
read_db $::env(LAYOUT_RESULTS)/$stage.odb
read_sdc $::env(LAYOUT_SDC)
write_sdc $::env(LAYOUT_RESULTS)/$stage.sdc
