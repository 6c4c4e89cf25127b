Run 115: release 1.4, revision 0x01, signed off with release 1.3
================================================================

Run 115 is ``make signoff SIGNOFF_RELEASE=1`` in a clean clone of commit
ceb13d6 with an empty build folder. It synthesizes and lays out release
1.3 to GDS and its hand-off views, then builds revision 0x01 from that
layout (the patched copies, their synthesis, the metal-only stage and the
change's views), and runs the sign-off command with the release bars and
the project's checks first on release 1.3 and then on the change. The
change's record is that of run 113; release 1.3's is that of run 94. The
whole run took 158 min 38 s and passed.

Build
-----

``make build`` gave release 1.3's routed DEF byte for byte (SHA-256
``301ff0f9...``) and revision 0x01's routed DEF equal to that of run 108
(SHA-256 ``c11a5ea5...``). Both sets of views equalled the committed
copies, ``views/`` and ``views/rev01/``.

Release 1.3
-----------

The sign-off command took 3,857 s at -j 4 and gave SIGNOFF PASS with the
release bars; the project's checks and bad inputs then passed in 690 s,
``worst-paths-bad`` and ``change-design-bad`` among them::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 14 s
    PASS  lock         3 of 3 items passed, 14 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  crossings    5 of 5 items passed, 305 s
    PASS  grid         7 of 7 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 585 s
    PASS  parasitics   3 of 3 items passed, 716 s
    PASS  electrical   13 of 13 items passed, 717 s
    PASS  slack        36 of 36 items passed, 720 s
    PASS  corners      11 of 11 items passed, 720 s
    PASS  bench        16 of 16 items passed, 916 s
    PASS  macros       11 of 11 items passed, 962 s
    PASS  coverage     3 of 3 items passed, 964 s
    PASS  rtl          7 of 7 items passed, 1354 s
    PASS  power        4 of 4 items passed, 1879 s
    PASS  routing      6 of 6 items passed, 2003 s
    PASS  ir           2 of 2 items passed, 2264 s
    PASS  gatesim      24 of 24 items passed, 2996 s
    PASS  drc          3 of 3 items passed, 3335 s
    PASS  constrained  19 of 19 items passed, 3355 s
    PASS  exceptions   3 of 3 items passed, 3355 s
    PASS  clocks       16 of 16 items passed, 3356 s
    PASS  sdc          23 of 23 items passed, 3362 s
    PASS  mutants      2 of 2 items passed, 3720 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 125 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdd: 31 passed; not applicable: frozen, antenna, levels

Revision 0x01
-------------

The sign-off command took 3,925 s at -j 4 on ``signoff/mdd_rev01.toml``
and gave SIGNOFF PASS with the release bars, record 17 of 17 against run
113; the change's checks (``make change-checks``, ``make
change-views-checks``, their bad inputs and ``make change-paths``) then
passed in 322 s. The long checks were the constraint audits (3,108 s),
mutants (3,583 s), DRC (3,232 s), gate simulation (2,984 s) and the
fault's copy (326 s after them)::

    PASS  rebuilt      7 of 7 items passed, 9 s
    PASS  lock         2 of 2 items passed, 9 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  crossings    5 of 5 items passed, 150 s
    PASS  design       14 of 14 items passed, 206 s
    PASS  frozen       8 of 8 items passed, 337 s
    PASS  lvs          7 of 7 items passed, 457 s
    PASS  parasitics   3 of 3 items passed, 550 s
    PASS  electrical   13 of 13 items passed, 550 s
    PASS  slack        36 of 36 items passed, 555 s
    PASS  corners      11 of 11 items passed, 555 s
    PASS  coverage     3 of 3 items passed, 617 s
    PASS  macros       11 of 11 items passed, 750 s
    PASS  equiv        6 of 6 items passed, 943 s
    PASS  bench        16 of 16 items passed, 996 s
    PASS  power        4 of 4 items passed, 1532 s
    PASS  routing      6 of 6 items passed, 1540 s
    PASS  ir           2 of 2 items passed, 1974 s
    PASS  rtl          7 of 7 items passed, 2008 s
    PASS  gatesim      24 of 24 items passed, 2984 s
    PASS  exceptions   3 of 3 items passed, 3108 s
    PASS  constrained  19 of 19 items passed, 3108 s
    PASS  clocks       16 of 16 items passed, 3108 s
    PASS  sdc          23 of 23 items passed, 3110 s
    PASS  drc          3 of 3 items passed, 3232 s
    PASS  mutants      2 of 2 items passed, 3583 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 326 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdd-rev01: 32 passed; not applicable: antenna, levels

Worst paths of revision 0x01
----------------------------

From sign-off's reports of this run (``make change-paths``), the five
worst setup paths at SS and hold paths at FF over both modes. The setup
of the ``rec_ready`` paths is set by the input's 620 ps budget, almost
half the arrival; the walker's path by a ripple of 13 ``FAx1`` carries
(495 ps). Every hold margin is set by the clock difference between
launch and capture and the hold requirement, not by a short data path.

.. list-table:: Setup at SS, functional mode
   :header-rows: 1

   * - start
     - end
     - slack, ps
     - dominated by
   * - ``rec_ready``
     - ``u_rec_out.room_q[1]``
     - +184.3
     - input external delay, 620 ps of 1,292.8
   * - ``rec_ready``
     - ``u_rec_out.room_q[4]``
     - +184.5
     - input external delay, 620 ps of 1,301.1
   * - ``rec_ready``
     - ``u_rec_out.queue_q[682]``
     - +186.8
     - input external delay, 620 ps of 1,299.0
   * - ``u_feed_b.active``
     - ``u_feed_b.u_walker.avail[16]``
     - +186.8
     - 13 ``FAx1`` carries in a row, 495 ps of 1,345.0
   * - ``rec_ready``
     - ``u_rec_out.queue_q[681]``
     - +187.1
     - input external delay, 620 ps of 1,300.9

.. list-table:: Hold at FF, both modes
   :header-rows: 1

   * - start
     - end
     - slack, ps
     - data path, clock difference, requirement, ps
   * - ``u_ctrl_regs.cmd_flags_q[1]``
     - ``u_ctrl_regs.irq_enable_q[1]``
     - +18.1
     - 39.5, 27.4, -6.0
   * - ``feed_a_tdata[125]``
     - ``u_feed_a.u_feed_in.port_data[125]``
     - +18.4
     - 61.4, 33.8, 9.2
   * - ``u_recovery_queue.entry_q[1367]``
     - ``u_recovery_queue.entry_q[1271]``
     - +18.4
     - 46.5, 32.7, -4.5
   * - ``u_recovery_queue.entry_q[389]``
     - ``u_recovery_queue.entry_q[293]``
     - +18.4
     - 57.7, 39.1, 0.2
   * - ``u_recovery_queue.entry_q[1242]``
     - ``u_recovery_queue.entry_q[274]``
     - +18.7
     - 39.2, 33.2, -12.7

Through the new cells, from OpenSTA sessions of this run's netlist, SPEF
and effective constraints: the worst setup path at SS runs from
``u_ctrl_regs.word_q[1]`` to ``register_read_q[2]`` through the read-back
gates with +392.4 ps, and the worst hold path at FF from
``spare_152_dff1`` (``IRQ_ENABLE[2]``) to ``irq_level_q`` with +34.8 ps,
74.2 ps of data path against a clock difference of 35.2 ps. The metal-only
stage read +306.4 ps and +35.2 ps through the nets that it routed again
(run 108); its setup figure is a path through the tapped clock leaf.

Release 1.3's own worst paths, from run 104's reports, are the walker's
carry path at +186.8 ps and the ``rec_ready`` inputs from +187.3 ps at SS,
and ``feed_a_tdata[125]`` at +17.3 ps at FF.
