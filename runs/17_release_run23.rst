Whole sign-off run with the release bars
========================================

Run 23 is ``make signoff SIGNOFF_RELEASE=1`` in a clean checkout of commit eadd658, beside the locked limits with
the die-area goal of the frozen outline. Against run 18 it adds the faults of this design, the committed
hand-off views (``[[rebuilt]]``), the length-independent test of mutant 19, the extractor trial, the count of
placed instances by class, and an empty pending list, so that the release bars can apply. The RTL and the flow
are those of run 18, and the routed DEF is equal byte for byte to it (SHA-256 d4a91e9e...).

Sign-off
--------

The sign-off run took 6,042 s on four jobs, about twice as long as run 18, mostly in the timing audits behind the
clocks, constrained, exceptions and sdc checks, and gave SIGNOFF PASS with the release bars. The record check
compared the run's main figures with runs/signoff.csv (from run 18) and found all 17 within bounds. Lines of its
report::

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
    PASS  gatesim      24 of 24 items passed, 4869 s
    PASS  clocks       16 of 16 items passed, 5481 s
    PASS  constrained  19 of 19 items passed, 5482 s
    PASS  exceptions   3 of 3 items passed, 5482 s
    PASS  sdc          23 of 23 items passed, 5484 s
    PASS  drc          3 of 3 items passed, 5589 s
    PASS  mutants      2 of 2 items passed, 5901 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 122 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mdd: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 23
   * - setup slack, SS (func, shift)
     - +139.0 ps, +939.0 ps
     - +139.0 ps, +939.0 ps
   * - hold slack, SS / TT / FF
     - +16.8 / +7.1 / +3.0 ps
     - +16.8 / +7.1 / +3.0 ps
   * - synthesized cells, placed instances
     - 92,511, 111,410
     - 92,511, 111,410
   * - die area
     - 43,900.5 um2
     - 43,900.5 um2, inside the goal of 43,900 to 43,901
   * - power, IR drop
     - 99.2 mW, 1.56%
     - 99.2 mW, 1.56% (10.9 mV)
   * - coverage, lines and branches
     - 98.7%, 97.9%
     - 98.7%, 97.9%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - faults of this design
     - none listed
     - 3 of 3 caught
   * - committed views equal to a fresh build
     - none listed
     - 4 of 4
   * - throughput, latency
     - 103.14 Gb/s, 11 cycles
     - 103.14 Gb/s, 11 cycles

Project checks
--------------

After the sign-off command, ``make signoff`` ran the project's checks in 294 s, and every one passed on the design
and failed on its bad input::

    equiv: PASS
    SCAN PASS: 16 chains shifted 2890 cycles, every flop in place, 18 macros unchanged
    XPROP PASS: rec_valid, ahb_hreadyout, ahb_hresp and ahb_irq known from the end of each reset
    check-cells: PASS
    check_floorplan: 83 passed, 0 failed
    clock slew PASS: func mode, slow corner, 28945 pins, worst 52.8 ps at sram_clock_bank7/Y, 0 over 60 ps
    clock arrival PASS: fast corner, 18 SRAMs, smallest lead 45.9 ps, at least 40.0 ps
    placed instances           111410  without macros, taps, decap and fill
    checks-bad: PASS
    checks: PASS
    signoff: PASS

Release 1.0 is commit eadd658, the commit of this run.

What was not run: the hand-off views were not used in a chip-level timing run, and no trial top routed the LEF
abstract. ``make model`` was not run.
