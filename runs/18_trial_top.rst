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

Run 41: the kit's deck on the block merged with the trial top
-------------------------------------------------------------

The trial top of run 28 was judged by the router and by a spacing check
against the block's DEF metal. ``make trial-top-drc`` now streams each
routed trial top to GDS with KLayout's DEF reader, replaces the abstract's
cell by the block's own GDS (``build/views/mdd.gds``), and runs the kit's
DRC deck (``platforms/asap7/drc/asap7.lydrc`` of the installed flow, called
in place, rules unchanged) on the part of the die where the top meets the
block. The stream reads the technology LEF and the abstract by their full
paths and stops when the via cells that it placed differ in number from the
vias of the DEF's wiring (1,248 at the ports' own positions, 5,062 with
the ports moved 0.192 um).

The band runs from the die edge to 2 um inside the block's outline, 12,000
um2 of the 54,218 um2 die, and carries the layers M1 to M9, V1 to V9 and
the pad layer. It is clipped from the merged top and flattened, so that
every marker lies in the band's own coordinates. The deck runs three times
on it: on the merged layout, on the block placed alone in the same top, and
on the top's routes and straps alone. A marker of the merged layout that
neither of the others has, compared by its exact geometry, comes from top
metal meeting block metal, and fails the target. A missing file, a stream
that stops, a deck that exits non-zero and a report that does not load or
holds other rules than the others also fail it. The deck's own request for
eight threads is held to four processors by ``taskset``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - block alone
     - routes alone, ports on track
     - merged, ports on track
     - routes alone, ports moved
     - merged, ports moved
     - in neither
   * - M4.S.5
     - 114
     - 122
     - 236
     - 426
     - 540
     - 0
   * - M5.S.5
     - 78
     - 12
     - 90
     - 208
     - 286
     - 0
   * - V5.M6.AUX.2
     - 1,356
     - 370
     - 1,726
     - 1,656
     - 3,012
     - 0
   * - 22 other rules
     - 320
     - 0
     - 320
     - 0
     - 320
     - 0
   * - all 258 rules
     - 1,868
     - 504
     - 2,372
     - 2,290
     - 4,158
     - 0

Every marker of the merged layout is one of the block alone or one of the
routes alone, at both port positions, so no top wire that the abstract
allowed breaks a rule of the deck against the block's real layout. The
summary of the route with the ports on their tracks::

  trial top drc: 258 rules, 2372 markers merged, 1868 with the block alone, 504 with the top's routes alone, 0 in neither
  trial top drc PASS

The 320 markers of the 22 other rules (width, area and enclosure rules of
M2 to M7 and V2 to V6) lie on the band's inner edge, where the clip cuts
the block's wires, and are the same in the merged layout. The block's
markers away from that edge are all of three rules: M4.S.5 and M5.S.5 (a
parallel run of less than 44 nm on adjacent tracks) and V5.M6.AUX.2 (a V5
not as wide as its M6). The top's routes break the same three, at their
jogs beside the ports and beside the block's edge and on every M5 to M6
via of the router's via rule. These are the router's own geometry against
rules that its technology LEF does not carry, as in the block, and not a
fault of the abstract. With the block alone as the only reference, as
first written, the target failed on these 504 markers, which is why the
routes alone are now a reference too.

``make trial-top-drc`` took 98 s for both port positions (about 15 s for
each stream and 5 to 13 s for each run of the deck).
``make trial-top-drc-bad`` took 46 s and showed three bad inputs failing.
``break_trial_top.py crowd`` moved the wire of ``ahb_haddr[0]`` 36 nm
sideways, 12 nm from its own pin on M5, which gave four markers in
neither reference::

  trial top drc: new 'M5.S.1' at edge: (117.096,11.544;117.096,11.52)
  trial top drc FAIL: 4 markers where top metal meets block metal, on 'M5.S.1', 'M5.S.5'

The stream given the abstract in place of the technology LEF stopped with
``vias not streamed as placed: VIA23 254, VIA34 254, VIA45 370, VIA56
370``, and a report cut off halfway did not load.

A band 4 um deep, which takes in the outer cell rows from 2.16 um inside,
was tried first. Flat, the deck had not finished after 31 minutes (each V1
enclosure check took about 5 minutes); with the cells kept as cells and
only M1 and up, it had not finished after 7 minutes. Both were stopped.

Commands
~~~~~~~~

::

  make synth layout-gds views trial-top
  make trial-top-drc
  make trial-top-drc-bad

The layout was built anew in this run; its ``7_eco.def`` has SHA-256
``15853a5e...``, as in run 31, and ``views/mdd.lef`` came out unchanged.
The reports are in ``build/trial_top/shift_*/drc`` (``compare.txt`` with a
line for each of the 258 rules) and ``build/trial_top/bad_drc``.

Not checked
~~~~~~~~~~~

- The band stops 2 um inside the block. The cells and SRAMs, every rule
  below M1, and the block's interior are not judged, nor is the top's M9
  strap where it lies over the block's M9 pin away from the edge. In the
  band the merged layout has nothing on the layers left out but the die
  outline and pin shapes, which the deck does not read.
- Only the rules that the deck codes are judged. It leaves some out by its
  own comments (M*.AUX.2 and .4, V*.W.1 along the wire), and its grid
  checks are switched off.
- A block marker on the band's inner edge cannot be told from a clip of a
  wire there. Both references are clipped the same way, so such markers
  pass in the merged layout too.
- Markers are matched by exact geometry. A top wire that lengthened a
  block's own marker would count against the top. That did not happen here.
- The routes' own markers on M4.S.5, M5.S.5 and V5.M6.AUX.2 are reported
  and do not fail the target. A chip router with the same technology LEF
  would make them as well.
- The trial top is still a best case, with one short route a pin and no
  other top logic. Antenna and LVS were not run on the merged layout.
