source [file dirname [info script]]/libraries.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set name mdd_${mode}_$corner

# one corner a session, so that no other corner's delays reach the model
read_corner_libraries $corner
read_db $::env(LAYOUT_RESULTS)/$::env(LAYOUT_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/work/${mode}_model.sdc
read_spef $::env(VIEWS_DIR)/mdd_$corner.spef

write_timing_model -library_name $name -cell_name mdd $::env(VIEWS_DIR)/$name.lib
puts "views: $mode $corner timing model written"
