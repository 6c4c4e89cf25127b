Run 104: whole sign-off of release 1.3.1
========================================

Run 104 is ``make signoff SIGNOFF_RELEASE=1`` in a clean clone of commit
42f5a2a with an empty build folder: synthesis, the layout to GDS with its
spares and three ECO passes, the final extraction as sign-off makes it
(run 103), the hand-off views, the sign-off
command with the release bars, and the project's checks with their bad
inputs. The record that the release compares with is that of run 94 on the
layout of run 92, since the layout did not change. Run 105, CI
(``.ci/run`` with an empty HOME in another clean clone of the same commit),
ran beside it and passed in 12 min 36 s.

Result
------

The build took about 6 minutes and gave release 1.3's routed DEF byte for
byte (SHA-256 ``301ff0f9...``); its ``7_eco.spef`` equals that of run 103
but for the date line. The sign-off command took 3,475 s on four jobs and
gave SIGNOFF PASS with the release bars, the six new timing models and the
LEF equal to the committed ``views/`` (rebuilt 7 of 7) and the 17 figures
of the record within bounds of runs/signoff.csv. The project's checks then
passed and every bad input failed as it should, ``check-extract-bad``
among them, in 647 s. The whole run took 75 min 0 s::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 8 s
    PASS  rebuilt      7 of 7 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  crossings    5 of 5 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  lvs          7 of 7 items passed, 283 s
    PASS  parasitics   3 of 3 items passed, 558 s
    PASS  electrical   13 of 13 items passed, 559 s
    PASS  slack        36 of 36 items passed, 561 s
    PASS  corners      11 of 11 items passed, 561 s
    PASS  coverage     3 of 3 items passed, 562 s
    PASS  bench        16 of 16 items passed, 676 s
    PASS  rtl          7 of 7 items passed, 1058 s
    PASS  power        4 of 4 items passed, 1127 s
    PASS  macros       11 of 11 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 1352 s
    PASS  routing      6 of 6 items passed, 1451 s
    PASS  gatesim      24 of 24 items passed, 2486 s
    PASS  drc          3 of 3 items passed, 2999 s
    PASS  constrained  19 of 19 items passed, 3105 s
    PASS  clocks       16 of 16 items passed, 3106 s
    PASS  exceptions   3 of 3 items passed, 3106 s
    PASS  sdc          23 of 23 items passed, 3107 s
    PASS  mutants      2 of 2 items passed, 3347 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 116 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdd: 31 passed; not applicable: frozen, antenna, levels
    checks: PASS
    signoff: PASS

The sign-off figures equal release 1.3's (run 101): setup +186.8 ps at SS,
hold +17.3 ps at FF on ``feed_a_tdata[125]``, output hold +49.2 ps at FF
on ``scan_out[2]``, power 97.67 mW. The mutant check caught 26 of 30
mutants over all modules and 19 of 20 in control logic, with two others
proved equivalent, as in run 101. The timing audits of func and shift at
SS took 42 and 36 minutes of the 180 that ``patience = 3`` allows.

The project's own reports in the same run read what run 103 read: port
hold at FF +17.1 ps on ``feed_a_tdata[125]``, SRAM lead at FF 43.0 ps, the
models within 3.5 ps of flat timing and the resolved constraints within
0.9 ps.
