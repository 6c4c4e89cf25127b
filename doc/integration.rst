Integration notes
=================

The ``mdd`` block is handed to chip integration as a hard macro. The feed
handler chip places four copies, one per exchange channel group. Each copy
takes the A and B feeds and the raw-capture bus from the MAC cluster,
passes records to the book builder and the capture bus on to the host DMA
engine, and is programmed by the host over the AHB-Lite fabric. The ports
and registers are specified in Interface, and the design, floorplan and
budgets in Specification.

The figures below come from the current layout, that of run 92
(release 1.3), which adds the spare groups and the metal revision ties and
keeps fewer repair buffers than release 1.2. Each table names the make
target that printed it. Run 92 gave the layout, cell counts, trial top, pin
map, scan and spare figures. Run 103 gave the timing models, clock arrival,
port slack and model comparison on the same layout, from parasitics
extracted as sign-off extracts them (release 1.3.1, section Parasitics).

The sign-off record run 94 gave power and IR drop on the same layout.
``make integration-figures`` prints every figure of the notes again but
power and IR drop, which only the sign-off command's power and ir checks
give.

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
instances with the components of the final DEF. In run 92 ``mdd.v`` held
110,045 instances (110,027 cells, the 3,144 spare cells among them, and the
18 SRAMs), and ``mdd_physical.v`` and ``mdd_lvs.v`` held 233,861, of which
123,816 are taps, decap and fill.
``mdd.v`` must hold none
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
block's own 5% derate, while the clock-to-output arcs and the clock tree
path arcs are nominal. The chip must therefore apply the block's derates
(0.95 early, 1.05 late) to the model's instance. The SRAMs have a
typical view only, which serves at every corner. The model writer keeps no
exception that names a ``-to`` or ``-through`` point. The reset exceptions
are therefore given to it as false paths from ``rst_n`` and ``hresetn``,
which carry no arc, and the bridge's crossing exceptions, which end inside
the block, are left out. The kit has one set of extraction rules, so the
three SPEF files are the same.

Parasitics
~~~~~~~~~~

The SPEF files, the timing models and the layout's own timing reports
take their parasitics from OpenROAD's extraction of the final DEF with the
kit's rules and the platform's resistance of each cut layer (``make
layout-extract``). This is the extraction that sign-off makes: on the
release 1.3 layout the two SPEF files are equal but for their date line
(run 103). Release 1.3 took them from the layout tool's own extraction,
which on the same DEF read 5.3% more capacitance and 1.2% less
resistance. Its models and reports were therefore a few picoseconds off
sign-off: with those parasitics the layout tool read the hold of
``feed_a_tdata[125]`` at FF as +21.8 ps, where sign-off reads +17.3 ps,
and it now reads +17.1 ps.

Cells
-----

.. list-table:: Standard cells of the routed block (``make views``, ``vt_counts.tsv``, run 92)
   :header-rows: 1

   * - Vt
     - instances
     - share
     - area, um2
     - share of area
   * - LVT
     - 9,421
     - 8.6%
     - 1,478.4
     - 9.0%
   * - RVT
     - 95,132
     - 86.5%
     - 14,445.0
     - 88.1%
   * - SLVT
     - 5,474
     - 5.0%
     - 465.1
     - 2.8%
   * - all
     - 110,027
     - 100%
     - 16,388.4
     - 100%

The specification's limit on SLVT is 25% of the instances. The counts
include the 3,144 spare cells (349.0 um2), which are all RVT. Besides these
cells the layout holds the 18 SRAMs (6,703.2 um2) and 123,816 taps, decap
and fill cells (13,573.8 um2, of which 3,003 are taps).

Of the standard cells, 3,662 are hold buffers (``HB1xp67`` to ``HB4xp67``)
and 8,246 are setup, slew and capacitance repair buffers (``make
layout-size``). ``make check-cells-all`` found no instance off the cell
list in any netlist or DEF of the current layout (run 92).

Pins
----

The signal pins lie on the four edges as the floorplan in Specification
places them. ``make pinmap`` writes every pin shape with its layer, edge
and centre into ``doc/pinmap.csv`` from the committed abstract, and prints
this summary.

.. list-table:: Pin groups (``make pinmap``, run 92)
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
0.192 um, lays a top M9 strap on each supply pin, and routes. In run 92,
on the abstract of the current layout, both routes reached all 1,911
signal pins and ended with no violation in the router's report, no open
net and no top metal on or too near the block's routed metal of another
net, and every one of the 90 supply pin shapes lay under a top strap. On the earlier layout the writer's
own abstract left 15 and 16 M5 spacing violations (run 28).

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
reads them, on the final layout's extracted wires. The 392 spare registers
have no clock and are left out.

.. list-table:: Insertion delay in ps (``make layout-clock-arrival``, run 103)
   :header-rows: 1

   * - clock pins
     - corner
     - early, lowest to highest
     - early mean
     - late, lowest to highest
     - late mean
   * - 22,890 ``clk`` registers
     - SS
     - 291.9 to 337.0
     - 307.6
     - 348.4 to 394.3
     - 368.2
   * -
     - TT
     - 208.2 to 243.8
     - 222.3
     - 247.6 to 284.3
     - 264.3
   * -
     - FF
     - 161.2 to 190.5
     - 174.2
     - 190.5 to 223.0
     - 206.1
   * - 18 SRAMs on ``clk``
     - SS
     - 171.9 to 220.5
     - 200.2
     - 198.9 to 254.3
     - 232.2
   * -
     - TT
     - 125.9 to 164.0
     - 147.9
     - 145.7 to 189.3
     - 171.5
   * -
     - FF
     - 99.6 to 131.3
     - 118.1
     - 115.1 to 151.3
     - 136.5
   * - 102 ``hclk`` registers
     - SS
     - 88.3 to 90.2
     - 89.5
     - 107.3 to 109.8
     - 108.9
   * -
     - TT
     - 62.0 to 63.4
     - 62.9
     - 74.4 to 76.3
     - 75.5
   * -
     - FF
     - 47.1 to 48.3
     - 47.8
     - 55.9 to 57.6
     - 56.9

The SRAM clock pins run ahead of the registers on purpose, so that the
SRAM inputs keep their hold. The smallest lead over the registers' early
mean is 87.1 ps at SS, 58.2 ps at TT and 43.0 ps at FF, where at least
40 ps is required (Specification, section SRAM clock lead and hold).

The port budgets count from the mean arrival of each clock at the block's
registers. The chip's tree must clock its own registers that face the
block at the block's clock pin arrival plus this mean, at every corner.
The mean must be taken from the table above and not from the timing
models, whose clock tree path arcs span the earliest to the latest sink
(166.6 to 357.8 ps for ``clk`` at SS and zero slew in
``mdd_func_slow.lib``).

The window that the tree must meet around that target is set by the hold
slack of the ports at FF. A chip register clocked early takes from the
hold of the block's inputs, and one clocked late takes from the hold of
the block's outputs. The table gives the window with the chip's own paths
at the budgets, once from the layout tool's port slack under Port timing
below and once from the flat timing of the model check, which leaves out
the clock credit described under Timing models below. The scan ports are
left out, because their data is not read in functional mode.

.. list-table:: Clock window at FF in ps, run 103
   :header-rows: 1

   * - clock
     - early, ``make layout-port-timing``
     - late, ``make layout-port-timing``
     - early, ``make views-compare``
     - late, ``make views-compare``
   * - ``clk``
     - 17.1 (``feed_a_*``)
     - 34.8 (``cap_out``)
     - 17.6 (``feed_a_*``, ``feed_b_*``)
     - 26.8 (``cap_out``)
   * - ``hclk``
     - 20.5 (``ahb_*`` inputs)
     - 56.3 (``ahb_*`` outputs)
     - 20.5 (``ahb_*`` inputs)
     - 52.4 (``ahb_*`` outputs)

A top timed with the models gets no clock credit, so the model check is
expected to give the narrower window. On this layout it does so in every
column but the early one of ``clk``, where the layout tool reads the hold
of the ``clk`` inputs 0.5 ps lower, and the early one of ``hclk``, where
both read 20.5 ps. The two choose the reference register of the port
delays apart: the layout tool on the one corner that it times, the model
check on all three at once (the resolved constraints). The chip's tree must
therefore meet the narrower figure of each column, 17.1 ps early and
26.8 ps late on ``clk``, and 20.5 ps early and 52.4 ps late on ``hclk``.
The models read the AHB inputs a little lower still (20.2 ps) and the
feeds a little higher (18.1 ps). Setup leaves more room at SS on either
side (at least 183.4 ps on ``clk``).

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
slack. The layout tool reads the worst port hold at FF as +17.1 ps on
``feed_a_tdata[125]``, where sign-off reads +17.3 ps (run 101), and
+19.5 ps on ``scan_in[10]`` for the scan ports.

.. list-table:: Worst slack of each port group in ps, functional mode (``make layout-port-timing``, run 103)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at TT
     - hold at FF
     - worst hold at FF
   * - ``feed_a_*``
     - +291.5
     - +29.5
     - +17.1
     - ``feed_a_tdata[125]``
   * - ``feed_b_*``
     - +267.3
     - +28.3
     - +17.7
     - ``feed_b_tdata[60]``
   * - ``rec_ready``
     - +183.4
     - +73.6
     - +61.7
     - ``rec_ready``
   * - ``cap_in``
     - +297.9
     - +35.7
     - +21.4
     - ``cap_in[332]``
   * - ``ahb_*`` inputs
     - +702.3
     - +29.8
     - +20.5
     - ``ahb_hwdata[22]``
   * - ``scan_in``
     - +289.8
     - +30.1
     - +19.5
     - ``scan_in[10]``
   * - ``rst_n``, ``hresetn``
     - +1,151.8 against 1,241
     - none
     - none
     -
   * - ``rec_data``, ``rec_valid``
     - +229.8
     - +56.9
     - +37.8
     - ``rec_data[134]``
   * - ``cap_out``
     - +235.0
     - +48.0
     - +34.8
     - ``cap_out[251]``
   * - ``ahb_*`` outputs
     - +971.6
     - +82.8
     - +56.3
     - ``ahb_hrdata[3]``
   * - ``scan_out``
     - +254.8
     - +53.4
     - +24.9
     - ``scan_out[2]``

Hold margin at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off must read every path 15 ps above the zero minimum delay and the
8 ps uncertainty, at every corner and in both modes. The hold repairs
before routing mend only the paths that miss on estimated wires. The ECO
stage aims 19 ps above the same reference on the extracted routed wires,
at the slow and the fast corner in both modes, because sign-off can read
a path lower than the ECO stage (Specification, section Port budgets): the
stage's own rounds extract with the layout tool, and choose the reference
registers of the port delays with both corners loaded. Hold binds at FF
on the inputs, where ``feed_a_tdata[125]``, ``feed_b_tdata[60]``,
``scan_in[10]`` and ``ahb_hwdata[22]`` are the worst ports in the table
above. This margin belongs to the block. The chip must
still keep at least a zero minimum delay at every input, measured from the
block's mean register arrival.

Timing models
~~~~~~~~~~~~~

``make views-compare`` times every port group through the six models in
a top and compares it with the block's flat timing. With the block's
derates applied to the model, every group agreed within 3.5 ps in run 103,
against a tolerance of 10 ps. Without them the outputs arrived about 5%
early (up to 38.8 ps at SS on an earlier layout, run 29).

The model is at most 2.6 ps pessimistic for setup (the feeds at SS) and
at most 0.1 ps optimistic (the AHB inputs at FF). For hold it is at most
3.5 ps optimistic on the feeds at SS and 0.6 ps at FF, 1.3 ps on
``scan_in``, and 0.2 ps elsewhere. The model
sees a port's wire as a lumped load on the chip's driver, so its error
grows with the wire from the pin to the first
cell (run 29). The north band's port buffers are placed beside their
pins, so the ``cap_in`` model agrees within 0.2 ps.

The block's own timing, and the port slack table above, give a port path
credit for the clock path that its register shares with the reference
register of the port delay. A top with the models cannot give that credit.
The flat timing of the model check leaves it out, and reads up to 8.0 ps
less hold at FF on the ``clk`` outputs and up to 19.4 ps less setup at SS
on the outputs than the table above. On the ``clk`` inputs it reads up to
0.5 ps more hold at FF and 0.9 ps more setup at SS. The clock window under
Clocks is taken from both. Without the credit, ``scan_out[2]`` keeps
+16.9 ps of hold at FF, the least of the outputs. The resolved
``mdd_func.sdc`` and ``mdd_shift.sdc`` agree with the project's
constraints within 0.9 ps on every group when the credit is left out
(``make views-sdc-compare``, run 103).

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

.. list-table:: Chains (``make check-scan``, run 92)
   :header-rows: 1

   * - chains
     - flops each
     - clock
     - load at 100 MHz
   * - 0
     - 1,442 (102 on ``hclk``, then the lockup latch, then 1,340 on ``clk``)
     - ``hclk``, then ``clk``
     - 14.42 us
   * - 1 to 15
     - 1,431 to 1,443
     - ``clk``
     - 14.31 to 14.43 us

A full load of all chains in parallel takes 1,443 shift cycles, the length
of chain 6. ``SDFHx1`` has only a QN output, so the data inverts
from flop to flop along a chain. Chain 0 passes from ``hclk`` flops to
``clk`` flops through the lockup latch ``scan_lockup_0``
(``DLLx3_ASAP7_75t_L`` on ``hclk``), which holds its bit for half a shift
cycle. No chain ends on the first stage of a synchronizer.

The chains are ordered by clock leaf once the clock tree is built. A leaf
is the net that drives a flop's clock pin, either below the tree's last
buffer or at the output of a clock gate, and the 22,992 scan flops sit on
2,395 leaves, 1,014 of them clock gate outputs. The leaves are taken along
a serpentine of horizontal bands by their centroid, and the flops of each
leaf from the one nearest the previous flop to the one nearest the next
leaf. The whole order is then cut into 16 chains at leaf boundaries, which
is why the lengths differ by up to 12 flops. In run 92, 20,597 of the
22,976 neighbour pairs share a leaf, where the order by location alone
gave 4,086, so the shift path from one flop's QN to the next flop's SI
rarely sees the skew between two leaves. The order of every chain and its
inversions are in the netlist. The RTL ties ``scan_out`` to zero, because
the chains are stitched in the layout, so a chip simulation on the RTL sees
no scan data. ``make check-scan`` shifted all 16 chains of ``mdd.v`` and
of the layout's final and ECO netlists in run 92, in 2,902 shift cycles
each. The spare registers are on no chain.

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

The power and IR drop below were measured by the sign-off record run 94
on the layout of run 92.

.. list-table:: Power and IR drop (sign-off power and ir, run 94)
   :header-rows: 1

   * - figure
     - value
   * - power at TT, functional mode, with the activity of the bench's workload run on the final netlist
     - 97.7 mW, about 140 mA at 0.7 V
   * - of which the 18 SRAMs (Liberty's internal power and 0.9 mW added to each)
     - 57.7 mW
   * - of which the clock network
     - 9.97 mW
   * - of which leakage
     - 2.4 mW
   * - static IR drop from the feed points, worse rail
     - 1.29% on ``VSS`` (9.1 mV), 1.11% on ``VDD`` (7.8 mV)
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

Spares and metal revision
-------------------------

The base layers of the block carry 196 spare groups and the ties of a
metal revision field, so that a change after the chip's base layers are
fixed can be made in the metal and via layers alone. The contents of a
group and the reasons for its size and pitch are given in Specification,
section Spares and metal revision.

Each group is 16 cells in two rows, 3.78 by 0.54 um, named
``spare_<n>_*``. The groups stand in rows of 18 across the core, with 16
more at the ends of the eight SRAM pair channels, below and above the SRAM
row. Every standard cell of run 92 lies within 15.9 um (x plus y) of a
spare of each function (``make layout-spares``).

.. list-table:: Spare groups (``make layout-spares`` and ``7_eco.def``, run 92)
   :header-rows: 1

   * - place
     - lower edge of each row, y in um
     - groups
   * - south band
     - 8.10, 20.25, 32.40, 44.82, 56.97
     - 90
   * - street
     - 68.85, 80.46, 92.34
     - 54
   * - SRAM channel ends, below the row
     - 97.20
     - 8
   * - SRAM channel ends, above the row
     - 145.26
     - 8
   * - north band
     - 152.01, 167.67
     - 36

The spare cells are placed FIXED and dont_touch before global placement,
and ``make layout-spares`` found all 3,144 of them (the groups and the
revision's eight high ties) unchanged at each of the nine stages of run 92.
Every input of a group, the registers' ``CLK``, ``D``, ``SE`` and ``SI``
included, is tied to the group's own ``TIELOx1`` (net ``spare_<n>_tie0``),
and every output is open. The spare registers are therefore unclocked and
on no scan chain, and the timing models have no arc through a spare.

``ID[7:0]`` is the metal revision, and it reads 0x00 in this release
(Interface, section Registers). Each bit is driven by a ``TIELOx1``
(``u_ctrl_regs.g_metal_revision[i].u_tie``) with a ``TIEHIx1``
(``revision_tiehi_<i>``) abutting it on its right. The eight pairs stand
in one row at the centre of the north band, x 120.80 to 125.66 um at
y 159.84 um. A bit is set to 1 by moving its net from the low tie's ``L``
pin to the high tie's ``H`` pin, so every metal change of the block also
sets its revision in the metal.

A metal-only change of the block leaves the LEF abstract as it is. The
outline, the pins and the obstructions stay, because M1 to M7 are
obstructed over the whole block. This holds as long as the change keeps its
new metal on M1 to M7 and out of the cuts around the signal pins (Pins).
The change gives a new ``mdd.gds``, routed DEF and netlists (``mdd.v``,
``mdd_physical.v``, ``mdd_lvs.v``) on the same base layers, which the chip
must take in full. The parasitics and the six timing models are written
again from the changed layout, because the spares and their wires enter
timed paths, and the chip must be timed again with them.

Revision 0x01
-------------

Revision 0x01 (release 1.4) is release 1.3's layout with a change in
M1 to M7 and V1 to V6 alone. Its base layers, M8, M9, V7 to V9, fill,
pins and outline are release 1.3's (sign-off's check ``frozen``), so a
chip that already holds release 1.3's base layers takes this revision in
its metal masks alone. Its views are committed in ``views/rev01/`` and
written by ``make change-views`` into ``build/views-rev01``, with the
same recipe and read backs as the release's.

The chip team sees these changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - in revision 0x01
   * - ``ID``
     - reads 0x4D44_0101
   * - ``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]``
     - recovery request dropped, sticky and cleared by a write of 1, and
       its enable (Interface, sections Registers and Revisions)
   * - ``ahb_irq``
     - high also while ``IRQ_ENABLE[2]`` and ``IRQ_STATUS[2]`` are set,
       through the same synchronizer and output register as before
   * - scan
     - the two new registers are on no chain (below)
   * - port timing
     - the ``clk`` port budgets count from another reference register,
       which moves their slack by up to 0.4 ps, and ``scan_out[2]``
       further (below); the ``hclk`` ports do not move
   * - views
     - the LEF holds the same lines as release 1.3.1's, with the supply
       pins written first, because the change's database is read from
       its DEF; the resolved constraints name the same reference
       registers and differ from release 1.3.1's in their header line
       only; the six timing models are written again

The change takes 17 spare cells in four neighbouring groups (151, 152,
153 and 149), the high ties of groups 151 and 152, and
``revision_tiehi_0`` in place of the low tie of ``ID[0]``. The two new
registers, ``spare_152_dff0`` (``IRQ_STATUS[2]``) and ``spare_152_dff1``
(``IRQ_ENABLE[2]``), hang on the clock leaf ``clknet_leaf_554_clk``
beside ``irq_enable_q[1:0]``. That leaf's worst clock slew rises from
20.8 to 24.8 ps at SS, within the 60 ps limit, and the tree's worst pin
is unchanged at 53.6 ps (``make change-checks``, run 112).

.. list-table:: Spares taken by revision 0x01 (``make change-spares``, run 112)
   :header-rows: 1

   * - function
     - taken
     - left
   * - register
     - 2
     - 390
   * - inverter
     - 5
     - 387
   * - NAND2
     - 3
     - 389
   * - NOR2
     - 2
     - 390
   * - AOI22
     - 3
     - 389
   * - OAI22
     - 2
     - 390
   * - buffer, XOR2
     - 0
     - 196 each

The farthest pin that a taken spare drives lies 31.4 um (x plus y) from
it, from the read-back NAND2 (``spare_151_nand2_1``) to the ``D`` pin of
``register_read_q[2]`` (``make change-reach``). The worst path through
the new cells keeps 392.4 ps of setup at SS (``word_q[1]`` to
``register_read_q[2]``) and 34.8 ps of hold at FF (``spare_152_dff1`` to
``irq_level_q``) in sign-off's parasitics (``make change-paths``, run
109).

The two new registers are not scanned, because a spare register's ``SE``
and ``SI`` stay on its group's low tie. Scan capture can neither load nor
observe them, so a scan test leaves the 17 taken cells untested, 60 pins
or 120 stuck-at faults, about 0.01% of the block's 439,567 connected pins.
The two registers' unknown state in capture also blocks the
``irq_level_q`` and ``register_read_q[2]`` terms that they share, unless
the other input of the OR holds the result. No fault simulation has been
run on either revision, so the loss is counted, not measured. The 16 chains
keep their lengths and order, and ``make check-scan`` shifted them all
through the change's netlist (run 112).

.. list-table:: Port slack that moved, functional mode (``make change-port-timing``, run 112)
   :header-rows: 1

   * - port
     - check
     - release 1.3.1, ps
     - revision 0x01, ps
   * - ``feed_a_tkeep[5]``
     - setup at SS
     - +291.5
     - +291.1
   * - ``rec_ready``
     - setup at SS
     - +183.4
     - +183.0
   * - ``cap_out[127]``
     - setup at SS
     - +235.0
     - +234.6
   * - ``scan_out[2]``
     - hold at SS
     - +80.9
     - +68.1
   * - ``scan_out[2]``
     - hold at FF
     - +24.9
     - +38.1

The port budgets count from the ``clk`` register nearest the mean clock
arrival (section Port timing). With two more registers on the tree, the
layout tool's session at FF picks ``u_queue_b.store_q[754]`` where it
picked ``u_feed_a.u_feed_in.window[970]``. That register shares more of
its clock path with the flop that drives ``scan_out[2]``, so the output's
hold check gets a larger credit for the common path, 13.2 ps. At SS the
pick moves too, and the same output loses 12.8 ps. Every other port group
moved by 0.7 ps or less in either mode, and the worst input hold at FF
stays +17.1 ps on ``feed_a_tdata[125]``. The revision's timing models
agree with its flat timing within 3.5 ps and its resolved constraints
with the project's within 1.3 ps (``make change-views-checks``, run 112).

Open points
-----------

- The trial top routes one short wire to each pin and nothing else. Its
  metal check covers shorts and spacing to the block's routed metal, not
  end-of-line, corner or via rules. The kit's DRC deck runs on the block
  merged with a trial top over a band at the block's edge only
  (``make trial-top-drc``, which passed on this layout at both pin shifts,
  run 100). A pin's own metal inside its cut is not obstructed.
- ``make layout-port-timing`` picks the reference registers of the port
  delays from the one corner that it times, as sign-off does, and the
  model check from all three corners at once, as the resolved constraints
  do. The two analyses can therefore count from different registers. On
  run 103 this puts the layout tool's hold at FF on every ``clk`` input
  up to 0.5 ps below the model check's, although only the layout tool
  gives the clock credit.
- The clock window above rests on the layout tool's timing and the flat
  timing of the model check. Sign-off's report lists only the worst paths
  of each clock group, so it gives no figure for each port group. Where it
  lists a port, the layout tool agreed within 0.2 ps on run 103
  (``feed_a_tdata[125]``, ``feed_b_tdata[60]``, ``ahb_hwdata[22]`` at FF).
- On the outputs the layout tool reads hold far lower than sign-off: on
  ``scan_out[2]`` at FF +24.9 ps against sign-off's +49.2 ps (run 103, on
  the same parasitics). The layout tool times an output's hold check
  against the reference register's late clock arrival, where sign-off's
  timer takes the arrival that it uses for the inputs, and ``at_mean_arrival``,
  which picks the reference register, picks another one in each tool
  (``u_feed_a.u_feed_in.window[970]`` against ``u_queue_a.store_q[1479]``
  for ``clk`` at FF). The output figures of the port table, of the model
  check and of the clock window's late column are therefore pessimistic,
  by an amount that was measured on ``scan_out[2]`` only.
- The power figure rests on the SRAMs' typical views and on 0.9 mW
  assumed for each SRAM.
