Integration notes
=================

The ``mdd`` block is handed to chip integration as a hard macro. The feed
handler chip places four copies, one per exchange channel group. Each copy
takes the A and B feeds and the raw-capture bus from the MAC cluster,
passes records to the book builder and the capture bus on to the host DMA
engine, and is programmed by the host over the AHB-Lite fabric. The ports
and registers are specified in Interface, and the design, floorplan and
budgets in Specification.

The figures below come from the current layout, that of runs 18 and 23,
and each table names the make target that printed it. Run 30 produced the
views, the clock arrival, port slack and pin map figures on that layout.
Power and IR drop come from the sign-off run 23. ``make
integration-figures`` prints every other figure of the notes again, after the
new abstract has been copied into ``views/``.

Hand-off views
--------------

The LEF abstract and the six timing models are committed in ``views/``,
and every sign-off run checks that they equal a fresh build. ``make views``
writes the rest from the final routed database, the one left by the ECO
stage, into ``build/views``. It reads each view back before it writes
``manifest.txt``, which lists every file with its source and corner, and
it stops when an input is missing, when the GDS is older than the database
or when a read back fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``mdd.gds``
     - the routed layout, merged with the kit's cell layouts
   * - ``mdd.lef``
     - the abstract, 247.104 by 177.66 um, with the signal pins as routed,
       ``VDD`` and ``VSS`` on the M9 straps and obstructions on M1 to M8
   * - ``mdd_func_slow.lib``, ``mdd_func_typical.lib``, ``mdd_func_fast.lib``
     - the timing model of functional mode at SS, TT and FF
   * - ``mdd_shift_slow.lib``, ``mdd_shift_typical.lib``, ``mdd_shift_fast.lib``
     - the timing model of scan shift at the same corners
   * - ``mdd_slow.spef``, ``mdd_typical.spef``, ``mdd_fast.spef``
     - the parasitics of the routed block
   * - ``mdd.v``
     - the final netlist, with the 18 SRAMs and the stitched chains, and
       without taps, decap and fill cells, for simulation and timing
   * - ``mdd_physical.v``
     - the same netlist with every placed instance, taps, decap and fill
       included, for tools that read it beside the GDS or DEF
   * - ``mdd_lvs.v``
     - the netlist with every placed instance and the supply pins of
       every cell, for LVS
   * - ``mdd_func.sdc``, ``mdd_shift.sdc``
     - the constraints that the block was closed with, resolved on the
       routed block so that they source no file
   * - ``dont_use.txt``
     - the yield-approved cell list
   * - ``vt_counts.tsv``, ``cells.tsv``
     - instances and area of the routed block by threshold voltage and by
       cell, counted from the final database

The read back links each netlist against the kit's LEF and compares its
instances with the components of the final DEF. ``mdd.v`` must hold none
of the layout's taps, decap and fill cells (classes ``CORE WELLTAP`` and
``CORE SPACER`` in the kit's LEF), and ``mdd_physical.v`` and
``mdd_lvs.v`` must hold all of them. The cell counts are recounted from
the DEF and the LEF sizes by ``scripts/check_vt_counts.py``. ``make
check-views-bad`` shows both checks failing, on ``mdd_physical.v`` given as
``mdd.v`` and on the counts compared with the DEF of the stage before the
ECO.

Each timing model is written in a session of its own, with only its
corner's libraries loaded, from the extracted parasitics and the mode's
resolved constraints without ``set_driving_cell``, so that the clock
port's driver counts into no arc. The setup and hold values carry the
block's own 5% derate, while the clock-to-output arcs and the insertion
delays are nominal, so the chip's derate applies to them. The SRAMs have a
typical view only, which serves at every corner. The model writer keeps no
exception that names a ``-to`` or ``-through`` point. The reset exceptions
are therefore given to it as false paths from ``rst_n`` and ``hresetn``,
which carry no arc, and the bridge's crossing exceptions, which end inside
the block, are left out. The kit has one set of extraction rules, so the
three SPEF files are the same.

Cells
-----

.. list-table:: Standard cells of the routed block (``make views``, ``vt_counts.tsv``, run 30)
   :header-rows: 1

   * - Vt
     - instances
     - share
     - area, um2
     - share of area
   * - LVT
     - 6,964
     - 6.3%
     - 1,080.4
     - 6.7%
   * - RVT
     - 100,770
     - 90.4%
     - 14,840.3
     - 91.5%
   * - SLVT
     - 3,676
     - 3.3%
     - 306.5
     - 1.9%
   * - all
     - 111,410
     - 100%
     - 16,227.3
     - 100%

The specification's limit on SLVT is 25% of the instances. Besides these
cells the layout holds the 18 SRAMs (6,703.2 um2) and 127,588 taps, decap
and fill cells (13,735.0 um2, of which 3,003 are taps). No instance lies
off the cell list (``make check-cells-all``, run 23).

Pins
----

The signal pins lie on the four edges as the floorplan in Specification
places them. ``make pinmap`` writes every pin shape with its layer, edge
and centre into ``doc/pinmap.csv`` from the committed abstract, and prints
this summary.

.. list-table:: Pin groups (``make pinmap``, run 30)
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - span, um
   * - ``feed_a_*``
     - 146 in
     - south
     - M5
     - x 16.524 to 101.532
   * - ``ahb_*``
     - 56 in, 35 out
     - south
     - M5
     - x 105.564 to 122.508
   * - ``clk``, ``hclk``, ``hresetn``, ``rst_n``, ``scan_en``
     - 5 in
     - south
     - M5
     - x 123.564 to 125.532
   * - ``scan_in``, ``scan_out``
     - 16 in, 16 out
     - south
     - M5
     - x 125.820 to 135.516
   * - ``feed_b_*``
     - 146 in
     - south
     - M5
     - x 145.596 to 230.556
   * - ``rec_data``, ``rec_ready``, ``rec_valid``
     - 1 in, 386 out
     - north
     - M5
     - x 14.172 to 232.908
   * - ``cap_in``
     - 552 in
     - west
     - M4, M6
     - y 145.452 to 174.492
   * - ``cap_out``
     - 552 out
     - east
     - M4, M6
     - y 145.452 to 174.492
   * - ``VDD``, ``VSS``
     - 45 straps each
     - top face
     - M9
     - x 3.102 to 243.402

The capture pins alternate between M4 and M6 tracks, and the two spans lie
at the same height, so the chip's capture bus can run straight through the
block. The chip should place the MAC cluster to the south and west, the
host DMA engine to the east, the book builder to the north and the AHB
fabric to the south.

The layout tool's abstract writer covers the pins with its obstructions,
so ``make views`` cuts them back from the routed DEF. M1 to M7 are
obstructed over the whole block, less a cut around each signal pin on the
pin's layer, grown by 0.072 um (the largest spacing of M4 to M7, because
the router can take an obstruction for wide metal). On the layer above, a
cut grown by that layer's spacing and half its width gives room for a via
anywhere on the pin, but only where no other net's metal lies in it, so
most pins are reached on their own layer and no M4 pin is reached from
above. Metal of other nets inside a cut is obstructed again. M8 keeps the
writer's obstructions, and M9 has none beside the ``VDD`` and ``VSS``
straps, so the chip's M9 straps can lie on them.

``make trial-top`` shows that a chip can route to the abstract. It places
the block 11.52 um inside a die, gives each signal pin a port on the die
edge on the same layer and track, and once more with the ports moved by
0.192 um, lays a top M9 strap on each supply pin, and routes. In run 28
both routes ended with no violation in the router's report, no open net
and no top metal on or too near the block's routed metal of another net,
where the writer's own abstract left 15 and 16 M5 spacing violations.

Clocks
------

``clk`` is the MAC's own clock, 805.664 MHz, which is the 25.78125 Gb/s
lane rate over 32. The feeds, the records and both halves of the capture
bus are timed on it, so the MAC cluster, the book builder and the host DMA
engine must drive and take these ports on the same clock. ``hclk`` is the
400 MHz fabric clock. It has no phase relation to ``clk``, and the block
synchronizes everything that crosses between the two. In shift mode both
clock ports are driven by the 100 MHz shift clock.

The insertion delay runs from the clock port to the clock pins. Early
figures come from the minimum analysis with the 0.95 early derate and late
figures from the maximum analysis with the 1.05 late derate, as sign-off
reads them, on the final layout's extracted wires.

.. list-table:: Insertion delay in ps (``make layout-clock-arrival``, run 30)
   :header-rows: 1

   * - clock pins
     - corner
     - early, lowest to highest
     - early mean
     - late, lowest to highest
     - late mean
   * - 22,890 ``clk`` registers
     - SS
     - 287.6 to 353.9
     - 311.0
     - 344.0 to 419.6
     - 373.2
   * -
     - TT
     - 210.1 to 260.7
     - 227.5
     - 249.2 to 308.1
     - 271.7
   * -
     - FF
     - 165.6 to 206.9
     - 180.2
     - 195.5 to 244.0
     - 214.1
   * - 18 SRAMs on ``clk``
     - SS
     - 177.2 to 224.1
     - 195.3
     - 206.2 to 263.3
     - 228.6
   * -
     - TT
     - 129.9 to 167.0
     - 145.2
     - 151.1 to 196.3
     - 169.9
   * -
     - FF
     - 102.9 to 134.4
     - 116.4
     - 119.4 to 157.3
     - 135.9
   * - 102 ``hclk`` registers
     - SS
     - 72.6 to 74.4
     - 73.7
     - 88.6 to 91.0
     - 90.0
   * -
     - TT
     - 51.0 to 52.9
     - 52.0
     - 61.6 to 64.0
     - 62.9
   * -
     - FF
     - 38.8 to 40.7
     - 39.7
     - 46.2 to 48.8
     - 47.5

The SRAM clock pins run ahead of the registers on purpose, so that the
SRAM inputs keep their hold. The smallest lead over the registers' early
mean is 86.8 ps at SS, 60.5 ps at TT and 45.9 ps at FF, where at least
40 ps is required (Specification, section SRAM clock lead and hold).

The port budgets count from the mean arrival of each clock at the block's
registers, and the timing models carry that arrival as the insertion delay
of each clock pin. The chip's tree must clock its own registers that face
the block at the block's clock pin arrival plus this mean, at every corner.
The window that it must meet around that target is set by the hold slack
of the ports at FF, given under Port timing below. A chip register clocked
early takes from the hold of the block's inputs, and one clocked late
takes from the hold of the block's outputs. With the chip's own paths at
the budgets, the window is 17.6 ps early to 27.8 ps late for ``clk`` and
6.6 ps early to 50.5 ps late for ``hclk``, by the layout tool's figures.
The scan ports are left out, because their data is not read in
functional mode.
Sign-off read the AHB inputs 1.2 ps tighter in run 23, so the ``hclk``
window should be taken as 5.4 ps early. Setup leaves more room at SS on
either side (at least 138.4 ps on ``clk``).

Port timing
-----------

Each external delay is the chip's share of a path, measured from the mean
arrival of the port's clock at the block's registers. Hold is timed with
a zero minimum delay and 8 ps of uncertainty, so the chip's paths into the
block must not change before that mean arrival. Every input is timed as
driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 5 fF, so
the chip's drivers must be at least that strong and its loads no larger.

.. list-table:: External delay budgets (``constraints/func.sdc``, ``constraints/shift.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - maximum, ps
     - minimum, ps
     - in shift mode
   * - ``feed_a_*``, ``feed_b_*`` in
     - ``clk``
     - 500
     - 0
     - the same, on the 10 ns shift clock
   * - ``rec_ready`` in, ``rec_data`` and ``rec_valid`` out
     - ``clk``
     - 620
     - 0
     - the same
   * - ``cap_in`` in, ``cap_out`` out
     - ``clk``
     - 560
     - 0
     - the same
   * - ``ahb_*`` in and out
     - ``hclk``
     - 1,250
     - 0
     - the same
   * - ``scan_in`` in, ``scan_out`` out
     - the clock of the chain's end flop
     - 620
     - 0
     - 2,500
   * - ``rst_n``, ``hresetn``
     - none
     - none
     - none
     - the same

``scan_en`` is held low in functional mode and high in shift mode, and is
not timed. The resets are asynchronous at the pin. Inside the block each
one is bounded to one core period (1,241 ps) from the pin to the first
stage of its synchronizers, in both modes, with no hold check.

The slack below is the margin that each port group keeps inside the block
beyond its budget, in functional mode. Shift mode gives the same hold
slack. The layout tool reads the worst hold 1.2 to 1.6 ps better than
sign-off, which gave +3.0 ps on ``scan_in[2]`` and +5.4 ps on
``ahb_haddr[2]`` at FF in run 23.

.. list-table:: Worst slack of each port group in ps, functional mode (``make layout-port-timing``, run 30)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at TT
     - hold at FF
     - worst hold at FF
   * - ``feed_a_*``
     - +211.0
     - +29.3
     - +24.9
     - ``feed_a_tdata[25]``
   * - ``feed_b_*``
     - +262.6
     - +23.0
     - +17.6
     - ``feed_b_tdata[37]``
   * - ``rec_ready``
     - +138.4
     - +41.6
     - +42.7
     - ``rec_ready``
   * - ``cap_in``
     - +160.8
     - +29.9
     - +26.3
     - ``cap_in[518]``
   * - ``ahb_*`` inputs
     - +651.8
     - +13.0
     - +6.6
     - ``ahb_haddr[2]``
   * - ``scan_in``
     - +224.1
     - +9.6
     - +4.6
     - ``scan_in[2]``
   * - ``rst_n``, ``hresetn``
     - +1,161.2 against 1,241
     - none
     - none
     -
   * - ``rec_data``, ``rec_valid``
     - +149.3
     - +72.9
     - +46.3
     - ``rec_data[320]``
   * - ``cap_out``
     - +161.5
     - +48.5
     - +27.8
     - ``cap_out[551]``
   * - ``ahb_*`` outputs
     - +927.0
     - +75.0
     - +50.5
     - ``ahb_hrdata[26]``
   * - ``scan_out``
     - +170.0
     - +55.4
     - +41.0
     - ``scan_out[3]``

Hold margin at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

The inputs whose minimum delay is zero bind hold at FF. ``scan_in[2]``
reaches the head of its chain through one port buffer, and the
``ahb_haddr`` bits enter the bridge's address register in the same way,
so the block keeps only a few picoseconds beyond the budget there (see
the table above). The chip must therefore keep at least a zero minimum
delay at every input, measured from the block's mean register arrival,
and add its own margin for the scan and AHB inputs. An ECO that buffers
these port nets will widen the margin, and the table is then printed again
by ``make layout-port-timing``.

Resets
------

``rst_n`` resets the core, and ``hresetn`` resets the bridge to the fabric.
Each pin enters a two-flop synchronizer whose own flops have no reset, and
every register behind it has a synchronous reset or none. ``rst_n`` passes
``u_core_reset_sync`` in ``clk``. ``hresetn`` passes
``u_fabric_reset_sync`` in ``hclk`` and ``u_bridge_reset_sync`` in
``clk``, so both sides of the bridge are reset together. A reset therefore
acts on the third rising edge of its clock after the pin falls and is
released on the third edge after the pin rises, or one edge later where
the pin changes close to an edge. The clocks must run while
a reset is asserted. ``rst_n`` needs ``clk``, and ``hresetn`` needs both
clocks.

.. list-table:: Reset lengths (Interface, section Resets)
   :header-rows: 1

   * - reset
     - synchronizers
     - least length
     - after release
   * - ``rst_n``
     - ``u_core_reset_sync`` (``clk``)
     - 16 ``clk`` cycles, 19.9 ns
     - 256-cycle table sweep, about 0.32 us
   * - ``hresetn``
     - ``u_fabric_reset_sync`` (``hclk``), ``u_bridge_reset_sync`` (``clk``)
     - 16 ``hclk`` cycles, 40 ns
     - a transfer in the first three ``hclk`` cycles waits until the
       bridge has left reset

Either reset can be asserted alone at any time. At power-up both are
asserted, with both clocks running, for at least the longer of the two
lengths, and they can be released in either order. During the reset and
the sweep every AHB access is answered with ERROR and has no effect, the
feeds are ignored and ``rec_valid`` is low. The reset synchronizers are on
the scan chains, so capture controls the resets in test.

Capture bus
-----------

``cap_out`` carries the value that ``cap_in`` had exactly two ``clk``
cycles earlier. The first stage (``west_q`` in ``rtl/cap_pipe.sv``) sits at
the west edge and the second (``east_q``) at the east edge. The stages
have no reset and no enable, so the bus passes data in every state of the
block, both resets and the table sweep included. The chip must count these
two cycles in its capture path. Each side keeps the 560 ps budget given
above. In shift mode the capture flops are part of the scan chains, so
``cap_out`` then carries scan data.

Scan
----

The scan ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``,
in the centre of the south edge. Shift mode runs at 100 MHz with the shift
clock on both clock ports. ``scan_en`` high opens every clock gate and
holds every SRAM chip enable low, so the tables keep their contents
through a shift. The tester drives ``scan_in`` and strobes ``scan_out`` at
a quarter of the 10 ns shift period, which leaves 2.5 ns outside the block.

.. list-table:: Chains (``make check-scan``, run 30)
   :header-rows: 1

   * - chains
     - flops each
     - clock
     - load at 100 MHz
   * - 0, 1, 3 to 15
     - 1,437
     - ``clk``
     - 14.37 us
   * - 2
     - 1,437 (102 on ``hclk``, then the lockup latch, then 1,335 on ``clk``)
     - ``hclk``, then ``clk``
     - 14.37 us

``SDFHx1`` has only a QN output, so the data inverts from flop to flop
along a chain. Chain 2 passes from ``hclk`` flops to ``clk`` flops through
the lockup latch ``scan_lockup_2`` (``DLLx1`` on ``hclk``), which holds its
bit for half a shift cycle. The order of every chain and its inversions
are in the netlist. The RTL ties ``scan_out`` to zero, because the chains
are stitched in the layout, so a chip simulation on the RTL sees no scan
data. ``make check-scan`` shifted all 16 chains of ``mdd.v`` in run 30.

Supply
------

The block's grid has the cell rails on M1 and M2, straps on M9 across the
whole core and straps on M8 only across the SRAM row, with stacked vias
between them and no supply straps on M3 to M7. Its supply pins are the M9
straps, 45 of each net, 0.6 um wide, running north to south over the core
(y 2.151 to 175.509 um). The nets alternate every 2.7 um, so each net's
straps lie 5.4 um apart. The abstract gives the M8 straps and the via
landings as obstructions. The chip grid must reach every M9 strap from the
Pad layer through V9, or by continuing the straps on M9, and must keep its
own M8 and M9 wires clear of the block's shapes.

The IR drop is judged at the feed points that the chip's bumps give. The
bumps are 40 um apart on each rail, in rows that alternate between the
rails every 20 um, centred on the die. Under each row the chip's
redistribution layer runs a strap of the row's rail, which must via down
onto every M9 strap of that rail that it crosses. ``flow/power_sources.py``
writes these crossings from the final DEF into the ``[power]`` part of the
sign-off configuration.

.. list-table:: Feed points that the IR figure assumes
   :header-rows: 1

   * - net
     - rows at y, um
     - feed points
   * - ``VDD``
     - 8.83, 48.83, 88.83, 128.83, 168.83
     - 225
   * - ``VSS``
     - 28.83, 68.83, 108.83, 148.83
     - 180

.. list-table:: Power and IR drop (sign-off power and ir, run 23)
   :header-rows: 1

   * - figure
     - value
   * - power at TT, functional mode, with the activity of the bench's workload run on the final netlist
     - 99.2 mW, about 142 mA at 0.7 V
   * - of which the 18 SRAMs (Liberty's internal power and 0.9 mW added to each)
     - 57.7 mW (run 18, same layout)
   * - static IR drop from the feed points, worse rail
     - 1.56%, 10.9 mV
   * - the specification's limit
     - 3% a rail, 21 mV at 0.7 V

The drop of the chip's grid down to the feed points adds to the block's
own and must fit in the share that the chip keeps for its grid. The block
has no horizontal supply layer of its own outside the SRAM row, so it
relies on the redistribution straps to spread the current across its M9
straps. With bumps on pads alone, 50 um apart on each rail, a sign-off probe on
the layout of run 7 read 12.4% on ``VDD`` and 15.8% on ``VSS``. A chip grid that crosses
the straps less often than every 40 um on each rail must therefore be
checked again with sign-off's power and ir checks.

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

Open points
-----------

- The timing models have not been compared with the block's own timing
  for each port group.
- The trial top routes one short wire to each pin and nothing else. Its
  metal check covers shorts and spacing to the block's routed metal, not
  end-of-line, corner or via rules, and no DRC deck has run on the block
  merged with a top. A pin's own metal inside its cut is not obstructed.
- The clock window above rests on the layout tool's port slack, which
  reads hold 1.2 to 1.6 ps better than sign-off at FF. Sign-off's report
  lists only the worst paths of each clock group, so it gives no figure
  for each port group.
- The power figure rests on the SRAMs' typical views and on 0.9 mW
  assumed for each SRAM.
