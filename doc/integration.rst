Integration notes
=================

The ``mdd`` block is handed to chip integration as a hard macro. The feed
handler chip places four copies, one per exchange channel group. Each copy
takes the A and B feeds and the raw-capture bus from the MAC cluster,
passes records to the book builder and the capture bus on to the host DMA
engine, and is programmed by the host over the AHB-Lite fabric. The ports
and registers are specified in Interface, and the design, floorplan and
budgets in Specification.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the routed block, merged with the kit's standard-cell and SRAM
       layouts
   * - LEF
     - the abstract: outline, signal pins with their layers, the supply
       pins on M9 and the routing obstructions
   * - Liberty
     - the timing model of the block, one file for each corner
   * - netlist
     - Verilog of the routed block, with the 18 SRAM instances and the
       stitched scan chains
   * - SPEF
     - parasitics of the routed block, one file for each corner
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes
   * - cell list
     - the generated yield-approved cell list and its counts of listed and
       removed cells for each threshold voltage

Every input of the block ends, and every output starts, at a register near
its pin, so no arc of the timing model passes through an SRAM. Internal
paths through the SRAMs rest on the kit's typical-only views, and their
slack is an estimate. The outline is fixed at RTL freeze: the die is
247.104 by 177.66 um, with a core of 242.784 by 173.34 um, and the LEF
gives it.

Hand-off files
--------------

``make views`` writes the views from the final routed database, the one
left by the ECO stage, into ``build/views`` (or the folder given as
``VIEWS_DIR``). It reads each written view back before it writes
``manifest.txt``, which lists every file with its source and corner. The
target stops with a message when an input is missing, when the GDS is
older than the database, or when a step or its read back fails.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``mdd.gds``
     - the routed layout, a copy of the ECO stage's GDS
   * - ``mdd.lef``
     - the abstract of the routed block: 247.104 by 177.66 um, signal
       pins on M4, M5 and M6 as routed, ``VDD`` and ``VSS`` on the M9
       straps, obstructions on M1 to M8
   * - ``mdd_func_slow.lib``, ``mdd_func_typical.lib``, ``mdd_func_fast.lib``
     - the timing model of functional mode at the SS, TT and FF corners
   * - ``mdd_shift_slow.lib``, ``mdd_shift_typical.lib``, ``mdd_shift_fast.lib``
     - the timing model of scan shift at the same corners
   * - ``mdd_slow.spef``, ``mdd_typical.spef``, ``mdd_fast.spef``
     - the parasitics of the routed block
   * - ``mdd.v``
     - the routed netlist, for simulation and timing, with the fill, tap
       and decap cells but no supply
   * - ``mdd_lvs.v``
     - the same netlist with the ``VDD`` and ``VSS`` ports and the supply
       pins of every cell, for LVS
   * - ``mdd_func.sdc``, ``mdd_shift.sdc``
     - the constraints that the block was closed with, one file a mode,
       resolved on the routed block so that they source no file
   * - ``dont_use.txt``, ``vt_counts.tsv``
     - the yield-approved cell list and its counts for each threshold
       voltage

Each timing model is written in a session of its own, with only that
corner's cell libraries loaded, from the extracted parasitics and the
mode's resolved constraints, so that no other corner's delays can reach it.
Those constraints leave out ``set_driving_cell``, so that the driver of the
clock port counts into no arc. The SRAMs have a
typical view only, which serves at every corner. The setup and hold values
carry the block's own 5% derate, while the clock-to-output
arcs and the clock insertion delays are nominal, so the chip's cell
derate applies to them.

The model writer keeps no path exception that names a ``-to`` or
``-through`` point. Each exception from a reset port is therefore given to
it as a false path from that port, so ``rst_n`` and ``hresetn`` carry no
arc, and the chip must treat them as asynchronous, as described under
Resets. The bridge's crossing exceptions end on registers inside the block
and are left out. The models have not been compared with the block's own
timing for each port group.

The parasitics come from the ECO stage's extraction with the kit's
extraction rules (``rcx_patterns.rules`` of the ASAP7 platform). The kit
gives one set of rules, so the three SPEF files are the same and the
corners differ only in their cell libraries.

The read back loads the LEF and the three functional models into a fresh session and
checks that the abstract and every model have the same pins in the same
directions. With the models in place of the block, it then reports the
``clk`` to ``rec_valid[0]`` arc and the setup and hold of
``feed_a_tdata[0]`` at each corner, and the same for the AHB-Lite port on
``hclk``, into ``logs/check.log``. These figures are taken at the block's
pins, with a zero input slew and the 5 fF output load, and a negative setup
means that the data may arrive after the clock edge. The read back also
links both netlists against the kit's LEF and compares their instance and
port counts with the layout.

The layout tool's abstract writer covers the pins with its obstructions,
so ``make views`` cuts them back from the routed DEF. M1 to M7 are
obstructed over the whole block, less a cut around each signal pin on the
pin's layer, grown by 0.072 um (the largest spacing of M4 to M7, because
the router can take an obstruction for wide metal). On the layer above, a
cut grown by that layer's spacing and half its width gives room for a via
anywhere on the pin, but only where no other net's metal lies in it. In
the current layout that leaves a via from above open to 195 of the 807 M5
pins and 12 of the 552 M6 pins, and to none of the M4 pins, so most pins
are reached on their own layer. Metal of other nets inside a cut is
obstructed again. M8 keeps the writer's obstructions,
and M9 has none beside the ``VDD`` and ``VSS`` straps, so the chip's M9
straps can lie on them.

``make trial-top`` shows that a chip can route to the abstract. It places
the block 11.52 um inside a die, gives each signal pin a port on the die
edge on the same layer and track, and once more with the ports moved by
0.192 um, lays a top M9 strap on each supply pin, and routes. In run 28
both routes ended with no violation in the router's report, no open net
and no top metal on or too near the block's routed metal of another net,
where the writer's own abstract left 15 and 16 M5 spacing violations.

Pin sides
---------

The feeds and the AHB-Lite port are on the south edge, feed A in the west
half, feed B in the east half and the AHB, clock, reset and scan pins in
the centre. The records are on the north edge. The capture bus enters on
the west edge and leaves on the east edge, in a span of about 30 um at the
north end of each, on alternate M4 and M6 tracks. The two spans lie at
the same height, so the chip's capture bus can run straight through the
block. The chip should therefore place the MAC cluster to the south and
west of the block, the host DMA engine to the east, the book builder to
the north and the AHB fabric to the south. The pin counts, layers and
places are listed in Specification, section Floorplan.

Clocks
------

``clk`` is the MAC's own clock, 805.664 MHz, which is the 25.78125 Gb/s
lane rate over 32. The feeds, the records and both halves of the capture
bus are timed on it, so the MAC cluster, the book builder and the host DMA
engine must drive and take these ports on the same clock. ``hclk`` is the
400 MHz fabric clock. It has no phase relation to ``clk``, and the block
synchronizes everything that crosses between the two. In shift mode both
clock ports are driven by the 100 MHz shift clock.

The port budgets count from the mean arrival of the clock at the block's
registers. The Liberty model carries the block's clock insertion delay, and
the chip's clock tree must bring its own interface registers to that
arrival.

Resets
------

``rst_n`` resets the core, and ``hresetn`` resets the bridge to the fabric.
Either one can be asserted alone at any time, asynchronously. Each release
is synchronized inside the block, so the chip needs no synchronizer of its
own. The least lengths given in Interface, section Resets, come to 19.9 ns
for ``rst_n`` and 40 ns for ``hresetn``. The clocks must run while a reset
is asserted, because each reset acts through a synchronizer and a
synchronous reset. ``rst_n`` needs ``clk``, and ``hresetn`` needs both
clocks, because it resets the bridge on both sides.

At power-up both resets are asserted, with both clocks running, for at
least the longer of the two lengths, and they can be released in either
order. After ``rst_n`` is released, the block sweeps its instrument table
for 256 cycles, about 0.32 us. During the reset and the sweep every AHB
access is answered with ERROR and has no effect, the feeds are ignored and
``rec_valid`` is low.

Capture bus
-----------

``cap_out`` carries the value that ``cap_in`` had two ``clk`` cycles
earlier. The two stages have no reset and no enable, so the bus passes
data in every state of the block, both resets and the table sweep
included. The chip must count these two cycles in its capture path. In
shift mode the capture flops are part of the scan chains, so ``cap_out``
then carries scan data.

Port budgets
------------

The external delays in Specification, section Port budgets, are the
chip's share of each path, measured from the mean arrival of ``clk`` at
the block's registers (of ``hclk`` for the AHB-Lite ports). Hold is timed
with a zero external delay, so the chip's paths into the block must not
change before that clock edge. The block is timed with every input driven
by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. The chip's
drivers must be at least that strong and its loads no larger.

Power grid
----------

The block's grid has the cell rails on M1 and M2, straps on M8 and M9 and
stacked vias between them, with no supply straps on M3 to M7. Its supply
pins are the M9 straps of VDD and VSS. The chip grid must connect every M9
strap, from the Pad layer through V9 or by continuing the straps on M9.

The block's static IR drop is held to 3% of the supply on each rail, which
is 21 mV at the 0.7 V typical corner, measured from its M9 pins with 0.9 mW
assumed for each SRAM. That 3% is the share of this level. The drop of the
chip grid down to the block's M9 pins adds to it and must fit in the share
that the chip keeps for its own grid. The block's total power is reported
by the final sign-off run on the workload's activity.

Scan
----

The scan ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``,
in the centre of the south edge. Shift mode runs at 100 MHz with the shift
clock on both clock ports. ``scan_en`` high opens every clock gate and
holds every SRAM chip enable low, so the tables keep their contents
through a shift. ``scan_en`` must be held low in functional mode.

The block has 16 chains balanced within 10%, estimated at about 860 flops
each. ``SDFHx1`` has only a QN output, so the data inverts from flop to
flop along a chain. A chain that passes from ``hclk`` flops to ``clk``
flops does so through a lockup latch. The reset synchronizers are on the
chains, so capture controls the resets. The order of every chain and its
inversions are in the netlist handed over. The RTL ties ``scan_out`` to
zero, because the chains are stitched in the layout, so a chip simulation
on the RTL sees no scan data.

After a core reset
------------------

A core reset empties the instrument table, the counters and the recovery
queue, and clears ``CTRL`` and ``IRQ_ENABLE``. Records in flight are lost.
The host restarts the block in this order:

#. It reads ``STATUS`` until the read is answered with OKAY and
   ``STATUS[0]`` is set, which shows that the sweep has ended.
#. It repeats every schema write that was answered with ERROR around the
   reset. The schema memories keep their words through a core reset, so
   no other schema load is needed.
#. It writes ``IRQ_ENABLE`` again.
#. It installs every instrument again, with a last sequence number taken
   from its own recovery source, because the sequence state before the
   reset is lost.
#. It treats every instrument as out of step, as after a move of
   ``RQ_DROPPED``, because the recovery requests queued before the reset
   are lost.
#. It writes ``CTRL`` to enable the feeds. Each feed starts decoding at
   its next packet.

After power-up the schema memories hold arbitrary words, and the host
writes all 256 words of both memories before it enables a feed.

After a fabric reset alone the core keeps running with its registers and
tables. An access that was under way when ``hresetn`` arrived completes in
the core, but its response is lost. Register reads and writes can be
repeated. A repeated ``RQ_POP`` would remove a second request, so before
it pops again the host checks ``RQ_SECID`` against the request that it
was removing.
