Run 28: a trial top routed to the LEF abstract
==============================================

The hand-off abstract came from the layout tool's writer, whose
obstructions cover the block's own pins. Some of them cover only part of a
pin, such as an M5 obstruction 0.085 um tall along the bottom of the south
pins. A chip router that met such a pin could not reach it without a
spacing error.

Cause and fix
-------------

``make views`` now passes the writer's abstract through
``flow/abstract_access.py``. M1 to M7 are obstructed over the whole block,
less a cut around each signal pin on its own layer (the pin grown by
0.072 um) and a cut for a via on the layer above. The block's metal of
other nets inside a cut, read with its real via shapes from ``7_eco.def``,
is obstructed again. The rewrite stops when the DEF's die area or signal
pins differ from the abstract's.

The first version kept every cut on the layer above. Its trial top, routed
from a scratch copy of that abstract, left 82 violations at the dense
capture buses on the west and east edges (end-of-line keep-outs, corner
spacing and shorts on M4 to M7), because the slivers of block metal left in
those cuts drew the router into corners it could not clear. Without any cut
on the layer above the same route was clean. The committed rewrite keeps a
via cut only where no other net's metal lies in it, which is true of 207 of
the 1,911 pins (195 M5 pins from M6 and 12 M6 pins from M7).

The trial top (``make trial-top``) places the abstract 11.52 um inside a
die of 270.144 by 200.7 um. Each signal pin gets a port on the die edge on
its own layer and track, and in a second route the ports are moved 0.192 um
along the edge so that every route jogs. A top M9 strap is laid on each of
the 90 supply pin shapes. Global and detailed routing run on M2 to M7 with
four threads. ``flow/trial_top_check.py`` then joins each net's wires, vias
and pin shapes and counts the entries of the router's final report. It
also reads the block's routed metal within 2 um of its edge from
``7_eco.def``, pins included, and fails where a top shape overlaps or
comes nearer than the layer's least spacing to block metal of another net.

Results
-------

.. list-table::
   :header-rows: 1

   * - abstract
     - ports moved
     - router violations
     - open nets
     - conflicts with block metal
     - route time
   * - writer's own (``work/mdd_written.lef``)
     - 0
     - 15 (M5 spacing)
     - 0
     - 0
     - 15 s
   * - writer's own
     - 0.192 um
     - 16 (M5 spacing)
     - 0
     - 0
     - 15 s
   * - first rewrite, every via cut kept (scratch)
     - 0
     - 82
     - 0
     - 8 (M5 and M7)
     - 14 s
   * - rewrite (``views/mdd.lef``)
     - 0
     - 0
     - 0
     - 0
     - 2 s
   * - rewrite
     - 0.192 um
     - 0
     - 0
     - 0
     - 2 s

The writer's violations lie on ten ``rec_data`` pins of the north edge and
on ``ahb_hrdata``, ``feed_a_tdata`` and ``feed_b_tdata`` pins of the south
edge, all on M5. The check's summary of the committed abstract::

  trial top: 1911 signal pins of the block, 1911 on top nets, 0 nets unrouted, 0 open
  trial top: 90 of 90 supply pin shapes of the block under a top strap
  trial top: 0 violations in the router's report .../shift_0/drc.rpt
  trial top: 0 top shapes short to or too near the block's metal of another net
  trial top PASS

The first rewrite's conflicts lie at the west capture bus, for example
``cap_in[374]`` against the block's ``cap_in[372]`` on M5. The reading of
the block's DEF takes about 42 s a check, so ``make trial-top`` took 96 s
for both routes.

The rewrite took 46 s in a run of its own, most of it reading the DEF, and
the whole of ``make views`` 190 s. Run twice on the same inputs, it wrote
the same file byte for byte. The same steps on the layout before the ECO
stage (``6_final``) also routed with 0 violations and 0 opens at both port
positions.

``make trial-top-bad`` showed the four bad inputs failing. The rewrite
stopped on the trial top's own DEF (``does not match the abstract: die
area``). The check found the one open net that ``break_trial_top.py cut``
made (``cap_in[106]``) and two conflicts where ``break_trial_top.py stray``
laid the wiring of ``ahb_haddr[10]`` into ``ahb_haddr[0]``. The trial top
on the writer's abstract failed with 15 violations.

Commands
--------

::

  make views LAYOUT_THREADS=4
  make trial-top
  make trial-top TRIAL_TOP_DIR=$PWD/build/trial_top/written TRIAL_TOP_LEF=$PWD/build/views/work/mdd_written.lef
  make trial-top-bad

The layout was a copy of that of run 19, whose ``7_eco.def`` has SHA-256
``d4a91e9e...``. The logs are ``build/views/logs/abstract_access.log``,
``build/trial_top/shift_*/route.log`` and ``check.txt``, and
``build/trial_top/bad/``.

Not checked
-----------

- The block's GDS was not merged with the trial top's routes, and no DRC
  deck ran on a merged layout. The check against the block's DEF metal
  covers shorts and the least spacing only, not end-of-line, corner or via
  rules, and it reads no cell or SRAM shapes.
- The router does not judge the top's supply straps. The check only finds
  that each strap touches its supply pin. The writer's M9 obstructions,
  which lay on those straps, gave no violation either.
- Metal of a pin's own net inside its cut is left open in the abstract. A
  chip router cannot see it, so a chip wire of another net that enters the
  cut beside the pin could meet it. The check against the block's metal
  would find that on a trial top, but the trial top's routes end on their
  own pins and did not test it.
- Cells and SRAMs are not read. They sit at least 2.16 um inside the die,
  and the deepest cut reaches 0.288 um.
- End-of-line, corner and keep-out rules are taken to be covered by the
  0.072 um growth. That was shown by the router on this trial top only.
- The trial top is a best case, with one short route a pin, no other top
  logic and no signal above M7.
