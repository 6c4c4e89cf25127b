source $::env(FLOORPLAN_GEOMETRY)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M8 and M9 only
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M9 alternates the nets every 2.7 um, so no rail runs more than about 2.7 um to its net's strap and
# both nets cross every SRAM; the pattern is centred, so the rows' ends are fed as well as their middles
lassign $floorplan::core core_lx core_ly core_ux core_uy
set m9_step 2.7
set m9_width 0.6
set m9_count [expr { int(($core_ux - $core_lx - $m9_width) / $m9_step) }]
set m9_offset [expr { ($core_ux - $core_lx - $m9_width - $m9_count * $m9_step) / 2.0 }]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr { $m9_step - $m9_width }] \
  -pitch [expr { 2 * $m9_step }] -offset $m9_offset

# M8 lies parallel to the rails, and a strap over a rail of the other net would cut that rail off
# from M9, so M8 runs only across the SRAM row, where there are no rails
lassign [dict get $floorplan::bands sram] sram_y0 sram_y1
set m8_pitch 10.8
set m8_count [expr { int(($sram_y1 - $sram_y0 - 8.0) / $m8_pitch) }]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch $m8_pitch \
  -offset [expr { $sram_y0 - $core_ly + 4.0 }] -number_of_straps $m8_count

# stacked vias two cuts wide keep M3 to M7 open between the straps; the cut pitch
# clears the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4 take stacked vias from the M9 straps above them
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $sram_masters } {
    lappend sram_masters [$master getName]
  }
}

# a halo under the rows' own one, or rails ending at it are cut into unconnected stubs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
