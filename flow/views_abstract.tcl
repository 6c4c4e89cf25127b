read_db $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).odb
write_abstract_lef $::env(VIEWS_DIR)/work/mdd_written.lef
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/mdd_lvs.v
puts "views: abstract and LVS netlist written"
