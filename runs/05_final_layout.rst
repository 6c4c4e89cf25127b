Layout of the current RTL and its sign-off run
==============================================

Run 8 is the flow of commit 993eb50 on the netlist synthesized from the RTL of commit 1378619 and later
(the write-through state banks, the walker's schema fix and the bridge's reset fix): ``make synth`` then
the layout targets to ``7_eco.gds``, on six pinned threads. It took about five minutes from the floorplan
to the GDS. The flow files of that commit are those the run read; a second run from a clean checkout of it was
not made in this session, so that the layout repeats exactly is not yet shown.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
   * - synthesized cells
     - 92,089 (22,992 flops, 1,187 clock gates)
   * - placed instances
     - 111,866 (no fill, decap or tap)
   * - core
     - 242.784 x 173.34 um, 50.0% at the floorplan
   * - setup, slow corner, extracted
     - +71.3 ps, TNS 0
   * - hold, fast and slow corner
     - +4.5 ps and +19.8 ps
   * - SRAM input hold at FF
     - +36.8 ps
   * - clock-pin slew SS, TT, FF
     - 53.3, 45.8 and 45.0 ps, none over 60 ps
   * - global route
     - 4,475 gcell edges over adjusted capacity, none over full capacity
   * - router violations
     - 0
   * - Vt share
     - SLVT 3.5%, LVT 5.8%, RVT 90.8%
   * - cells off the list
     - 0

The flow's own timing report of the ECO database::

    timing: slow corner, extracted wires, worst setup 71.3 ps, worst hold 19.8 ps
    timing: fast corner, extracted wires, worst setup 311.0 ps, worst hold 4.5 ps
    timing: fast corner, SRAM input hold slack 36.8 ps at worst

Sign-off
--------

``signoff run signoff/mdd.toml -j 4`` on this layout. Lines of its report::

    PASS  bench        16 of 16 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 367 s
    PASS  electrical   13 of 13 items passed, 703 s
    PASS  slack        36 of 36 items passed, 707 s
    PASS  rtl          7 of 7 items passed, 1330 s
    PASS  routing      6 of 6 items passed, 1674 s
    PASS  power        4 of 4 items passed, 1939 s
    FAIL  crossings    5 of 6 items passed, 143 s
            fail pending/*: nothing fails under the pending row mdd:crossings: remove the row
    ERROR ir           0 of 2 items passed, 1940 s
            error drop/VDD: power.sources: ['M9', 242.943, 9.505] lies on no wire of VDD

Crossings failed only on a stale pending row, which went. The IR check could not run because the feed points
had been written from run 7's DEF, whose M9 straps lie elsewhere; they were written again from run 8's DEF
with ``flow/power_sources.py``, and ``signoff run signoff/mdd.toml --only power,ir`` then gave::

    PASS  power        4 of 4 items passed, 482 s
    PASS  ir           2 of 2 items passed, 691 s

at 103.2 mW (57.7 mW of it the SRAMs' 0.9 mW each plus their Liberty power) and a worst drop of 1.84%
(12.8 mV). The timing reports of the whole run give, for the worst path of each clock:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup clk
     - setup hclk
     - hold clk
     - hold hclk
   * - func SS
     - +80.3 ps
     - +673.9 ps
     - +20.7 ps
     - +18.6 ps
   * - func TT
     - +237.1 ps
     - +843.1 ps
     - +11.7 ps
     - +8.3 ps
   * - func FF
     - +313.3 ps
     - +938.2 ps
     - +6.2 ps
     - +4.9 ps

The rest of the whole run::

    PASS  gatesim      24 of 24 items passed, 2984 s
    PASS  constrained  19 of 19 items passed, 3067 s
    PASS  exceptions   3 of 3 items passed, 3068 s
    PASS  clocks       16 of 16 items passed, 3068 s
    PASS  sdc          23 of 23 items passed, 3069 s
    PASS  drc          3 of 3 items passed, 3190 s
            note: 78726 markers lie in 12 rules that stock blocks break too, and are not judged

lock, design, size, structure, placement, grid, macros, parasitics and corners passed too. The mutants
check was still proving survivors when the session ended, so the run gave no verdict, and faults, goals and
record had not run. The clean-checkout CI run of commit 6d45467 caught 24 of 30 mutants in the all-modules
draw (at least 26 needed) and passed the control draw; that miss is in signoff/pending.

What was not run: a whole sign-off run after the two mends, and a rebuild of run 8 from a clean checkout.
