# functional mode; times in ps, loads in fF

# core clock
create_clock -name clk -period 1241 [get_ports clk]
set_clock_uncertainty -setup 37.23 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, asynchronous to clk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Sign-off allows 60 ps of slew at a clock pin at the typical corner. The limit stands at every corner, so that the
# tree is built to meet it at the slow one.
set_max_transition 60 -clock_path [all_clocks]

# Scan shift is off in this mode, so every scan flop captures D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate, and their setup and hold checks grow by as much.
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# feed ports
set feed_inputs [get_ports {feed_a_* feed_b_*}]
set_input_delay {*}$core -max 500 $feed_inputs
set_input_delay {*}$core -min 0 $feed_inputs

# record ports
set_input_delay {*}$core -max 620 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max 620 [get_ports {rec_data[*] rec_valid[*]}]
set_output_delay {*}$core -min 0 [get_ports {rec_data[*] rec_valid[*]}]

# capture bus
set_input_delay {*}$core -max 560 [get_ports {cap_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {cap_in[*]}]
set_output_delay {*}$core -max 560 [get_ports {cap_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {cap_out[*]}]

# AHB-Lite, on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Synthesis keeps each unit as a module and joins its levels with '/', where the netlist has '.'.
proc netlist_names {patterns} {
  if {[info exists ::synthesis_keeps_units]} {
    return [lmap pattern $patterns {string map {. /} $pattern}]
  }
  return $patterns
}

# the data pins among pins that a clock's registers own
proc clocked_by {clock pins} {
  set owned {}
  foreach pin [all_registers -clock $clock -data_pins] {
    dict set owned [get_full_name $pin] 1
  }
  set found {}
  foreach pin $pins {
    if {[dict exists $owned [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# reset inputs
# rst_n and hresetn are asynchronous at the pin and enter only two-flop synchronizers, so each path is bounded
# to one core period instead of being timed to a clock edge, and has no hold check.
set core_reset_first [get_pins [netlist_names u_core_reset_sync.stage1_q*/D]]
set fabric_reset_first [get_pins [netlist_names {u_fabric_reset_sync.stage1_q*/D u_bridge_reset_sync.stage1_q*/D}]]
set_max_delay 1241 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first
set_max_delay 1241 -ignore_clock_latency -from [get_ports hresetn] -to $fabric_reset_first
set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_first

# bridge toggles and the interrupt
# The request and acknowledge toggles and the interrupt level cross into their first synchronizer stage, which
# samples them at any phase, so the path is bounded to one core period and has no hold check.
set bridge_first [get_pins [netlist_names u_ahb_bridge.u_*_sync.stage1_q*/D]]
set core_toggle_first [clocked_by clk $bridge_first]
set fabric_toggle_first [clocked_by hclk $bridge_first]
set_max_delay 1241 -ignore_clock_latency -from [get_clocks hclk] -to $core_toggle_first
set_false_path -hold -from [get_clocks hclk] -to $core_toggle_first
set_max_delay 1241 -ignore_clock_latency -from [get_clocks clk] -to $fabric_toggle_first
set_false_path -hold -from [get_clocks clk] -to $fabric_toggle_first

# bridge data
# The request words are held in hclk registers from before the request toggles until its acknowledge returns,
# and clk registers load them only once the toggle has passed the synchronizer. The read data is held likewise
# for the fabric side. One core period bounds the skew against the toggle, and hold cannot fail.
set fabric_request [get_cells [netlist_names u_ahb_bridge.fabric_*_q*]]
set core_response [get_cells [netlist_names u_ahb_bridge.rsp_*_q*]]
set bridge_data [get_pins [netlist_names u_ahb_bridge.*/D]]
set core_capture [clocked_by clk $bridge_data]
set fabric_capture [clocked_by hclk $bridge_data]
set_max_delay 1241 -ignore_clock_latency -from $fabric_request -to $core_capture
set_false_path -hold -from $fabric_request -to $core_capture
set_max_delay 1241 -ignore_clock_latency -from $core_response -to $fabric_capture
set_false_path -hold -from $core_response -to $fabric_capture

# the clock of the flop at a scan port's end of its chain, through the port's buffer and any repeaters; clk
# before stitching
proc scan_port_clock {port fabric_flops} {
  regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> direction index
  if {$direction eq "in"} {
    set pins [get_pins -quiet scan_in_buffer_$index/Y]
    lassign {input output} toward onward
  } else {
    set pins [get_pins -quiet scan_out_buffer_$index/A]
    lassign {output input} toward onward
  }
  for {set depth 0} {$depth < 16 && [llength $pins]} {incr depth} {
    set next {}
    foreach net [get_nets -quiet -of_objects $pins] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $fabric_flops} {
          return hclk
        }
        if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == $onward"]
        }
      }
    }
    set pins $next
  }
  return clk
}

# scan ports
# scan_en holds every SI pin off in this mode and scan_out is not read, so the scan ports carry no data. They keep
# half a core period outside, as the record ports do, on the clock of the flop at their end of the chain, so that
# the chain ends are timed like any other port path. Before the chains are stitched the ports reach nothing.
set fabric_flops [lmap cell [all_registers -clock hclk -cells] { get_full_name $cell }]
set outside_of [dict create clk $core hclk $fabric]
foreach port [get_ports {scan_in[*]}] {
  set outside [dict get $outside_of [scan_port_clock $port $fabric_flops]]
  set_input_delay {*}$outside -max 620 $port
  set_input_delay {*}$outside -min 0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set outside [dict get $outside_of [scan_port_clock $port $fabric_flops]]
  set_output_delay {*}$outside -max 620 $port
  set_output_delay {*}$outside -min 0 $port
}

# scan lockup latches
# A chain that passes from hclk flops to clk flops does so through a lockup latch on hclk, whose path into the
# next SI pin crosses between the asynchronous clocks. It is bounded to one core period like the bridge's
# crossings and has no hold check. The chains are otherwise timed as paths of their own clock.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 1241 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
