Run 60: integration figures on the release 1.2 layout
=====================================================

Release 1.2 changes the layout only. The scan chains are ordered by clock
leaf after the clock tree, hold repair keeps its margin on the routed wires
only, the north band's port buffers and record port registers are placed
beside their pins, and the ECO aims at 17 ps of hold. Every figure that the
integration notes took from the layout of run 31 was therefore out of date.
They were measured again on the layout of run 60, whose ``7_eco.def`` has
the SHA-256 ``7296c9c9...``. No layout stage was rerun, and the layout tool
ran at six threads.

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
     - 116 s
   * - ``make views-compare``
     - PASS, largest difference 0.7 ps, tolerance 10 ps
     - 22 s
   * - ``make views-sdc-compare``
     - PASS, largest difference 0.8 ps, tolerance 3.5 ps
     - 32 s
   * - ``make trial-top``
     - PASS in both routes, 1,911 pins reached, 0 router violations, 0 open
       nets, 0 conflicts with block metal, 90 of 90 supply shapes under a
       strap
     - 36 s
   * - ``make check-scan``
     - PASS on ``6_final.v`` and ``7_eco.v``, 16 chains of 1,425 to 1,443
       flops, 1 lockup latch, 2,902 cycles
     - 22 s
   * - ``make layout-clock-slew``
     - PASS in both modes, worst 53.8 ps at SS (``sram_clock_bank7/Y``),
       0 of 28,757 pins over 60 ps
     - 26 s
   * - ``make check-cells-all``
     - PASS, no instance off the list in the synthesized netlist or in any
       netlist or DEF of the layout, SLVT 5.4% in the final layout
     - 40 s
   * - ``make layout-size``
     - 107,381 placed instances, 3,246 hold buffers, 9,351 repair buffers
     - 4 s

The read back and the counts::

    views PASS: mdd.v, 107399 instances of which 0 physical-only, 1911 ports
    views PASS: mdd_physical.v, 234027 instances of which 126628 physical-only, 1911 ports
    vt counts PASS: 107381 logic cells of 16006.376 um2, SLVT 5769, 126628 physical-only, 18 macros, 261 cells

The ports that bind hold at FF, and the clock lead::

    port timing: func fast    ahb_in     56 ports, setup +965.4 ps at ahb_hready, hold +19.2 ps at ahb_haddr[4]
    port timing: func fast    scan_in    16 ports, setup +410.4 ps at scan_in[14], hold +22.1 ps at scan_in[0]
    port timing: func fast    feed_b    146 ports, setup +488.5 ps at feed_b_tkeep[6], hold +25.3 ps at feed_b_tdata[97]
    port timing: func fast    scan_out   16 ports, setup +410.6 ps at scan_out[7], hold +17.8 ps at scan_out[1]
    clock arrival PASS: fast corner, 18 SRAMs, smallest lead 50.0 ps, at least 40.0 ps

The scan order, from ``4_1_cts.log``::

    scan reorder: 22992 flops on 2357 clock leaves, 1023 of them clock gate outputs
    scan reorder: 16 chains of 1425 to 1443 flops, fabric flops in chain 0 (chain 2 before), 17 scan repeaters removed
    scan reorder: neighbours on one leaf 4277 of 22976 before, 20635 of 22976 after

Figures that moved
------------------

The earlier figures are those of run 32 on the release 1.1 layout, and for
the scan chains those of run 49.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - run 60
   * - ``mdd.v`` instances
     - 120,797
     - 107,399
   * - ``mdd_physical.v`` instances, of which taps, decap and fill
     - 250,215, 129,418
     - 234,027, 126,628
   * - standard cells LVT, RVT, SLVT
     - 6,789, 110,008, 3,982
     - 9,823, 91,789, 5,769
   * - standard cell area
     - 16,785.5 um2
     - 16,006.4 um2
   * - hold buffers
     - 17,108
     - 3,246
   * - ``clk`` register early mean at FF, late mean at SS
     - 182.5, 375.9 ps
     - 172.5, 366.9 ps
   * - ``hclk`` register early mean at FF, late mean at SS
     - 39.8, 90.0 ps
     - 48.7, 110.4 ps
   * - smallest SRAM lead at SS, TT, FF
     - 89.5, 63.0, 48.3 ps
     - 96.9, 66.8, 50.0 ps
   * - ``clk`` clock tree path arcs at SS, zero slew
     - 169.3 to 380.2 ps
     - 159.3 to 386.9 ps
   * - worst port hold at FF (layout tool)
     - +18.7 ps, ``ahb_haddr[8]``
     - +17.8 ps, ``scan_out[1]``
   * - hold at FF, ``ahb_*`` inputs
     - +18.7 ps
     - +19.2 ps
   * - setup at SS, ``rec_ready``
     - +114.7 ps
     - +179.9 ps
   * - ``clk`` window from the port slack, early and late
     - 28.3, 27.2 ps
     - 25.3, 30.2 ps
   * - ``hclk`` window from the port slack, early and late
     - 18.7, 51.0 ps
     - 19.2, 56.8 ps
   * - ``clk`` window from the model check, early and late
     - 23.0, 22.5 ps
     - 21.1, 27.0 ps
   * - ``hclk`` window from the model check, early and late
     - 17.7, 48.5 ps
     - 18.9, 53.4 ps
   * - models against the flat block, largest difference
     - 8.6 ps
     - 0.7 ps
   * - model hold optimism, largest
     - 3.7 ps (``cap_`` inputs, SS)
     - 0.3 ps (``ahb_`` outputs, FF)
   * - hand-off constraints against the project's, largest difference
     - 0.6 ps
     - 0.8 ps
   * - scan chains, clock leaves, neighbours on one leaf
     - 1,428 to 1,449, 2,371, 20,621
     - 1,425 to 1,443, 2,357, 20,635
   * - lockup latch
     - ``DLLx1`` in the notes
     - ``DLLx3_ASAP7_75t_L``

The model check's window is now the narrower of the two on both clocks and
on both sides, so the notes keep their rule that a chip timed with the
models meets that window. Without the reference register's clock credit,
``scan_out`` keeps only +14.7 ps of hold at FF in the flat timing, against
+17.8 ps in the layout tool's port slack. The notes' sentence that every
hold repair aims 15 ps above the reference at every corner was replaced by
the flow's own aims, and the sign-off hold figure of run 31 was taken out,
because it belongs to release 1.1.

Not checked
-----------

No sign-off run was made, so the notes give no sign-off hold figure for
this layout. Power and IR drop in the notes are still those of runs 38 and
40 on the release 1.1 layout and are marked so. ``make checks-bad`` and
``make trial-top-drc`` were not run, and the feed points of the IR figure
were not written again from the new DEF, although the supply straps in the
pin map are unchanged. The figure of outputs without the block's derates
(38.8 ps, run 29) was not measured again. That no chain ends on the first
stage of a synchronizer is the reorder's own rule and was not checked
separately.
