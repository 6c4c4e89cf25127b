Run 43: hold cells and repair buffers of release 1.1
====================================================

Release 1.1 (run 40) carries 17,108 hold cells and 8,961 other repair
buffers among its 120,779 placed instances. Run 43 read where they stand
and why, on the routed database of a fresh build of the release layout
(``7_eco.def`` SHA-256 ``15853a5e...``, equal to runs 31 and 40), with
``make layout-census``. The target lists the instances of each stage
database, so that every cell is dated by the stage that first holds it,
and times the final layout in each mode at each corner alone on its
extracted wires. The class of a hold cell is that of the endpoint of the
worst hold path through it. The skew, delays and requirement of a class
come from the timer's own path reports at the fast corner.

Hold cells by stage and class
-----------------------------

.. list-table::
   :header-rows: 1

   * - endpoint class
     - after the clock tree (func)
     - shift pass before routing (shift)
     - after global routing (func)
     - ECO (func)
     - ECO (shift)
     - all
   * - scan shift into SI
     - 7,449
     - 38
     - 2,833
     - 2,210
     - 2,023
     - 14,553
   * - input ports
     - 493
     - 0
     - 362
     - 58
     - 35
     - 948
   * - recovery-queue shift
     - 192
     - 34
     - 168
     - 100
     - 119
     - 613
   * - record-queue shift
     - 7
     - 1
     - 21
     - 2
     - 21
     - 52
   * - entry-queue shift
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
   * - SRAM pins, output ports
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other register to register
     - 167
     - 11
     - 416
     - 136
     - 211
     - 941
   * - all
     - 8,308
     - 84
     - 3,800
     - 2,506
     - 2,410
     - 17,108

The functional constraints hold ``scan_en`` low, but the SI pin's hold
check has no condition in the library, so every repair session times the
shift paths, and 85% of the hold cells sit in front of an SI pin. The cells
are ``HB1xp67`` (14,870), ``HB2xp67`` (1,621), ``HB3xp67`` (518) and
``HB4xp67`` (99), all RVT.

What leaves a path short
------------------------

For the endpoints whose worst path holds hold cells, at the fast corner in
the mode where each is worst (median, with the 10th and 90th percentiles):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - skew, ps
     - launch to pin, ps
     - uncertainty and library hold, ps
     - slack without the cells, ps
     - delay a cell, ps
   * - scan shift into SI
     - 10,281
     - 13.7 (7.4 to 29.1)
     - 38.4 (35.6 to 43.4)
     - 17.0 (13.8 to 17.5)
     - 9.1 (-4.2 to 14.5)
     - 16.2 (14.0 to 20.0)
   * - input ports
     - 423
     - 29.3 (8.1 to 40.1)
     - 22.4 (15.2 to 50.2)
     - 8.9 (2.3 to 11.7)
     - -13.2 (-29.3 to 13.7)
     - 22.4 (13.7 to 32.1)
   * - recovery-queue shift
     - 404
     - 23.7 (13.9 to 33.0)
     - 46.3 (41.9 to 50.7)
     - 9.5 (8.6 to 15.6)
     - 12.7 (-2.1 to 19.5)
     - 13.8 (12.8 to 16.7)
   * - record-queue shift
     - 75
     - 30.7 (25.2 to 34.0)
     - 61.5 (56.2 to 67.0)
     - 13.3 (9.9 to 15.4)
     - 19.1 (15.0 to 24.5)
     - 21.0 (16.2 to 22.4)
   * - other register to register
     - 693
     - 26.9 (14.1 to 36.6)
     - 53.4 (44.9 to 67.6)
     - 14.9 (9.0 to 15.4)
     - 15.6 (4.9 to 22.2)
     - 15.7 (13.0 to 21.6)

The skew is the capture clock's late arrival less the launch clock's early
arrival and the reconvergence credit, as the timer counts it. For an input
port the launch is the port's external delay. The constraints derate
late delays by 5% up and early ones by 5% down, so two flops on different
clock nets see about 10 ps of skew even where their nominal arrivals are
equal, because the derate reaches every cell below the branch point (the
leaf buffer, the clock gate and their wires).

Scan order decides the SI class. The chains were stitched by location
before the clock tree, and 18,852 of the 22,992 SI pins follow a flop on
another clock net (14,478 of them with a clock gate on one side). Only 4,124
neighbour pairs share a clock net, and those keep about 21 ps at the fast
corner with no cell at all. A pair on two nets has 13.7 ps of skew against
38.4 ps from clock to SI, and misses the 15 ps margin by about 6 ps, so it
takes one ``HB1xp67``. The 22,992 scan flops sit on 2,371 clock nets, about
ten flops a net.

An input port shares no clock path with its capture flop, so the late
derate reaches the whole insertion delay of the capture clock, on top of the
flop's skew against the mean arrival to which the port budgets count. With a
zero external delay these cells are the chip's margin at the inputs, and
they stay.

Cells that the routed block does not need
-----------------------------------------

Of the 8,308 hold cells inserted after the clock tree, 3,420 lie on paths
that keep the 15 ps margin without them in every mode and corner of the
routed layout (the worst hold slack through the cell less its own delay).
That repair worked on estimated wires and padded paths that routing slows
anyway. The repair also pads paths that meet its margin narrowly: the
shift pass of the ECO found no path under zero and still added 2,410
cells.

Runs of hold cells in series
----------------------------

A path that needs more delay than one cell gives gets a second and a third
cell in series: 3,600 runs of two, 645 of three and 45 of four, which hold
9,315 cells. At the fast corner the kit's hold buffers give 14.6, 21.8, 28.5
and 35.6 ps (``HB1xp67`` to ``HB4xp67``, means over the cells in place) on 4,
5, 6 and 7 sites, so one ``HB4xp67`` gives more delay than two ``HB1xp67``
on less area.

Other repair buffers
--------------------

.. list-table::
   :header-rows: 1

   * - made by
     - cells
     - by cell
     - nets, by the module that drives them
   * - timing-driven global placement's own repair (slew, capacitance,
       fanout and long wires, at overflows of 0.3 and 0.18)
     - 6,343
     - INV 2,791, BUF 2,540, HB1 1,012
     - top 2,438, ``u_sequencer`` 1,524, ``u_feed_a`` 696, ``u_feed_b`` 627
   * - setup repair after the clock tree
     - 1,339
     - BUF 585, INV 562, HB1 192
     - top 891, ``u_sequencer`` 128, ``u_ctrl_regs`` 83, ``u_feed_b`` 68
   * - repair after placement (938 slew and 44 capacitance misses)
     - 1,179
     - BUF 1,163, HB1 16
     - top 821, ``u_cap_pipe`` 183, ``u_sequencer`` 86, ``u_rec_out`` 45
   * - slew repair after global routing and in the ECO
     - 100
     - BUF 100
     - ``u_cap_pipe`` 51, top 29, ports 20

"Top" nets are driven by cells that the repairs made or remapped outside
the modules. The inverters come in pairs from the repair's buffer trees.
The repair's log gives counts by kind for the repair after placement only,
so the first row's split between slew, capacitance, fanout and long wires
is not known. The 3,806 inverters on flop outputs are read in run 44.

What was not read
-----------------

The classes are those of the worst path through each cell at the session
where it is worst, and a cell that serves several endpoints counts once.
The count of cells that the routed block does not need takes each cell
alone, with its own delay out and the rest in place, and leaves out the
change of load that taking it out would bring. The typical corner was
timed but the path reports are from the fast corner alone.
