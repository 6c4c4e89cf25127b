Whole sign-off of the layout with the hold margin in ps
=======================================================

Runs 34 to 40 judge the layout of run 31, in which every hold repair keeps 15 ps. Each builds it afresh in a clean
checkout with an empty build folder (synthesis, layout to GDS with the ECO stage, the hand-off views), and each
build gave a routed DEF equal byte for byte to that of run 31 (SHA-256 15853a5e...).

Runs 34, 36 and 37
------------------

Run 34 was ``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` at commit 669b16e. The build and every project check
and bad input passed, but the sign-off command refused the pair of options, because a release compares its
figures with the record, which must be written in a run of its own. ``make signoff`` now stops before the
sign-off command when both are given.

Run 36 renewed the record: ``signoff run --only design,size,placement,routing,slack,power --record`` on the build
of run 34, 29 min. Its figures replaced those of run 18 in runs/signoff.csv (commit a13d281): cell area
16,785.5 um2 (was 16,227.3), hold +16.1 ps (+3.0), setup +116.5 ps (+139.0), power 99.4 mW (99.2) and wire length
1.258 m (1.254). The other figures of the record were left as run 18 gave them.

Run 37, ``make signoff-full SIGNOFF_RELEASE=1`` on the same build, was cut off by a stop of the machine after the
lvs check and gave no verdict. Its build folder was lost with it.

Run 38
------

Run 38 is ``make signoff SIGNOFF_RELEASE=1`` in a clean checkout of commit ff55d89. The build took about
6 minutes, the sign-off command 4,329 s on four jobs and the project's checks 492 s. The sign-off command gave
SIGNOFF PASS with the release bars, and the record check found the 17 figures within bounds of runs/signoff.csv::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 14 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  size         2 of 2 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 82 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  crossings    5 of 5 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  lvs          7 of 7 items passed, 466 s
    PASS  parasitics   3 of 3 items passed, 882 s
    PASS  electrical   13 of 13 items passed, 882 s
    PASS  slack        36 of 36 items passed, 888 s
    PASS  corners      11 of 11 items passed, 888 s
    PASS  macros       11 of 11 items passed, 889 s
    PASS  bench        16 of 16 items passed, 922 s
    PASS  power        4 of 4 items passed, 1440 s
    PASS  rtl          7 of 7 items passed, 1573 s
    PASS  ir           2 of 2 items passed, 1834 s
    PASS  routing      6 of 6 items passed, 2489 s
    PASS  gatesim      24 of 24 items passed, 3250 s
    PASS  drc          3 of 3 items passed, 3760 s
    PASS  exceptions   3 of 3 items passed, 3982 s
    PASS  clocks       16 of 16 items passed, 3983 s
    PASS  constrained  19 of 19 items passed, 3983 s
    PASS  sdc          23 of 23 items passed, 3985 s
    PASS  mutants      2 of 2 items passed, 4206 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 106 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdd: 31 passed; not applicable: frozen, antenna, levels

The rebuilt check now counts seven views, the LEF abstract and the six timing models, against four in run 23.
The drc check ran the deck on 90 of the die's 450 windows, as every run of this configuration does.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23 (release 1.0)
     - run 38
   * - setup slack, SS (func, shift)
     - +139.0 ps, +939.0 ps
     - +116.5 ps, +952.9 ps
   * - hold slack, SS / TT / FF
     - +16.8 / +7.1 / +3.0 ps
     - +39.0 / +26.8 / +16.1 ps, in both modes
   * - synthesized cells, placed instances
     - 92,511, 111,410
     - 92,511, 120,779
   * - cell area
     - 16,227.3 um2
     - 16,785.5 um2
   * - die area
     - 43,900.5 um2
     - 43,900.5 um2, inside the goal of 43,900 to 43,901
   * - power, of which SRAMs, clock and leakage
     - 99.2 mW
     - 99.4 mW, 57.7, 10.1 and 2.4 mW
   * - static IR drop, worse rail
     - 1.56%, 10.9 mV
     - 1.55%, 10.8 mV
   * - coverage, lines and branches
     - 98.7%, 97.9%
     - 99.0%, 98.8%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - faults of this design, committed views
     - 3 of 3, 4 of 4
     - 3 of 3, 7 of 7
   * - throughput, latency
     - 103.14 Gb/s, 11 cycles
     - 103.14 Gb/s, 11 cycles

The project's checks then passed on the design and failed on each bad input::

    equiv: PASS
    SCAN PASS: 16 chains shifted 2890 cycles, every flop in place, 18 macros unchanged
    XPROP PASS: rec_valid, ahb_hreadyout, ahb_hresp and ahb_irq known from the end of each reset
    check-cells: build/.../7_eco.def: vt SLVT 3982 3.3% off the list 0 instances of 0 cells CELLS PASS
    clock slew PASS: func mode, slow corner, 28949 pins, worst 53.0 ps at sram_clock_bank0/Y, 0 over 60 ps
    clock arrival PASS: fast corner, 18 SRAMs, smallest lead 48.3 ps, at least 40.0 ps
    placed instances           120779  without macros, taps, decap and fill
    views compare PASS: models, largest difference 8.6 ps, tolerance 10.0 ps
    views compare PASS: constraints, largest difference 0.6 ps, tolerance 3.5 ps
    checks-bad: PASS
    checks: PASS
    signoff: PASS

Run 40
------

Run 40 is ``make signoff SIGNOFF_RELEASE=1`` in a clean checkout of commit 023753e, which adds to ff55d89 the proof
of mutant 26 (run 39) and runs ``make prove-mutants`` in ``make checks`` and its three bad inputs in
``make checks-bad``. The build took about 8 minutes, the sign-off command 4,450 s on four jobs and the project's
checks 851 s. The routed DEF is again equal to that of run 31. The sign-off command gave the same verdicts and
figures as run 38, to the last digit of its report::

    PASS  rebuilt      7 of 7 items passed, 26 s
    PASS  slack        36 of 36 items passed, 980 s
    PASS  power        4 of 4 items passed, 1109 s
    PASS  ir           2 of 2 items passed, 1549 s
    PASS  gatesim      24 of 24 items passed, 3272 s
    PASS  drc          3 of 3 items passed, 3972 s
    PASS  mutants      2 of 2 items passed, 4321 s
    PASS  faults       3 of 3 items passed, 114 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdd: 31 passed; not applicable: frozen, antenna, levels

The project's checks passed, the walker proofs among them::

    prove-mutants: PASS
    prove-mutants-bad: the three bad inputs fail as they should
    checks-bad: PASS
    checks: PASS
    signoff: PASS

Release 1.1 is commit 023753e, the commit of this run.

Not run
-------

The mutants check counts survivors and proves none. Of its five survivors, runs 24 to 24c prove 3, 9 and 28
equivalent and run 35 settles 109 by an invariant of the walker. Run 39 proves 26 at the walker's ports with
outputs compared only where the rest of the design reads them, a qualification that rests on a reading of the
RTL. None of these is part of the sign-off command. Run 40 repeated the walker proofs of runs 35 and 39 in
``make checks``, and the equivalence runs of runs 24 to 24c were not repeated. ``make model`` and
``make extractor-trial`` were not run again, since neither the RTL nor the flow changed. No chip-level timing
run read the hand-off views.
