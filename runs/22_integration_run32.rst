Run 32: integration figures on the layout of run 31
====================================================

Run 31 gave the hold repair margin in ps and added about 9,400 hold buffers,
so every figure that the integration notes took from the layout of runs 18
and 23 was out of date. Run 32 measured them again on the layout of run 31,
whose ``7_eco.def`` has the SHA-256 ``15853a5e...``. No layout step was
rerun. The targets were ``make integration-figures``, ``make
views-compare``, ``make views-sdc-compare`` and ``make trial-top``.

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``make integration-figures``
     - views PASS, clock arrival PASS, port timing of every group in both
       modes at each corner, SCAN PASS on ``mdd.v``, pin map of 1,913 pins
       and 2,001 shapes. The committed LEF and six models equal the fresh
       ones, and ``doc/pinmap.csv`` is unchanged.
     - 312 s
   * - ``make views-compare``
     - PASS, largest difference 8.6 ps, tolerance 10 ps
     - 41 s
   * - ``make views-sdc-compare``
     - PASS, largest difference 0.6 ps, tolerance 3.5 ps
     - 75 s
   * - ``make trial-top``
     - PASS in both routes, 0 router violations, 0 open nets, 0 conflicts
       with block metal
     - 84 s

The read back and the counts::

    views PASS: mdd.v, 120797 instances of which 0 physical-only, 1911 ports
    views PASS: mdd_physical.v, 250215 instances of which 129418 physical-only, 1911 ports
    vt counts PASS: 120779 logic cells of 16785.473 um2, SLVT 3982, 129418 physical-only, 18 macros, 274 cells

The ports that bound hold at FF in run 30 now keep more than the 15 ps
repair margin::

    port timing: func fast    ahb_in     56 ports, setup +920.5 ps at ahb_hready, hold +18.7 ps at ahb_haddr[8]
    port timing: func fast    scan_in    16 ports, setup +396.4 ps at scan_in[15], hold +26.4 ps at scan_in[2]
    port timing: func fast    feed_b    146 ports, setup +466.4 ps at feed_b_tkeep[6], hold +28.3 ps at feed_b_tdata[0]
    port timing: func fast    cap_out   552 ports, setup +399.5 ps at cap_out[517], hold +27.2 ps at cap_out[551]
    clock arrival PASS: fast corner, 18 SRAMs, smallest lead 48.3 ps, at least 40.0 ps

Figures that moved
------------------

The earlier figures are those of run 30, and for the model and constraint
comparisons those of run 29, both on the layout of runs 18 and 23.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - run 32
   * - ``mdd.v`` instances
     - 111,428
     - 120,797
   * - ``mdd_physical.v`` instances, of which taps, decap and fill
     - 239,016, 127,588
     - 250,215, 129,418
   * - standard cells LVT, RVT, SLVT
     - 6,964, 100,770, 3,676
     - 6,789, 110,008, 3,982
   * - standard cell area
     - 16,227.3 um2
     - 16,785.5 um2
   * - ``clk`` register early mean at FF, late mean at SS
     - 180.2, 373.2 ps
     - 182.5, 375.9 ps
   * - smallest SRAM lead at SS, TT, FF
     - 86.8, 60.5, 45.9 ps
     - 89.5, 63.0, 48.3 ps
   * - hold at FF, ``scan_in``
     - +4.6 ps
     - +26.4 ps
   * - hold at FF, ``ahb_*`` inputs
     - +6.6 ps
     - +18.7 ps
   * - hold at FF, ``feed_b_*``
     - +17.6 ps
     - +28.3 ps
   * - setup at SS, ``rec_ready``
     - +138.4 ps
     - +114.7 ps
   * - setup at SS, ``cap_out``
     - +161.5 ps
     - +144.0 ps
   * - ``clk`` window from the port slack, early and late
     - 17.6, 27.8 ps
     - 28.3, 27.2 ps
   * - ``hclk`` window from the port slack, early and late
     - 6.6, 50.5 ps
     - 18.7, 51.0 ps
   * - models against the flat block, largest difference
     - 8.5 ps
     - 8.6 ps
   * - model hold optimism, largest
     - 3.5 ps (``cap_`` inputs, SS)
     - 3.7 ps (``cap_`` inputs, SS), 3.1 ps (feeds, FF)
   * - hand-off constraints against the project's, largest difference
     - 3.2 ps
     - 0.6 ps

The notes now also give the window from the flat timing of the model check,
which leaves out the reference register's clock credit. That window is
23.0 ps early to 22.5 ps late for ``clk`` and 17.7 ps early to 48.5 ps late
for ``hclk``. The log of the four targets begins inside the model table, so
the table was read from ``build/views/compare/models.txt``.

Not checked
-----------

No sign-off run was made. Power and IR drop in the notes are still those
of run 23, on the layout before the hold margin change, and ``make
check-cells-all`` and ``make checks-bad`` were not run on the new layout.
The only sign-off figure for the ports is the worst hold of run 31, +16.6 ps
on ``ahb_haddr[9]``, 2.1 ps below the layout tool. The layout tool's port
slack, which keeps the clock credit, reads input setup at SS up to 2.4 ps
lower than the flat timing of the model check, which does not. The cause
was not looked into, and neither was the growth of the model's hold
optimism on the feeds from 0.7 to 3.1 ps at FF.
