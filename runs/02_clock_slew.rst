Clock tree slew
===============

Runs 3 to 7, on the synthesized netlist, to the ECO database (``7_eco``). The clock slew is measured by
``make layout-clock-slew`` (``flow/clock_slew.tcl``) at every pin of the tree: buffers, clock gates, SRAM clock
pins and register clock pins, in both modes and at the slow, typical and fast corners, on the ECO stage's
extracted wires. The limit is the constraints' ``set_max_transition 60 -clock_path``.

Failure
-------

The first run on the real netlist left 1,162 pins over 60 ps at the slow corner and 654 at the typical one::

    clock slew:  220.3 ps at sram_clock_bank0/Y
    clock slew:  169.0 ps at u_sequencer.g_bank\[0\].u_bank.u_seq_sram.u_macro/clk
    clock slew:    117 pins over the limit at ICGx8DC/CLK
    clock slew FAIL: func mode, slow corner, 29946 pins, worst 220.3 ps at sram_clock_bank0/Y, 1162 over 60 ps

Diagnosis
---------

Three causes, found one behind the other.

* The tree had no slew aim of its own below the Liberty limit. The constraints now set 60 ps on clock paths at
  every corner, and the tree builder aims at 46 ps at the registers.
* No buffer of the tree could stand in the north band. The three placement regions (both capture stages and
  ``ctrl_regs``) cover the whole band, and the legalizer keeps every cell that is not a member out of a region,
  clock buffers too. The north band's sinks were driven from the street's top row, across the 46 um SRAM row::

      Net clknet_leaf_153_clk   Wire capacitance: 21.07
       clkbuf_leaf_153_clk/Y output (BUFx12f_ASAP7_75t_R) (32, 98)
       u_ctrl_regs.g_feed[0].u_unknown.clockgate$_2/CLK input (ICGx8DC_ASAP7_75t_L) (20, 165)

  The regions now go before the first repair (``flow/release_regions.tcl``). Global placement has placed their
  cells by then, and they stay: the capture stages end within x 2.3 to 18.7 um and 229.3 to 245.1 um, and
  ``ctrl_regs`` in the north band. Skew at the tree fell from 103 to 37 ps.
* The SRAM clock drivers. A BUFx4f drove both SRAMs of a channel, 54 fF, at 220 ps. A BUFx24 takes them now, but
  its input is hung high in the tree for the SRAM lead, and there the wire alone from a level-2 buffer at
  (140, 44) to the channels at y 100 set 88.6 ps at the far pins, however strong the driver. A branch whose tap
  lies over 40 um from its driver now gets a BUFx16f feed midway, and the lead is taken again with it.

After the tree and again on the routed wires, each clock buffer or gate whose net passes 48 ps (54 ps in the
ECO) takes the next size of its kind (``flow/clock_drive.tcl``); 26 and 3 drivers grew after the tree in run 7.

Results
-------

=========================  ===========  ===========  ===========  ===========  ===========
figure                     run 3        run 4        run 5        run 6        run 7
=========================  ===========  ===========  ===========  ===========  ===========
pins over 60 ps, SS        1,162        1,176        9            3            0
worst at SS, ps            220.3        130.0        90.0         88.6         57.1
worst at TT, ps            162.0        116.6        82.5         84.9         47.4
worst at FF, ps            152.2        119.2        80.6         85.3         43.5
tree skew (CTS), ps        97           103          37           37           37
setup at SS, ps            +42.6        not read     +45.0        +35.6        +56.4
hold at FF, ps             +2.8         not read     +6.0         +6.0         +6.1
SRAM input hold at FF, ps  +49.0        not read     +34.4        +33.2        +38.1
cells                      117,301      not read     111,779      111,423      110,865
=========================  ===========  ===========  ===========  ===========  ===========

Setup and hold are the ECO database's, read one corner a session on its extracted wires
(``make layout-timing``). The shift mode gives the same clock slews.

Notes
-----

Run 5's ECO read constraints in which ``scan_in[2]`` fell back to clk, because a hold buffer had come between the
port's buffer and the chain's first flop, and it worked on a false 1.1 ns miss. The constraints now trace the
chain end through repeaters; run 5's figure above is the same database read with them. The port registers stay
within 2.2% of the period of the mean clock arrival on every edge. Sign-off's own clock check was not run here.
The committed flow keeps the sizing after the tree but not the ECO stage's round, so its ECO database can differ
from run 7's.
