Runs 117 to 128: release 1.5
============================

Release 1.5 mends an overflow of the entry queue and builds the layout anew, with revision 0x01's logic in the
RTL. The walker of a feed chooses an issue from its entry queue's registered room flag and registers the choice
(``issue_raw``), and the extractor takes two more cycles (``stage_valid``, ``out_valid``), so an entry reaches the
queue three cycles after the choice and the flag counts it one cycle later. The queue kept room for ``3 *
EXTRACTORS`` entries, where the entries of four issue cycles can arrive after the flag last showed room. At two
extractors a feed, 18 entries could meet the queue's 16 places (two heads and a store of 14), and the store's
write pointer ran over entries that had not been read: records of the packet being decoded were reordered,
repeated and lost. The queue fills under output back-pressure and when one bank takes more than about one record
a cycle, both of which the interface expects.

The mend
--------

``ROOM`` is ``4 * EXTRACTORS`` (``rtl/entry_queue.sv``; the specification's section Units and pipeline derives it).
Counted against the RTL, at most ``16 - 4 * EXTRACTORS`` entries are held when the flag shows room, and at most
``EXTRACTORS`` arrive in each of the next four cycles, so the queue reaches exactly its 16 places at
``EXTRACTORS`` of 1, 2 and 3. The walker never issues in the cycle in which the flag falls, and pops only lower the
count. The other room and credit flags were counted the same way and need no change: the output queue's room
against the sequencer's three stages in flight, the state banks' write buffers, whose acceptance predicts the
buffer one cycle ahead, the recovery queue, which drops and counts a request that finds it full, and the
realign buffer, where a beat is written and counted in the same cycle. That reading was backed by simulations
outside the repository (the feed front with its queue from random starts, 200 seeds at each ``EXTRACTORS``,
every one failing with the old room at one and two extractors and 196 of 200 at three), which were not kept.

The test
--------

The testbench's ``queue_fill`` test runs at the end of the ``backpressure`` run. On each feed in turn it sends
60 entries of 8 bytes in 32 beats with the record port stalled from the first beat for 24 to 120 cycles, ten
installed instruments of one bank with ``rec_ready`` high, and 16-byte entries with ``rec_ready`` high one cycle
in four from each phase, and it checks that each packet's records are its first entries, in order and each once,
and that each cut packet is counted once in its feed's ``DROPPED``. With the old room, in a copy outside the
repository, the run failed with 503 errors::

    feed 0 packet 242: entry 25 came after entry 10
    feed 0 packet 242: entry 12 came after entry 25
    feed 0 packet 242: entry 25 came a second time, after entry 24
    feed 0 packet 242: entry 11 never delivered, though entry 25 was

and it passes with the mend at seeds 1 to 8.

Revision 0x01 in the base layers
--------------------------------

The new base layers take revision 0x01's RTL, until now a patch applied to a copy, so ``IRQ_STATUS[2]`` and
``IRQ_ENABLE[2]`` are ordinary registers of ``ctrl_regs`` on the scan chains, and the testbench's checks of them
run in the twelve runs of the release (after ``commands``, ``core_reset`` and ``fabric_reset``). The revision ties
stay low ties with a high twin beside each, and ``ID[7:0]`` reads them through the mask 0x02, so ``ID`` reads
0x4D44_0102 and a later metal change still flips a bit by moving its net to the high tie.

The layout
----------

Run 117 is ``make build`` on release 1.3's floorplan, constraints and flow, in 15 minutes at six threads. The ECO
stage's first round found the routed hold 0.86 ps over its 19 ps aim and changed three buffers, and the router
left no violation. A second ``make build`` after a comment change rebuilt the same netlist and DEF
(``230dbb3c...``) without running a layout stage again.

.. list-table:: Release 1.3 (runs 92 to 94) and release 1.5 (runs 117, 118, 123, 124)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.5
   * - cells at synthesis
     - 92,346
     - 92,661
   * - placed instances without spares, taps, decap and fill
     - 106,883
     - 106,654
   * - hold buffers
     - 3,662
     - 3,878
   * - repair buffers
     - 8,246
     - 8,059
   * - setup at SS, functional
     - +186.8 ps
     - +169.5 ps
   * - hold at SS, TT, FF
     - +42.3, +27.0, +17.3 ps
     - +40.1, +27.9, +17.7 ps
   * - power at the workload
     - 97.67 mW
     - 97.04 mW
   * - IR drop
     - 1.29%
     - 1.19%
   * - SRAM clock lead at FF
     - 43.0 ps
     - 48.7 ps
   * - farthest standard cell from a spare of each function
     - 15.9 um
     - 16.2 um

The worst setup paths at SS are the ``rec_ready`` inputs into the output queue (+169.5 ps, on their 620 ps budget),
as in release 1.4. Sign-off run 118 passed 18 checks on the layout before the testbench's last changes; its power and
ir checks could not run, since that commit's workload run still expected ``ID`` 0x4D44_0100.

Sign-off
--------

Run 124, ``make signoff-full SIGNOFF_RECORD=1`` on the layout of run 117, gave SIGNOFF PASS (30 passed; frozen,
antenna, levels and record not applicable) in 56 minutes at -j 4 and wrote its 15 figures to ``runs/signoff.csv``::

    figures: bench_feed_gbps=103.12 bench_latency_cycles=12 synth_cells=92661 ... power_mw=97.041
      setup_slack_ns=0.16953 hold_slack_ns=0.017665 timed_endpoints=97876 exceptions=28
    SIGNOFF PASS mdd: 30 passed; not applicable: frozen, antenna, levels, record

The workload draws 97.04 mW at TT (57.65 mW in the SRAMs, 9.93 mW in the clock network, 2.39 mW of leakage), and
the static drop is 1.19% on ``VSS`` (8.3 mV) and 1.11% on ``VDD``. The bench passed 16 of 16 items, coverage 99.0%
of lines and 98.8% of branches, gate-level simulation 24 of 24 runs, and the mutants 26 of 30 and 19 of 20 in
control. The survivors are 3, 9, 26, 28 and 101. Run 125 proved 3 and 9 equivalent from reset for the whole
design, 28 and 101 at the walker's ports, and 26 and 101 by the walker miter of ``make prove-mutants``; the
equivalence checker left 26 undecided at the walker's ports after 762 s. Mutant 101 is new in the draw: it
inverts the unknown-template test of ``S_ENT`` for ``verified_n`` alone, where ``verified`` is 1, and the old
mutant 109, the short-template drop, is now numbered 110 and proved equivalent by the check itself.

The five worst paths (``make worst-paths`` on run 124) are the ``rec_ready`` inputs into the output queue at SS,
+169.5 to +172.8 ps, set by their 620 ps budget, and at FF the walker's issue offsets into the extractor's stage
(+17.7 ps), two recovery queue shifts and a state bank buffer, +18.5 to +18.9 ps, each set by clock skew and the
hold requirement but the bank's, which is a short data path.

The metal-only trial
--------------------

Run 126 applied the trial revision (``ID[0]`` to its high tie) to the new layout in a copy of its build. The
stage stopped in the router::

    [ERROR DRT-0073] No access point for revision_tiehi_0/H (TIEHIx1_ASAP7_75t_R). 1 pins have none

The H pin is an M1 bar under five M2 tracks, and the held wires of five other nets (the ties of bits 1 to 3 and
two signal nets) lay on all five. Probed the same way, three of the eight revision high ties are shut in when
moved alone and none of the 2,744 spare cells' pins is. The stage now routes again, with the touched nets, every
held net with M1 or M2 wiring within 0.05 um of a pin that the change connects on a spare or revision tie. With
that the trial routed one touched net and five freed nets with no violation, and ``make signoff-metal-eco`` passed
frozen, equiv, routing, slack (+170.3 ps setup, +17.7 ps hold) and electrical. ``make metal-eco-bad`` still
fails on its bad inputs as it should.

CI
--

Run 127, ``.ci/run`` with an empty ``HOME`` in a clean clone of b8496d9, passed in 12 minutes (``signoff-ci`` 465 s,
the early sign-off 112 s).


The release run
---------------

Run 128 is ``make signoff SIGNOFF_RELEASE=1`` in a clean clone of commit ece2ade with an empty build folder. It
synthesized the RTL and laid it out to GDS in 6 min 31 s, with a routed DEF equal to run 117's byte for byte
(SHA-256 ``230dbb3c...``), and ran the sign-off command with the release bars and then the project's checks::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdd: 31 passed; not applicable: frozen, antenna, levels
    signoff: signoff-full took 3229 s
    checks-bad: PASS
    checks: PASS
    signoff: checks took 724 s
    signoff: PASS

Every figure of the record equals run 124's. The mutants came out as in run 124 (26 of 30, 19 of 20 in control),
and ``make checks`` passed every check, ``worst-paths-bad`` and ``bench-rates-bad`` among its bad inputs, in
72 min 24 s in all.

Not checked
-----------

``make trial-top-drc``, ``make layout-census`` and ``make layout-repair-census`` were not run on the new layout.
``make equiv-mutants`` was not run on mutants 26, 28 and 101 for the whole design. The trial revision with bits 1
and 6, which the access probe found shut in too, routed in a probe outside the repository and was not signed off.
The room and credit flags other than the entry queue's were judged by reading the RTL and by simulations that
were not kept. ``EXTRACTORS`` of 1 and 3 were counted, not simulated in the testbench.
