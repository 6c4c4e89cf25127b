# each stage's layout for the open tools and sign-off, and its netlist for the equivalence check
read_db $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).odb
write_def $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).def
write_verilog $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).v
