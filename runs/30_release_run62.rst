Run 62: whole sign-off of release 1.2
=====================================

Run 62 is ``make signoff SIGNOFF_RELEASE=1`` in a clean clone of commit
b1bbaba with an empty build folder: synthesis, the layout to GDS with its
three ECO passes, the hand-off views, the sign-off command with the release
bars, and the project's checks with their bad inputs. The record that the
release compares with is that of run 61 on the layout of run 60.

Result
------

The build took about 6 minutes and gave the routed DEF of run 60 byte for
byte (SHA-256 ``7296c9c9...``). The sign-off command took 3,235 s on four
jobs and gave SIGNOFF PASS with the release bars, with the 17 figures of
the record within bounds of runs/signoff.csv. The project's checks then
passed and every bad input failed as it should, in 531 s. The whole run
took 68 min 14 s::

    PASS  lock         3 of 3 items passed, 17 s
    PASS  rebuilt      7 of 7 items passed, 10 s
    PASS  design       14 of 14 items passed, 17 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  crossings    5 of 5 items passed, 124 s
    PASS  bench        16 of 16 items passed, 488 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  electrical   13 of 13 items passed, 508 s
    PASS  slack        36 of 36 items passed, 513 s
    PASS  coverage     3 of 3 items passed, 514 s
    PASS  corners      11 of 11 items passed, 514 s
    PASS  lvs          7 of 7 items passed, 631 s
    PASS  power        4 of 4 items passed, 761 s
    PASS  ir           2 of 2 items passed, 1261 s
    PASS  rtl          7 of 7 items passed, 1483 s
    PASS  routing      6 of 6 items passed, 1887 s
    PASS  constrained  19 of 19 items passed, 2624 s
    PASS  sdc          23 of 23 items passed, 2625 s
    PASS  gatesim      24 of 24 items passed, 2631 s
    PASS  drc          3 of 3 items passed, 2894 s
    PASS  mutants      2 of 2 items passed, 3155 s
    PASS  faults       3 of 3 items passed, 68 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdd: 31 passed; not applicable: frozen, antenna, levels
    checks: PASS
    signoff: PASS

The bench and coverage figures are those of release 1.1, since the RTL and
the bench are unchanged: 103.14 Gb/s, 11 cycles of latency, 99.0% of lines
and 98.8% of branches. The mutant check caught 27 of 30 mutants over all
modules, with one other proved equivalent, and 20 of 20 in control logic,
with three others proved equivalent, where run 40 gave 26 of 30 and 19 of
20; which mutants the command drew this time was not compared with run
40's. The faults were caught as before (3 of 3). The macros, parasitics,
clocks and exceptions checks passed as well.
