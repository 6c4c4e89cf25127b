Runs 70 to 79, 84 to 87 and 96 to 99: metal-only ECO trial on release 1.3
=========================================================================

Release 1.3 places 196 spare groups over the standard-cell
area and builds ID[7:0] from eight low ties, each with a high tie beside
it. ``make layout-metal-eco`` applies a change to the routed release
without moving, adding or removing a cell, as the specification's section
Metal-only ECO describes. Two changes were tried on a scratch build of
release 1.3's first layout with spares (commit 136931b, run 64), each from the release's routed database, each with its RTL
patch synthesized into its own folder (``make metal-eco-trial``), and each
signed off with ``signoff/mdd_metal_eco.toml`` against the release's routed
DEF. Neither change is part of a release. Runs 70 to 73 came first, on a
copy of release 1.2 with ten spare groups laid over fill by
``tests/eco/scratch_spares.tcl``, while release 1.3 was being built.

Changes tried
-------------

Revision 0x01
  Bit 0 of the metal revision moves from its low tie to the high tie
  beside it, so ID reads 0x4D44_0101 (``tests/eco/revision.eco``, two
  lines, and ``tests/eco/revision.patch``, which makes bit 0's cell a high
  tie in ``ctrl_regs``).

Command-done interrupt
  ``IRQ_STATUS[2]`` is set when a table command completes and is cleared by
  writing 1 to it, ``IRQ_ENABLE[2]`` enables it, both read back, and
  ``irq_level`` takes the term (``tests/eco/irq_done.patch``). The gates
  were derived by hand from the routed netlist of the release, beside the
  netlist synthesized from the patched RTL: the enable bit copies the
  structure of ``IRQ_ENABLE[1]``, the status bit that of the overflow bit
  with its write-one clear, and the new terms are joined ahead of the
  reset gate of ``irq_level_q`` and ahead of ``register_read_q[2]``. The
  description (``tests/eco/irq_done.eco``) has 2 registers and 13 gates:
  4 ``inv``, 3 ``aoi22``, 2 each of ``nand2``, ``nor2`` and ``oai22``.

Findings on release 1.2
-----------------------

Run 70 showed that the sign-off's ``[frozen] layers`` lists the layers that
must stay as they were: with M1 to M5 listed, every new via and wire of the
ECO was reported as a change. The trial configuration therefore lists the
layers that the ECO may not touch.

In run 71 the stage at first allowed M1 to M5 only, and stopped, because the
write data bit that the new registers read runs from the bridge to
``ctrl_regs`` on M6 and M7, and the router lays a tapped net anew whole.
With the old wire kept and the router's top layer at M5, it reported wire
above its top layer, routed those nets anew anyway and left them open. The ECO layers are now M1 to M7 and V1 to V6, and
M8, M9 and V7 to V9 stay. With every other net held, the router then left
6 end-of-line violations on M2 where two adjacent inputs of an
``AOI22xp5`` and an ``OAI22xp5`` spare are reached past held wires, and a
second and third router call did not clear them. The stage now routes again
the held nets that have M1 or M2 wiring within 0.2 um of each violation:
7 nets in run 71, after which the router left none::

    metal eco: 33 nets to route again
    metal eco: router call 1, 6 violations left
    metal eco: 7 held nets near the violations are routed again
    metal eco: router call 2, 0 violations left

Run 72 passed frozen and equiv on that layout (3 min 27 s), so the hand
derivation held on release 1.2's nets. Run 73 passed routing and slack but
failed electrical::

    FAIL  electrical   11 of 13 items passed, 610 s
            fail slew/func/SS: 4 pins over; worst spare_000_aoi220/A2 0.4287 ns (at most 0.32), spare_008_oai220/Y 0.428 ns (at most 0.32)

The ten scratch groups stand 40 to 60 um apart, so two gates of one cone
took spares far apart and an ``xp5`` output drove the wire between them.
The stage now counts slew and capacitance violations in both modes and
fails on any; on run 71's layout it reads 5 pins over the slew limit.

Results on release 1.3
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - revision 0x01 (runs 74, 75)
     - command-done interrupt (runs 76, 77)
   * - spares taken
     -
     - none (the bit's own high tie)
     - 2 ``dff``, 4 ``inv``, 3 ``aoi22``, 2 ``nand2``, 2 ``nor2``, 2 ``oai22``
   * - spares left
     - 392 of each but ``buf`` and ``xor2`` (196)
     - all
     - ``dff`` 390, ``inv`` 388, ``aoi22`` 389, ``nand2``, ``nor2`` and ``oai22`` 390
   * - nets routed again
     -
     - 1
     - 30 (no held net freed)
   * - router violations
     - 0
     - 0
     - 0
   * - layout tool, setup SS / hold FF, ps
     - 155.5 / 17.8
     - 155.5 / 17.8
     - 155.5 / 17.8
   * - layout tool, through the routed nets, setup SS / hold FF, ps
     -
     - no timed path
     - 284.4 / 35.0
   * - sign-off setup SS / hold FF, ps
     -
     - 167.7 / 15.3
     - 167.7 / 15.4
   * - sign-off wire, um, and vias
     -
     - 1,133,563 and 1,268,673
     - 1,133,732 and 1,269,021
   * - time with synthesis
     -
     - 1 min 39 s
     - 1 min 30 s
   * - routed DEF, SHA-256
     - ``c5832a7b...``
     - ``b2790f4e...``
     - ``1f93aacb...``

The interrupt's spares came from groups 152 and 153, at most 14.3 um from
the centroid of their pins, and both registers hang on
``clknet_leaf_554_clk``, the leaf of ``IRQ_ENABLE[1]``. The release's
figures are the layout tool's for the start database, which the revision
change leaves as they were.

Run 75, the sign-off of the revision change (12 min 37 s at -j 4)::

    PASS  frozen       8 of 8 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  electrical   13 of 13 items passed, 575 s
    PASS  slack        36 of 36 items passed, 576 s
    PASS  routing      6 of 6 items passed, 751 s
    SIGNOFF PARTIAL mdd-eco-revision (not signed off): 5 passed

Its frozen figures are 1 net routed again, no cell moved or resized, and
one cell added and one removed, which the base layers item (0 changes)
shows to be the netlist's view of the tie that now drives bit 0, not a
change of the cells.

Run 77, the sign-off of the interrupt change (12 min 33 s at -j 4)::

    PASS  frozen       8 of 8 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  electrical   13 of 13 items passed, 538 s
    PASS  slack        36 of 36 items passed, 541 s
    PASS  routing      6 of 6 items passed, 748 s
    SIGNOFF PARTIAL mdd-eco-irq_done (not signed off): 5 passed

Equivalence proved the next state of all 22,994 registers, the two new
ones on spare flops among them, against the netlist synthesized from the
patched RTL. The frozen figures are 30 nets routed again, no cell moved or
resized, and two cells added, the spare registers that the netlist now
reaches. Synthesis of the patched RTL gave 91,843 cells against the
release's 92,346, and that of the revision change 92,842, so a change of a
tie or of one register bit moves the synthesized structure by hundreds of
cells, while the ECO keeps every gate of the release and adds 13.

Both stages were run again with the final scripts, and each gave its
signed-off DEF byte for byte.

Run 78, ``make metal-eco-bad``: the description with an unknown action
and the revision change with the ECO layers cut to M1, V1 and M2 fail as
they should (``net u_ctrl_regs._0859_ has old wiring on M3``).

Run 79 ran the decks on the interrupt change's GDS (15 min 25 s)::

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  drc          3 of 3 items passed, 923 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others

Left unchecked
--------------

The sign-off ran frozen, equiv, routing, slack and electrical on both
changes, and the decks on the interrupt change only. The DRC deck ran on 90
of 450 windows drawn at random, and whether one of them held the spares of
groups 152 and 153 was not checked. The bench and gate simulation of the
changed netlist, crossings and structure were not run. The stage's own
antenna count (``check_antennas``) was 0 on both changes. The GDS is
streamed with a time stamp, so only the DEF was compared between runs. Of
the stage's own checks, the description reader and the layer rule fail in
``make metal-eco-bad``, and the router's violations stopped run 71 before
the fix. The one-driver, antenna, slack and slew checks have not been seen
to fail inside the stage; the slew count read 5 pins on run 71's layout in
a session of its own. The stage makes no timing repair of its own, with
wires or otherwise: none was needed here. A register's clock leaf net is
routed again whole, which moves the wire of the registers already on it
(on the interrupt change the layout tool's worst hold stayed at 17.8 ps).

On the release layout
---------------------

Runs 74 to 79 ran on the first layout with spares (run 64). The release's
layout is that of run 68, whose repair buffers differ, and runs 84 to 87
tried both changes on it again from committed files, in the release's own
build folder.

The revision change needed no edit (run 84, 1 min 34 s): one net routed
again, no router violation, timing as the release's. The interrupt
description named two nets of run 64's repair trees. ``net12360`` (the
reset term, an even number of inverters after ``_1632_``) is
``net57630`` on run 68, found as the net of the same gate pin
(``u_ctrl_regs._2441_/C``). ``_3923_`` (write data bit 2) drives only an
SRAM input on run 68, and its ``ctrl_regs`` loads hang on ``net51705``, a
copy of the same polarity. With the first net renamed and ``_3923_`` kept,
the stage took a NAND2 29 um from its pins, drawn south by the SRAM's pin,
and failed on 7 pins over the slew limit (worst 629 ps at
``spare_132_nand2_1/A``, limit 320 ps), so its slew check has been seen to
fail. With both renamed (run 86, 1 min 25 s) it took the same kinds of spares as
before, all from groups 151 to 153, at most 15.8 um from their pins, and
routed 31 nets again with no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (runs 68, 69)
     - revision 0x01 (runs 84, 85)
     - command-done interrupt (runs 86, 87)
   * - spares taken
     -
     - none (the bit's own high tie)
     - 2 ``dff``, 4 ``inv``, 3 ``aoi22``, 2 ``nand2``, 2 ``nor2``, 2 ``oai22``
   * - nets routed again, router violations
     -
     - 1, 0
     - 31, 0
   * - layout tool, through the routed nets, setup SS / hold FF, ps
     -
     - no timed path
     - 262.7 / 41.8
   * - sign-off setup SS / hold FF, ps
     - 149.5 / 16.7
     - 149.5 / 16.7
     - 149.5 / 16.7
   * - sign-off frozen: cells added, removed, moved, resized
     -
     - 1, 1, 0, 0
     - 2, 0, 0, 0
   * - routed DEF, SHA-256
     - ``2250de73...``
     - ``ab42b5ce...``
     - ``abb2312d...``

Run 85 (17 min 20 s at -j 3) and run 87 (15 min 3 s) passed frozen, equiv,
routing, slack and electrical, each against the release's routed DEF and
the netlist synthesized from its patched RTL::

    PASS  frozen       8 of 8 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 581 s
    PASS  electrical   13 of 13 items passed, 594 s
    PASS  slack        36 of 36 items passed, 595 s
    PASS  routing      6 of 6 items passed, 898 s
    SIGNOFF PARTIAL mdd-eco-irq_done (not signed off): 5 passed

The decks did not run on either change on the release layout. A
description names the nets of one release's routed database, so it has to
be read again against each rebuilt release, as this one was.

On the final layout
-------------------

The release's final layout (run 92) keeps placement's own buffers again,
so its placement repairs are those of run 64, and both descriptions ran as
first written, ``net12360`` and ``_3923_`` included (runs 96 and 98). The
revision change routed one net again; the interrupt took 2 ``dff``, 4
``inv``, 3 ``aoi22``, 2 ``nand2``, 2 ``nor2`` and 2 ``oai22`` spares of
groups 152 and 153, at most 14.3 um from their pins, and routed 30 nets
again, with no router violation, +292.0 ps of setup at SS and +36.2 ps of
hold at FF through them. Runs 97 (17 min 16 s at -j 3) and 99 (16 min
43 s) passed frozen, equiv, routing, slack and electrical against run 92's
routed DEF and the netlists of the patched RTL, with +186.8 ps of setup
at SS in both and +17.3 and +17.9 ps of hold at FF. The frozen figures are one cell added and
one removed for the revision (the netlist's view of the tie that drives bit
0) and two added for the interrupt (the spare registers that the netlist
now reaches), with no cell moved or resized in either. The decks did not
run on these two layouts.
