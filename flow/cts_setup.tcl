# the platform's clock wire estimate is M1-like; the tree runs on M5 and above
set_wire_rc -clock -layer M5

# The tree builder would hang the SRAMs on a macro tree of their own, clocked apart from their registers.
# Their clock pins leave the net here and cts_repair.tcl hangs them on the register tree, early.
set block [ord::get_db_block]
set parked 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    utl::error FLW 951 "clock: [$inst getName] has no clock net"
  }
  odb::dbStringProperty_create $inst sram_clock_net [$net getName]
  $pin disconnect
  incr parked
}
puts "clock: $parked SRAM clock pins taken off the tree for now"
