set out $::env(TRIAL_DIR)
set abstract $::env(TRIAL_LEF)

read_lef [lindex $::env(LAYOUT_LEFS) 0]
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster mdd]
if { $master eq "NULL" } {
  puts "trial top FAIL: no macro mdd in $abstract"
  exit 1
}
set dbu [$tech getDbUnitsPerMicron]

# die and block
# The margin must be a multiple of every track pitch, so that the block's pins stay on the top's tracks.
set margin [expr { round($::env(TRIAL_MARGIN) * $dbu) }]
set shift [expr { round($::env(TRIAL_SHIFT) * $dbu) }]
set block_width [$master getWidth]
set block_height [$master getHeight]
set width [expr { $block_width + 2 * $margin }]
set height [expr { $block_height + 2 * $margin }]
set chip [odb::dbChip_create $db]
set top [odb::dbBlock_create $chip trial_top]
$top setDieArea [odb::new_Rect 0 0 $width $height]
set inst [odb::dbInst_create $top $master u_mdd]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# a top port for each signal pin, on the same side, layer and track
set ports 0
set supply_masters {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supply_masters $mterm
    continue
  }
  set net [odb::dbNet_create $top $name]
  [$inst findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if { $x1 == 0 } {
        set port [list 0 [expr { $y1 + $margin + $shift }] $x2 [expr { $y2 + $margin + $shift }]]
      } elseif { $x2 == $block_width } {
        set port [list [expr { $width - ($x2 - $x1) }] [expr { $y1 + $margin + $shift }] $width [expr { $y2 + $margin + $shift }]]
      } elseif { $y1 == 0 } {
        set port [list [expr { $x1 + $margin + $shift }] 0 [expr { $x2 + $margin + $shift }] $y2]
      } elseif { $y2 == $block_height } {
        set port [list [expr { $x1 + $margin + $shift }] [expr { $height - ($y2 - $y1) }] [expr { $x2 + $margin + $shift }] $height]
      } else {
        puts "trial top FAIL: pin $name lies on no edge of the block"
        exit 1
      }
      odb::dbBox_create $bpin $layer {*}$port
    }
  }
  $bpin setPlacementStatus PLACED
  incr ports
}

# supply straps
# Each M9 supply pin of the block gets a top strap of its own width from the bottom to the top of the die, so the
# strap lies on the pin.
set straps 0
foreach mterm $supply_masters {
  set name [$mterm getName]
  set net [odb::dbNet_create $top $name]
  $net setSpecial
  $net setSigType [$mterm getSigType]
  set iterm [$inst findITerm $name]
  $iterm connect $net
  $iterm setSpecial
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$mterm getSigType]
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { [$layer getName] ne "M9" } {
        continue
      }
      set x1 [expr { [$box xMin] + $margin }]
      set x2 [expr { [$box xMax] + $margin }]
      odb::dbSBox_create $wire $layer $x1 0 $x2 $height STRIPE
      odb::dbBox_create $bpin $layer $x1 0 $x2 [expr { $x2 - $x1 }]
      incr straps
    }
  }
  $bpin setPlacementStatus FIRM
}
puts "trial top: die [expr { $width / double($dbu) }] by [expr { $height / double($dbu) }] um,\
  block at $::env(TRIAL_MARGIN) um, $ports signal ports shifted by $::env(TRIAL_SHIFT) um, $straps M9 supply straps"

# routing
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(TRIAL_LAYERS)
global_route -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1
write_def $out/trial_top.def
puts "trial top: routed, $out/trial_top.def"
