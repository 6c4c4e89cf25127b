Integration notes
=================

The ``mdd`` block is handed to chip integration as a hard macro. The feed
handler chip places four copies, one per exchange channel group. Each copy
takes the A and B feeds and the raw-capture bus from the MAC cluster,
passes records to the book builder and the capture bus on to the host DMA
engine, and is programmed by the host over the AHB-Lite fabric. The ports
and registers are specified in Interface, and the design, floorplan and
budgets in Specification.

The figures below come from the current layout, that of run 117
(release 1.5). Its base layers are new, and its floorplan, outline and
pins are those of release 1.3. Each table names the make target that
printed it. Run 121 (``make integration-figures``) gave the views and their
cell counts, the clock arrival, the port slack, the scan shift of ``mdd.v``
and the pin map. Run 123 (``make checks``) gave the cell classes, the spare
census, the trial top, the comparison of the models and the resolved
constraints with flat timing, and the scan shift of the layout's own
netlists. The sign-off figures that the notes compare with come from run
118, sign-off's layout and timing checks on the same layout.

Power and IR drop, which only the sign-off command's power and ir checks
give, come from the sign-off record run 124 on the same layout.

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
instances with the components of the final DEF. In run 121 ``mdd.v`` held
109,816 instances (109,798 cells, the 3,144 spare cells among them, and the
18 SRAMs), and ``mdd_physical.v`` and ``mdd_lvs.v`` held 234,082, of which
124,266 are taps, decap and fill. ``mdd.v`` must hold none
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
layout-extract``). This is the extraction that sign-off makes. The SPEF
file of run 117 equals the one that sign-off extracted from the same DEF in
run 118 but for its date line.

Cells
-----

.. list-table:: Standard cells of the routed block (``make views``, ``vt_counts.tsv``, run 121)
   :header-rows: 1

   * - Vt
     - instances
     - share
     - area, um2
     - share of area
   * - LVT
     - 8,949
     - 8.2%
     - 1,430.2
     - 8.8%
   * - RVT
     - 95,021
     - 86.5%
     - 14,417.1
     - 88.5%
   * - SLVT
     - 5,828
     - 5.3%
     - 447.4
     - 2.7%
   * - all
     - 109,798
     - 100%
     - 16,294.7
     - 100%

The specification's limit on SLVT is 25% of the instances. The counts
include the 3,144 spare cells (349.0 um2), which are all RVT. Besides these
cells the layout holds the 18 SRAMs (6,703.2 um2) and 124,266 taps, decap
and fill cells (13,667.6 um2, of which 3,003 are taps).

Of the standard cells, 3,878 are hold buffers (``HB1xp67`` to ``HB4xp67``)
and 8,059 are setup, slew and capacitance repair buffers (``make
layout-size``, run 123). ``make check-cells-all`` found no instance off the
cell list in the synthesized netlist or in any netlist or DEF of the layout
(run 123).

Pins
----

The signal pins lie on the four edges as the floorplan in Specification
places them. ``make pinmap`` writes every pin shape with its layer, edge
and centre into ``doc/pinmap.csv`` from the committed abstract, and prints
this summary.

.. list-table:: Pin groups (``make pinmap``, run 121)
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
0.192 um, lays a top M9 strap on each supply pin, and routes. In run 123,
on the abstract of the current layout, both routes reached all 1,911
signal pins and ended with no violation in the router's report, no open
net and no top metal on or too near the block's routed metal of another
net, and every one of the 90 supply pin shapes lay under a top strap. The
writer's own abstract of the same layout, routed with the ports unshifted,
left 20 M5 spacing violations (``make trial-top-bad``, run 123).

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

.. list-table:: Insertion delay in ps (``make layout-clock-arrival``, run 121)
   :header-rows: 1

   * - clock pins
     - corner
     - early, lowest to highest
     - early mean
     - late, lowest to highest
     - late mean
   * - 22,892 ``clk`` registers
     - SS
     - 289.8 to 348.7
     - 307.4
     - 348.5 to 413.4
     - 369.6
   * -
     - TT
     - 213.7 to 255.3
     - 227.5
     - 256.5 to 301.4
     - 272.1
   * -
     - FF
     - 169.6 to 201.7
     - 181.8
     - 203.1 to 237.3
     - 216.4
   * - 18 SRAMs on ``clk``
     - SS
     - 173.1 to 215.3
     - 199.8
     - 201.0 to 250.9
     - 233.7
   * -
     - TT
     - 128.9 to 163.5
     - 151.1
     - 149.5 to 190.6
     - 176.7
   * -
     - FF
     - 103.2 to 133.1
     - 122.5
     - 119.6 to 155.0
     - 143.1
   * - 102 ``hclk`` registers
     - SS
     - 88.7 to 90.2
     - 89.5
     - 107.9 to 109.9
     - 109.0
   * -
     - TT
     - 62.6 to 63.7
     - 63.1
     - 75.2 to 76.7
     - 75.9
   * -
     - FF
     - 47.5 to 48.6
     - 48.2
     - 56.4 to 58.0
     - 57.3

The SRAM clock pins run ahead of the registers on purpose, so that the
SRAM inputs keep their hold. The smallest lead over the registers' early
mean is 92.0 ps at SS, 64.0 ps at TT and 48.7 ps at FF, where at least
40 ps is required (Specification, section SRAM clock lead and hold).

The port budgets count from the mean arrival of each clock at the block's
registers. The chip's tree must clock its own registers that face the
block at the block's clock pin arrival plus this mean, at every corner.
The mean must be taken from the table above and not from the timing
models, whose clock tree path arcs span the earliest to the latest sink
(168.7 to 376.5 ps for a rising ``clk`` at SS and zero slew in
``mdd_func_slow.lib``, run 121).

The window that the tree must meet around that target is set by the hold
slack of the ports at FF. A chip register clocked early takes from the
hold of the block's inputs, and one clocked late takes from the hold of
the block's outputs. The table gives the window with the chip's own paths
at the budgets, once from the layout tool's port slack under Port timing
below and once from the flat timing of the model check, which leaves out
the clock credit described under Timing models below. The scan ports are
left out, because their data is not read in functional mode.

.. list-table:: Clock window at FF in ps, runs 121 and 123
   :header-rows: 1

   * - clock
     - early, ``make layout-port-timing``
     - late, ``make layout-port-timing``
     - early, ``make views-compare``
     - late, ``make views-compare``
   * - ``clk``
     - 19.2 (``cap_in``)
     - 29.4 (``rec_data``, ``rec_valid``)
     - 19.6 (``cap_in``)
     - 20.3 (``rec_data``, ``rec_valid``)
   * - ``hclk``
     - 20.6 (``ahb_*`` inputs)
     - 56.6 (``ahb_*`` outputs)
     - 20.2 (``ahb_*`` inputs)
     - 53.1 (``ahb_*`` outputs)

A top timed with the models gets no clock credit, so the model check is
expected to give the narrower window. On this layout it does so in every
column but the early one of ``clk``, where the layout tool reads the hold
of ``cap_in`` 0.4 ps lower. The two choose the reference register of the
port delays apart: the layout tool on the one corner that it times, the
model check on all three at once (the resolved constraints). The chip's
tree must therefore meet the narrower figure of each column, 19.2 ps early
and 20.3 ps late on ``clk``, and 20.2 ps early and 53.1 ps late on
``hclk``. The models themselves read the AHB inputs (20.0 ps) and the
record outputs (20.2 ps) a little lower still, and ``cap_in`` a little
higher (19.7 ps). Setup leaves more room at SS on either side (at least
169.3 ps on ``clk``, at ``rec_ready``).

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
slack. The layout tool reads the worst port hold at FF as +19.2 ps on
``cap_in[273]``, where sign-off reads +19.7 ps (run 118), and +21.2 ps on
``scan_in[4]`` for the scan ports.

.. list-table:: Worst slack of each port group in ps, functional mode (``make layout-port-timing``, run 121)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at TT
     - hold at FF
     - worst hold at FF
   * - ``feed_a_*``
     - +288.0
     - +37.1
     - +21.3
     - ``feed_a_tdata[62]``
   * - ``feed_b_*``
     - +234.6
     - +42.6
     - +24.8
     - ``feed_b_tdata[42]``
   * - ``rec_ready``
     - +170.4
     - +47.2
     - +36.4
     - ``rec_ready``
   * - ``cap_in``
     - +334.1
     - +35.5
     - +19.2
     - ``cap_in[273]``
   * - ``ahb_*`` inputs
     - +738.8
     - +29.6
     - +20.6
     - ``ahb_hwdata[21]``
   * - ``scan_in``
     - +241.5
     - +37.0
     - +21.2
     - ``scan_in[4]``
   * - ``rst_n``, ``hresetn``
     - +1,146.9 against 1,241
     - none
     - none
     -
   * - ``rec_data``, ``rec_valid``
     - +235.9
     - +43.3
     - +29.4
     - ``rec_data[1]``
   * - ``cap_out``
     - +251.0
     - +47.6
     - +42.8
     - ``cap_out[244]``
   * - ``ahb_*`` outputs
     - +955.3
     - +83.1
     - +56.6
     - ``ahb_hresp``
   * - ``scan_out``
     - +238.5
     - +47.8
     - +27.4
     - ``scan_out[1]``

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
on the inputs, where ``cap_in[273]``, ``ahb_hwdata[21]``,
``scan_in[4]`` and ``feed_a_tdata[62]`` are the worst ports in the table
above. This margin belongs to the block. The chip must
still keep at least a zero minimum delay at every input, measured from the
block's mean register arrival.

Timing models
~~~~~~~~~~~~~

``make views-compare`` times every port group through the six models in
a top and compares it with the block's flat timing. With the block's
derates applied to the model, every group agreed within 1.0 ps in run 123,
against a tolerance of 10 ps.

The model is at most 1.0 ps pessimistic for setup (the feeds at SS) and
at most 0.2 ps optimistic (the AHB inputs at FF). For hold it is at most
0.2 ps optimistic (the AHB outputs) and at most 0.3 ps pessimistic (the
AHB and scan inputs at TT and FF). The model sees a port's wire as a
lumped load on the chip's driver, so its error grows with the wire from
the pin to the first cell. The north band's port buffers are placed beside
their pins, so the ``cap_in`` model agrees within 0.1 ps.

The block's own timing, and the port slack table above, give a port path
credit for the clock path that its register shares with the reference
register of the port delay. A top with the models cannot give that credit.
The flat timing of the model check leaves it out, and reads up to 21.1 ps
less hold at FF on the ``clk`` outputs (``cap_out``) and up to 18.5 ps
less setup at SS on the outputs than the table above. On the ``clk``
inputs it reads 0.4 ps more hold at FF and 1.1 ps less setup at SS. The
clock window under Clocks is taken from both. Without the credit,
``rec_data`` and ``rec_valid`` keep +20.3 ps of hold at FF, the least of
the outputs. The resolved ``mdd_func.sdc`` and ``mdd_shift.sdc`` agree
with the project's constraints within 2.0 ps on every group when the
credit is left out, against a tolerance of 3.5 ps (``make
views-sdc-compare``, run 123).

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

Interrupt
---------

``ahb_irq`` is a level on ``hclk`` and is timed with the other ``ahb_*``
outputs. It is high while any of the three ``IRQ_STATUS`` bits is set
together with its enable in ``IRQ_ENABLE``: recovery queue not empty,
counter overflow and recovery request dropped (Interface, section
Registers). The three terms are combined in a ``clk`` register
(``u_ctrl_regs.irq_level_q``), which passes a two-flop synchronizer and an
output register in ``hclk``, so the pin follows a change of a status bit
or its enable at the third or fourth ``hclk`` edge. The chip's interrupt
controller must take it as a level. A fabric reset clears ``ahb_irq`` but
no status or enable bit, so the pin rises again from the third ``hclk``
edge after the bridge leaves reset if an enabled bit is still set.

Scan
----

The scan ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``,
in the centre of the south edge. Shift mode runs at 100 MHz with the shift
clock on both clock ports. ``scan_en`` high opens every clock gate and
holds every SRAM chip enable low, so the tables keep their contents
through a shift. The tester drives ``scan_in`` and strobes ``scan_out`` at
a quarter of the 10 ns shift period, which leaves 2.5 ns outside the block.

.. list-table:: Chains (``make check-scan``, run 121)
   :header-rows: 1

   * - chains
     - flops each
     - clock
     - load at 100 MHz
   * - 0
     - 1,438 (102 on ``hclk``, then the lockup latch, then 1,336 on ``clk``)
     - ``hclk``, then ``clk``
     - 14.38 us
   * - 1 to 15
     - 1,430 to 1,449
     - ``clk``
     - 14.30 to 14.49 us

A full load of all chains in parallel takes 1,449 shift cycles, the length
of chain 5. ``SDFHx1`` has only a QN output, so the data inverts
from flop to flop along a chain. Chain 0 passes from ``hclk`` flops to
``clk`` flops through the lockup latch ``scan_lockup_0``
(``DLLx3_ASAP7_75t_L`` on ``hclk``), which holds its bit for half a shift
cycle. No chain ends on the first stage of a synchronizer.

The chains are ordered by clock leaf once the clock tree is built. A leaf
is the net that drives a flop's clock pin, either below the tree's last
buffer or at the output of a clock gate, and the 22,994 scan flops sit on
2,240 leaves, 1,053 of them clock gate outputs. The leaves are taken along
a serpentine of horizontal bands by their centroid, and the flops of each
leaf from the one nearest the previous flop to the one nearest the next
leaf. The whole order is then cut into 16 chains at leaf boundaries, which
is why the lengths differ by up to 19 flops. In run 117, 20,754 of the
22,978 neighbour pairs share a leaf, where the order by location alone
gave 4,411, so the shift path from one flop's QN to the next flop's SI
rarely sees the skew between two leaves. The order of every chain and its
inversions are in the netlist. The RTL ties ``scan_out`` to zero, because
the chains are stitched in the layout, so a chip simulation on the RTL sees
no scan data. ``make check-scan`` shifted all 16 chains of ``mdd.v`` (run
121) and of the layout's final and ECO netlists (run 123), in 2,914 shift
cycles each. The spare registers are on no chain.

Supply
------

The block's grid has the cell rails on M1 and M2, straps on M9 across the
whole core and straps on M8 only across the SRAM row, with stacked vias
between them and no supply straps on M3 to M7. Its supply pins are the M9
straps, 45 of each net, 0.6 um wide, running north to south over the core
(within y 2.12 to 175.54 um). The nets alternate every 2.7 um, so each net's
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

The power and IR drop below were measured by the sign-off record run 124
on the layout of run 117.

.. list-table:: Power and IR drop (sign-off power and ir, run 124)
   :header-rows: 1

   * - figure
     - value
   * - power at TT, functional mode, with the activity of the bench's workload run on the final netlist
     - 97.0 mW, about 139 mA at 0.7 V
   * - of which the 18 SRAMs (Liberty's internal power and 0.9 mW added to each)
     - 57.6 mW
   * - of which the clock network
     - 9.93 mW
   * - of which leakage
     - 2.4 mW
   * - static IR drop from the feed points, worse rail
     - 1.19% on ``VSS`` (8.3 mV), 1.11% on ``VDD`` (7.8 mV)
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
row. Every standard cell of run 117 lies within 16.2 um (x plus y) of a
spare of each function (``make layout-spares``, run 123).

.. list-table:: Spare groups (``7_eco.def`` of run 117)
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

The spare cells are placed FIXED and dont_touch before global placement.
In run 123 ``make layout-spares`` found all 3,144 of them (the groups and
the revision's eight high ties) unchanged at each of the nine stages of run
117.
Every input of a group, the registers' ``CLK``, ``D``, ``SE`` and ``SI``
included, is tied to the group's own ``TIELOx1`` (net ``spare_<n>_tie0``),
and every output is open. The spare registers are therefore unclocked and
on no scan chain, and the timing models have no arc through a spare.

``ID[7:0]`` is the metal revision, and it reads 0x02 in this release
(Interface, section Registers). Each bit is driven by a ``TIELOx1``
(``u_ctrl_regs.g_metal_revision[i].u_tie``) with a ``TIEHIx1``
(``revision_tiehi_<i>``) abutting it on its right. The read logic inverts
the bits that are set in the base layers' revision, 0x02
(``BASE_REVISION`` in ``rtl/ctrl_regs.sv``), so all eight bits come from
low ties and ``ID[1]`` reads 1 from its own. The eight pairs stand in one row at
the centre of the north band, x 120.80 to 125.66 um at y 159.84 um
(``7_eco.def`` of run 117). A metal change flips a bit by moving its net
from the low tie's ``L`` pin to the high tie's ``H`` pin, so every metal
change of the block also sets its revision in the metal.

A metal-only change of the block leaves the LEF abstract as it is. The
outline, the pins and the obstructions stay, because M1 to M7 are
obstructed over the whole block. This holds as long as the change keeps its
new metal on M1 to M7 and out of the cuts around the signal pins (Pins).
The change gives a new ``mdd.gds``, routed DEF and netlists (``mdd.v``,
``mdd_physical.v``, ``mdd_lvs.v``) on the same base layers, which the chip
must take in full. The parasitics and the six timing models are written
again from the changed layout, because the spares and their wires enter
timed paths, and the chip must be timed again with them.

Revisions
---------

``ID`` gives the revision of the block that a chip holds. A revision on
the base layers of an earlier one is made in the metal and via layers
alone, so a chip that holds those base layers takes it in its metal masks.
What each revision changes at the registers is given in Interface, section
Revisions.

.. list-table::
   :header-rows: 1

   * - ``ID``
     - revision
     - release
     - base layers
   * - 0x4D44_0100
     - 0x00
     - 1.3 and 1.3.1
     - release 1.3's
   * - 0x4D44_0101
     - 0x01
     - 1.4
     - release 1.3's, with a change in M1 to M7 and V1 to V6
   * - 0x4D44_0102
     - 0x02
     - 1.5
     - new

These notes and the views in ``views/`` are release 1.5's. Release 1.4's
views (``views/rev01/``) and the integration notes that describe them are
those of commit ceb13d6.

Open points
-----------

- The trial top routes one short wire to each pin and nothing else. Its
  metal check covers shorts and spacing to the block's routed metal, not
  end-of-line, corner or via rules. The kit's DRC deck runs on the block
  merged with a trial top over a band at the block's edge only
  (``make trial-top-drc``), and it has not been run on the layout of run
  117. A pin's own metal inside its cut is not obstructed.
- ``make layout-port-timing`` picks the reference registers of the port
  delays from the one corner that it times, as sign-off does, and the
  model check from all three corners at once, as the resolved constraints
  do. The two analyses can therefore count from different registers. On
  the layout of run 117 this puts the layout tool's hold at FF on every
  ``clk`` input 0.4 ps below the model check's (runs 121 and 123),
  although only the layout tool gives the clock credit.
- The clock window above rests on the layout tool's timing and the flat
  timing of the model check. Sign-off's reports list only the worst paths
  of each clock group. Of the ports they list ``ahb_hwdata[21]`` at FF,
  +20.5 ps against the layout tool's +20.6 ps, and ``rec_ready`` at SS,
  +169.5 ps against +170.4 ps (run 118). Sign-off's timing of every
  endpoint in the same run puts the hold at FF of each input group from
  0.1 ps below to 0.6 ps above the layout tool's, and 3.3 ps above on
  ``rec_ready``, and the setup at SS of the ``clk`` inputs up to 0.9 ps
  below.
- On the outputs the layout tool reads far less slack than sign-off, on
  the same parasitics (runs 121 and 118). At FF it reads the hold of
  ``rec_data[1]`` as +29.4 ps against +60.6 ps, of ``scan_out[1]`` as
  +27.4 ps against +58.5 ps and of ``cap_out[244]`` as +42.8 ps against
  +56.5 ps. At SS it reads the setup of ``rec_data[228]`` as +235.9 ps
  against +280.3 ps. The layout tool times an output's hold check
  against the reference register's late clock arrival, where sign-off's
  timer takes the arrival that it uses for the inputs (run 103), and
  ``at_mean_arrival``, which picks the reference register, picks another
  one in each tool. Sign-off takes ``u_feed_b.u_feed_in.window[265]`` for
  ``clk`` at FF (run 118), and the layout tool's pick on this layout has
  not been read. The cause of the setup difference has not been looked
  into. The output figures of the port table, of the model check and of
  the clock window's late column are therefore pessimistic against
  sign-off.
- The power figure rests on the SRAMs' typical views and on 0.9 mW
  assumed for each SRAM.
