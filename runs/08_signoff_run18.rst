Whole sign-off run of the frozen RTL
====================================

Run 18 is ``make signoff SIGNOFF_RECORD=1`` in a clean checkout of commit 8547222, beside the locked limits: the
RTL of commit f184d01, proposed for freeze, the flow with the SRAM tap copies, the clock repair on routed wires
and the scan enable repair, and the testbench with the fairness and walker tests. The layout is equal byte for
byte to that of run 17 (commit 317d0f7), which differs only in the testbench, and to the scratch build of the
same flow (7_eco.def SHA-256 d4a91e9e...).

Sign-off
--------

The whole run took 3,217 s on four jobs and gave SIGNOFF PASS. With ``--record`` it wrote its main figures to
``runs/signoff.csv`` (committed as the command wrote it), so the record check had nothing to compare yet. Lines
of its report::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 146 s
    PASS  crossings    5 of 5 items passed, 146 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  bench        16 of 16 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  equiv        6 of 6 items passed, 423 s
    PASS  macros       11 of 11 items passed, 436 s
    PASS  parasitics   3 of 3 items passed, 927 s
    PASS  electrical   13 of 13 items passed, 928 s
    PASS  slack        36 of 36 items passed, 931 s
    PASS  corners      11 of 11 items passed, 931 s
    PASS  power        4 of 4 items passed, 1140 s
    PASS  rtl          7 of 7 items passed, 1291 s
    PASS  routing      6 of 6 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 1709 s
    PASS  gatesim      24 of 24 items passed, 2297 s
    PASS  constrained  19 of 19 items passed, 2712 s
    PASS  clocks       16 of 16 items passed, 2713 s
    PASS  exceptions   3 of 3 items passed, 2713 s
    PASS  sdc          23 of 23 items passed, 2714 s
    PASS  drc          3 of 3 items passed, 2869 s
    PASS  mutants      2 of 2 items passed, 3203 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
   * - synthesized cells
     - 92,511 (22,992 flops)
   * - placed instances
     - 111,410
   * - setup, func SS, TT, FF
     - +139.0, +262.8, +325.9 ps
   * - hold, func SS, TT, FF
     - +16.8, +7.1, +3.0 ps
   * - setup, shift SS
     - +939.0 ps
   * - port registers, largest distance from the mean arrival
     - 30.1 ps
   * - clock-path slew SS, TT, FF (project check)
     - 52.8, 44.0, 41.9 ps
   * - smallest SRAM clock lead at FF (project check)
     - 45.9 ps
   * - power, IR drop
     - 99.2 mW of which 57.7 mW in the SRAMs, 1.56% (10.9 mV)
   * - coverage
     - 98.7% of lines, 97.9% of branches
   * - mutants
     - 26 of 30, 19 of 20 in control
   * - SLVT share, cells off the list
     - 3.3%, 0

The figures that rest on the SRAM macros are estimates, since the macros have typical timing views only.

Uncovered branches
------------------

The coverage check passes, and these branches are never taken by the testbench:

- ``ctrl_regs`` line 94, a misaligned address: the bridge answers every access that is not a word access itself,
  so the register block never sees one.
- ``msg_walker`` line 569, the arm in which the template word is not yet known in the wait state: the word asked
  for when the message was taken is registered before the walker waits.
- ``msg_walker`` lines 671 to 679, the header arms with ``verified`` low: a group header is taken only once a
  group word has loaded, after the template word, so ``verified`` is always high there.
- ``msg_walker`` line 762, the state default: codes 6 and 7 are unused.
- ``msg_walker`` line 758 and the three arms at line 851 (``next_lost``): no run reaches them.
- ``msg_walker`` line 612, the drop of a message of a known template without groups whose next header lies in
  the overwritten beat. The fix of f184d01 added it, and no test drives such a message eight beats behind yet.
  The unknown-message arm of the same fix is covered.

Project checks
--------------

After the sign-off command, ``make signoff`` ran the project's checks: equivalence of the placed netlist, the
scan shift through all 16 chains of the final netlists, the four-state reset check on RTL and netlist, the cell
list on every netlist and the routed DEF, the floorplan and legal placement checks, the clock-path slew at each
mode and corner, the clock arrival and SRAM lead, and every check again on its bad input::

    equiv: PASS
    SCAN PASS: 16 chains shifted 2890 cycles, every flop in place, 18 macros unchanged
    XPROP PASS: rec_valid, ahb_hreadyout, ahb_hresp and ahb_irq known from the end of each reset
    check-cells: PASS
    check_floorplan: 83 passed, 0 failed
    clock slew PASS: func mode, slow corner, 28945 pins, worst 52.8 ps at sram_clock_bank7/Y, 0 over 60 ps
    clock arrival PASS: fast corner, 18 SRAMs, smallest lead 45.9 ps, at least 40.0 ps
    check-xprop-bad: both bad inputs fail as they should
    check-scan-bad: the cut chain fails as it should
    check-cells-bad: the off-list cells and the SLVT share fail as they should
    check-floorplan-bad: outline, utilization and pin side fail as they should
    check-clock-arrival-bad: the late SRAM clocks fail as they should
    checks: PASS
    signoff: PASS

What was not run: the hand-off views were read back but not used in a chip-level timing run, and the run did not
include ``make model``, which was run on the same commit's models apart (20 runs, each as expected).
