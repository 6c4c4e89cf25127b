Run 101: whole sign-off of release 1.3
======================================

Run 101 is ``make signoff SIGNOFF_RELEASE=1`` in a clean clone of commit
dd251d8 with an empty build folder: synthesis, the layout to GDS with its
spares and three ECO passes, the hand-off views, the sign-off command with
the release bars, and the project's checks with their bad inputs. The
record that the release compares with is that of run 94 on the layout of
run 92. Run 102, CI (``.ci/run`` with an empty HOME in another clean clone
of the same commit), ran beside it and passed in 14 min 50 s.

Result
------

The build took about 6 minutes and gave the routed DEF of run 92 byte for byte
(SHA-256 ``301ff0f9...``). The sign-off command took 3,986 s on four
jobs and gave SIGNOFF PASS with the release bars, with the 17 figures of
the record within bounds of runs/signoff.csv. The project's checks then
passed and every bad input failed as it should, in 932 s. The whole run
took 88 min 47 s::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 8 s
    PASS  rebuilt      7 of 7 items passed, 15 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  crossings    5 of 5 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 363 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  parasitics   3 of 3 items passed, 565 s
    PASS  electrical   13 of 13 items passed, 566 s
    PASS  slack        36 of 36 items passed, 570 s
    PASS  corners      11 of 11 items passed, 573 s
    PASS  macros       11 of 11 items passed, 1074 s
    PASS  coverage     3 of 3 items passed, 1100 s
    PASS  bench        16 of 16 items passed, 1150 s
    PASS  power        4 of 4 items passed, 1562 s
    PASS  rtl          7 of 7 items passed, 1712 s
    PASS  ir           2 of 2 items passed, 2190 s
    PASS  routing      6 of 6 items passed, 2378 s
    PASS  gatesim      24 of 24 items passed, 2820 s
    PASS  clocks       16 of 16 items passed, 3371 s
    PASS  constrained  19 of 19 items passed, 3371 s
    PASS  exceptions   3 of 3 items passed, 3371 s
    PASS  sdc          23 of 23 items passed, 3373 s
    PASS  drc          3 of 3 items passed, 3431 s
    PASS  mutants      2 of 2 items passed, 3813 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 154 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdd: 31 passed; not applicable: frozen, antenna, levels
    checks: PASS
    signoff: PASS

Long checks
-----------

The sign-off file sets ``patience = 3``, which triples every time-out of
the command, after a release check of release 1.2 on a host 1.9 times
slower ran out in the timing audit of func at SS. Each check's time in this
run, from the start of the sign-off command, is in the list above; the
longest tool sessions were these.

The timing audits of func and shift at SS took 43 and 46 minutes, of the
180 minutes that patience 3 allows, beside the other checks on four jobs.
The mutants check took 3,813 s in all, drc 3,431 s, the audits' checks
(clocks, constrained, exceptions, sdc) 3,371 s, gatesim 2,820 s and routing
2,378 s, each from the start of the command.

The bench and coverage figures are those of release 1.2, since the bench
and all RTL but the revision ties are unchanged: 103.14 Gb/s, 11 cycles of
latency, 99.0% of lines and 98.8% of branches. The mutant check caught 26
of 30 mutants over all modules and 19 of 20 in control logic, with two
others proved equivalent, against 27 of 30 and 20 of 20 in run 62; which
mutants the command drew this time was not compared with run 62's. The
faults were caught as before (3 of 3), and the seven hand-off views equal a
fresh build.

