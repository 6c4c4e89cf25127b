Run 30: integration figures
===========================

The integration notes lacked the insertion delay at every corner, the
clock window for the chip's tree, the slack of each port group, the supply
that the IR figure assumes and a pin map. The hand-off ``mdd.v`` still held
the taps, decap and fill cells, and ``vt_counts.tsv`` was the cell-list
build's count of library cells, not of the layout. Run 30 measured all of
these on the layout of runs 18 and 23, whose ``7_eco.def`` has the SHA-256
``d4a91e9e...`` of run 19. No layout step was rerun, and the layout tool
ran on two threads.

Changes
-------

``make views`` writes ``mdd.v`` without the physical-only cells and
``mdd_physical.v`` with them, both from ``7_eco.odb``, and reads both back
against the DEF. The physical-only cells are those of class ``CORE
WELLTAP`` and ``CORE SPACER`` in the kit's LEF, which covers the kit's
decap cells too. ``vt_counts.tsv`` and ``cells.tsv`` are now counted from
the same database and recounted from the DEF by
``scripts/check_vt_counts.py``. ``make layout-clock-arrival`` reports the
early and late arrival at the registers and at the SRAM clock pins.
``make layout-port-timing`` is new, and reports the worst setup and hold
slack of each port group. ``make pinmap`` writes ``doc/pinmap.csv`` from
the committed abstract.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - log
   * - ``make views``
     - views PASS in 201 s. ``mdd.v`` 111,428 instances, none physical-only.
       ``mdd_physical.v`` and ``mdd_lvs.v`` 239,016, of which 127,588
       physical-only. Vt counts agree with the DEF. The committed LEF and
       six models equal the fresh ones.
     - ``build/views/logs``
   * - ``make layout-clock-arrival``
     - PASS, smallest SRAM lead 45.9 ps at FF, in 40 s
     - ``clock_arrival_7_eco_*.txt``
   * - ``make layout-port-timing``
     - every port group timed in both modes at each corner, in 63 s
     - ``port_timing_7_eco_*.txt``
   * - ``make pinmap``
     - 1,913 pins, 2,001 shapes, every signal pin on one edge
     - ``doc/pinmap.csv``
   * - ``make check-scan SCAN_NETLISTS=build/views/mdd.v``
     - SCAN PASS, 16 chains of 1,437 flops, one lockup latch
     - ``build/checks/scan``
   * - ``make check-xprop XPROP_NETLIST=build/views/mdd.v``
     - XPROP PASS on the RTL and on ``mdd.v``
     - ``build/checks/xprop``
   * - ``make integration-figures``
     - the views, clock arrival, port slack, scan shift of ``mdd.v`` and
       pin map again in 297 s, with the same figures and an unchanged
       ``doc/pinmap.csv``
     - ``build/views/logs``, the reports above
   * - ``make checks-bad``
     - PASS, all seven bad inputs fail as they should, in 123 s
     - ``build/checks/*_bad``

The reports lie in ``build/pnr/reports/asap7/mdd/base``. The late
insertion delay of ``clk`` at SS, 344.0 to 419.6 ps, and at FF, 195.5 to
244.0 ps, repeats the figures that the notes gave before without a kept
report. The new figures are the early arrivals and those at the SRAM
clock pins::

    clock arrival: clk    22890 registers, early 165.6 to 206.9 ps, mean 180.2 ps, fast corner
    clock arrival: clk    22890 registers, late  195.5 to 244.0 ps, mean 214.1 ps, fast corner
    clock arrival: hclk     102 registers, early 38.8 to 40.7 ps, mean 39.7 ps, fast corner
    clock arrival: clk       18 SRAMs, early 102.9 to 134.4 ps, mean 116.4 ps, fast corner

The port slack at FF, in the layout tool's view::

    port timing: func fast    ahb_in     56 ports, setup +920.6 ps at ahb_hready, hold +6.6 ps at ahb_haddr[2]
    port timing: func fast    scan_in    16 ports, setup +386.9 ps at scan_in[15], hold +4.6 ps at scan_in[2]
    port timing: func fast    feed_b    146 ports, setup +481.2 ps at feed_b_tkeep[6], hold +17.6 ps at feed_b_tdata[37]
    port timing: func fast    cap_out   552 ports, setup +408.6 ps at cap_out[397], hold +27.8 ps at cap_out[551]

The layout tool reads ``scan_in[2]`` at +4.6 ps, as the ECO stage did, and
sign-off read +3.0 ps in run 23. The clock window of the notes is taken
from these hold figures, so it is 1.2 to 1.6 ps wider than sign-off would
allow.

.. list-table:: Hand-off counts before and after
   :header-rows: 1

   * - figure
     - before
     - run 30
   * - ``mdd.v`` instances
     - 239,016, taps, decap and fill included
     - 111,428 (111,410 cells and 18 SRAMs)
   * - ``vt_counts.tsv``
     - listed and removed library cells of each Vt
     - LVT 6,964, RVT 100,770, SLVT 3,676 instances, 16,227.3 um2
   * - SLVT share
     - 3.3% by ``check_cells.py`` on the DEF
     - 3.3% of instances, 1.9% of area

Bad inputs
----------

Each new check was seen to fail on its bad input:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - message
   * - ``make check-views-bad``
     - ``mdd_physical.v`` read back as ``mdd.v``
     - ``views FAIL: 127588 physical-only instances in .../mdd_physical.v``
   * - ``make check-views-bad``
     - the counts of ``7_eco.odb`` against ``6_final.def``
     - ``vt counts FAIL: 48 figures differ from .../6_final.def``
   * - ``make check-port-timing-bad``
     - ``func.sdc`` without its port delays
     - ``port timing FAIL: 10 port groups without a timed path in func at the fast corner``
   * - ``make check-clock-arrival-bad``
     - every SRAM clocked from a register's leaf net
     - ``clock arrival FAIL: fast corner, 18 SRAMs, smallest lead -152.2 ps``
   * - ``scripts/pin_map.py`` by hand
     - the abstract with ``ahb_haddr[0]`` moved 50 um into the block
     - ``signal pin ahb_haddr[0] on M5 at (105.552, 50.0) lies on no single edge``

The clock arrival check was run again because its script changed. Its bad
input's own layout session ran on every core until this run, and now keeps
to ``LAYOUT_THREADS``. It
fails at -152.2 ps, where the table of project checks gives -100.3 ps for the same bad
input. The cause of that difference was not looked into. The pin map's
bad input has no make target.

Not checked
-----------

No sign-off run was made. The power and IR figures in the notes are those
of run 23, and the split of the SRAMs' power is that of run 18. The
port report flags a group with no setup path, but not one that loses its
hold path. The chain lengths come from the layout's chain report and were
matched against ``mdd.v`` by the scan check, not recounted from the DEF.
``make views`` still requires ``7_eco.v`` among its inputs, although it no
longer copies it.
