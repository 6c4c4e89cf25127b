Whole sign-off run with the release bars
========================================

Run 23 is ``make signoff SIGNOFF_RELEASE=1`` in a clean checkout of commit eadd658, beside the locked limits with
the die-area goal of the frozen outline. Against run 18 it adds the faults of this design, the committed
hand-off views (``[[rebuilt]]``), the length-independent test of mutant 19, the extractor trial, the count of
placed instances by class, and an empty pending list, so that the release bars can apply. The RTL and the flow
are those of run 18, and the routed DEF is equal byte for byte to it (SHA-256 d4a91e9e...).

Sign-off
--------

Lines of its report::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 12 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 90 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 184 s
    PASS  placement    4 of 4 items passed, 258 s
    PASS  grid         7 of 7 items passed, 276 s
    PASS  crossings    5 of 5 items passed, 288 s
    PASS  lvs          7 of 7 items passed, 682 s
    PASS  coverage     3 of 3 items passed, 772 s
    PASS  equiv        6 of 6 items passed, 1165 s
    PASS  macros       11 of 11 items passed, 1538 s
    PASS  parasitics   3 of 3 items passed, 1756 s
    PASS  electrical   13 of 13 items passed, 1756 s
    PASS  slack        36 of 36 items passed, 1764 s
    PASS  corners      11 of 11 items passed, 1764 s
    PASS  power        4 of 4 items passed, 2187 s
    PASS  routing      6 of 6 items passed, 2694 s
    PASS  rtl          7 of 7 items passed, 2957 s
    PASS  ir           2 of 2 items passed, 3782 s

The run was still going when this record was written: the timing audits behind the constrained, clocks,
exceptions and sdc checks, the gate-level simulation, DRC, the mutants, the faults, the goals and the record
check had not reported. It runs about twice as long as run 18, mostly in those audits. The project's checks
follow it in ``make signoff`` and had not started.
