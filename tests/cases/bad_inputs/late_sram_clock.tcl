# a bad layout for the clock arrival check: each SRAM's clock pin moved onto the clock net of a register, so the
# macros lose their lead
read_db $::env(LAYOUT_RESULTS)/7_eco.odb
set block [ord::get_db_block]
set leaf NULL
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    set leaf [[$inst findITerm CLK] getNet]
    if { [string match *_clk [$leaf getName]] } {
      break
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $leaf
    incr moved
  }
}
puts "late_sram_clock: $moved SRAM clock pins moved to [$leaf getName]"
write_db $::env(BAD_RESULTS)/7_eco.odb
