# The scan swap replaces every flop and takes the exceptions on the old ones with it, and the stitching adds
# port paths and lockup latches, so after each the stage's constraints are read again from the committed file.
source [file dirname [info script]]/libraries.tcl
set stage $::env(LAYOUT_STAGE)

read_corner_libraries slow
read_db $::env(LAYOUT_RESULTS)/$stage.odb
read_sdc $::env(LAYOUT_SDC)
write_sdc $::env(LAYOUT_RESULTS)/$stage.sdc
