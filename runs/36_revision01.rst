Runs 108 to 115: revision 0x01
==============================

Revision 0x01 raises an interrupt for a dropped recovery request. A gap
record whose request finds the recovery queue full was counted in
``RQ_DROPPED`` only, and a host that waits for ``ahb_irq`` was never told
that an instrument had lost its request. ``IRQ_STATUS[2]`` is now set at
the edge at which ``RQ_DROPPED`` counts such a request, is cleared by a
write of 1, and raises ``ahb_irq`` under ``IRQ_ENABLE[2]``; ``ID`` reads
0x4D44_0101. The change is made in M1 to M7 and V1 to V6 of release 1.3's
routed layout, on its spares, and kept in ``eco/rev01`` beside the frozen
design (the interface specification, sections Registers, Resets and
Revisions; the integration notes, section Revision 0x01).

The metal-only stage
--------------------

Run 108 is ``make change-layout``: the description's 15 gates and two
registers take the nearest free spare of their function, the bit 0 of
``ID`` moves to its high tie, and 36 nets are routed again on M1 to M7
alone, in 2 min 22 s. From this run on, the stage judges a change on
OpenROAD's extraction of its DEF, the one that sign-off makes, and prints
the layout tool's figures beside it::

    timing: func fast, signoff extraction, worst setup 344.6 ps, worst hold 17.6 ps; through the routed nets
      1000 endpoints (1000 at most), setup 720.5 ps, hold 35.2 ps
    timing: func fast, layout extraction, worst setup 346.0 ps, worst hold 19.0 ps; through the routed nets
      1000 endpoints (1000 at most), setup 714.4 ps, hold 37.7 ps

.. list-table:: Through the routed nets, functional mode
   :header-rows: 1

   * - extraction
     - setup at SS, ps
     - hold at SS, ps
     - hold at FF, ps
   * - OpenROAD's, as sign-off's (judged)
     - 306.4
     - 94.8
     - 35.2
   * - the layout tool's
     - 291.5
     - 96.7
     - 37.7

.. image:: mdd_rev01.png

The picture (``make change-picture``, run 108's layout) shows the taken
spares and the nets routed again over the cells around them, with the
SRAM row of banks 2 to 4 below. The new gates sit in the north band
beside the registers that they join. The one long route is the net of
``bus_wdata[2]`` (``_3923_``), which two new gates join: a net that a
change touches is routed again whole, and this one runs from its driver
at the top of the street up through an SRAM pair channel.

Sign-off's own session (run 113) puts the worst path through the new
cells at +392.4 ps of setup at SS (``word_q[1]`` to ``register_read_q[2]``)
and +34.8 ps of hold at FF (``spare_152_dff1`` to ``irq_level_q``), as
``make change-paths`` reads it. The stage's "through the routed nets"
counts the whole tapped clock leaf, so its setup figure is another path's.

Sign-off
--------

Runs 109 to 111 ran the sign-off command's checks on the change in parts
while the testbench patch was written: run 109 the lock, frozen, equiv,
rtl, routing, slack and electrical checks (19 min 51 s, all passing), run
110 the design, bench and coverage checks (1 min 8 s), run 111 gatesim and
mutants (18 min 56 s). The mutants' draw put one mutant on the new logic
(100, the counter's ``stepped`` stuck at 1), and the ``header_dense`` run
caught it. The survivors are 3, 9, 26 and 28 of the release's draw, and
101 and 110 in control, all in units that the change does not touch.

Run 113 is ``make signoff-change SIGNOFF_RECORD=1``, the whole command on
``signoff/mdd_rev01.toml`` with the change's design description, in
71 min 54 s at -j 4. It gave SIGNOFF PASS and wrote the change's 15 main
figures to runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 15 s
    PASS  rebuilt      7 of 7 items passed, 16 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 76 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 210 s
    PASS  frozen       8 of 8 items passed, 387 s
    PASS  bench        16 of 16 items passed, 387 s
    PASS  macros       11 of 11 items passed, 422 s
    PASS  crossings    5 of 5 items passed, 447 s
    PASS  coverage     3 of 3 items passed, 524 s
    PASS  equiv        6 of 6 items passed, 562 s
    PASS  electrical   13 of 13 items passed, 587 s
    PASS  parasitics   3 of 3 items passed, 587 s
    PASS  slack        36 of 36 items passed, 593 s
    PASS  corners      11 of 11 items passed, 593 s
    PASS  lvs          7 of 7 items passed, 598 s
    PASS  power        4 of 4 items passed, 1610 s
    PASS  rtl          7 of 7 items passed, 1846 s
    PASS  ir           2 of 2 items passed, 2298 s
    PASS  routing      6 of 6 items passed, 2694 s
    PASS  exceptions   3 of 3 items passed, 3281 s
    PASS  clocks       16 of 16 items passed, 3282 s
    PASS  constrained  19 of 19 items passed, 3281 s
    PASS  sdc          23 of 23 items passed, 3283 s
    PASS  gatesim      24 of 24 items passed, 3308 s
    PASS  drc          3 of 3 items passed, 3529 s
    PASS  mutants      2 of 2 items passed, 3920 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 378 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdd-rev01: 31 passed; not applicable: antenna, levels, record

``frozen`` found no change to the base layers, the pins, the outline or
the shapes of V7 to V9, M8 and M9, and counted 36 nets rerouted, no cell
moved or resized, 3 cells added and 1 removed. Those two counts match the
three high ties that the change connects and the low tie of ``ID[0]`` that
it leaves open; the instance lists of the start and final netlists that
the check wrote are equal. The fault, the status bit's set term wired to
the ``GAP`` counter's step register in the description, made the layout
again in the fault's copy and failed ``equiv``. The goals are the change's
targets and the specification's: setup +184.3 ps at SS (at least 125),
hold +18.1 ps (at least 15), power 97.669 mW (at most 99.4), IR drop 1.29%
(at most 3).

.. list-table:: Release 1.3.1 (run 104) and revision 0x01 (run 113)
   :header-rows: 1

   * - figure
     - release 1.3.1
     - revision 0x01
   * - setup at SS, functional
     - +186.8 ps
     - +184.3 ps
   * - hold at FF, both modes
     - +17.3 ps
     - +18.1 ps
   * - power at the workload
     - 97.671 mW
     - 97.669 mW
   * - clock power
     - 9.975 mW
     - 9.975 mW
   * - IR drop
     - 1.293%
     - 1.293%
   * - wire length
     - 1,155,646 um
     - 1,155,883 um
   * - vias
     - 1,308,386
     - 1,308,748
   * - registers
     - 22,992
     - 22,994
   * - timed endpoints
     - 97,874
     - 97,878
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - lines covered
     - 98.99%
     - 99.00%

Setup at SS moved because the worst path changed: the ``rec_ready``
inputs, at +187.3 ps in release 1.3.1, read +184.3 ps, since the port
delays count from the ``clk`` register nearest the mean clock arrival,
and the two new registers moved that choice (the integration notes,
section Revision 0x01). The walker's carry path keeps +186.8 ps. At FF
the worst input hold, ``feed_a_tdata[125]``, reads +18.4 ps against
+17.3 ps for the same reason, and the worst hold path is now
``cmd_flags_q[1]`` to ``irq_enable_q[1]`` at +18.1 ps, whose capture
register sits on the leaf that the new registers joined. The synthesized cell count of
the record (92,131) is that of the patched copy's own synthesis, which
serves the equivalence check; the layout keeps release 1.3's cells.

Views and project checks
------------------------

Run 112 wrote the revision's hand-off views (``make change-views``,
1 min 34 s) and ran the project's checks on the change (``make
change-checks``, ``make change-views-checks``, the bad inputs, 4 min 46 s).
All passed: the 16 chains shift through the change's netlist with the two
new registers on none; ``IRQ_ENABLE[2]``, ``IRQ_STATUS[2]`` and ``ahb_irq``
are known after reset on RTL and netlist; no cell is off the list; 20 of
the 3,144 spare cells and revision ties are taken as the description asks
and the other 3,124 are as placed; the clock slew is at most 53.6 ps with
each pin of the tapped leaf listed; the smallest SRAM lead at FF is
43.0 ps; the models agree with the flat timing within 3.5 ps and the
resolved constraints within 1.3 ps; the trial top routes and its DRC band
passes at both pin shifts. The LEF has the same lines as release 1.3.1's
with the supply pins first, and the resolved constraints differ in their
header line only. Run 114 is CI in a clean clone of commit c0e6f83 with an
empty HOME, which now applies the change's patches and reads its
description: PASS in 16 min 28 s.

Not checked
-----------

No fault simulation ran on either revision, so the scan test's loss on the
two unscanned registers is counted, not measured. The farthest pin that a
new cell drives lies 31.4 um from it, over the 18 um that the
specification plans, and no other placement of the spares was tried. The
change's testbench weaknesses are listed in the README.
