Runs 45 to 54: hold repair where the routed block needs it
==========================================================

Run 43 found that 85% of release 1.1's 17,108 hold cells pad scan shift
paths between flops on two clock nets, that the repair after the clock tree
padded paths that routing slows anyway, that the repair pads paths which
already meet its margin, and that a third of the cells stand in runs of two
to four in series. Runs 45 to 48 changed the hold repair step by step and
were judged on the routed layout, with ``make layout-census`` and ``make
layout-timing`` (each mode at each corner alone, extracted wires). Run 49
ordered the scan chains by clock leaf (runs/26_scan_leaf_order.rst).

Changes
-------

Margin on routed wires only
  ``HOLD_SLACK_MARGIN`` is now -0.01 ps, so the repairs after the clock
  tree, in the shift pass before routing and after global routing mend only
  the paths that miss on estimated wires. At zero and above the repair also
  pads paths that meet narrowly. The ECO stage keeps the 15 ps
  (``ECO_HOLD_MARGIN``) on the extracted routed wires. It raises each
  clock's hold uncertainty by the margin for its repair and aims just under
  zero, so that it pads nothing that keeps the margin already. Just under
  zero the padding did not stop entirely before routing: after global
  routing in run 47, 12 endpoints missed and the repair inserted 1,434
  cells, against 2,407 for 73 endpoints at zero in run 45. The config
  file's comment says that it pads none, which these counts do not bear
  out. (The ECO's margin was later raised to 17 ps, runs/28_north_band_ports.rst.)

Runs of cells in series
  After the ECO's repair, ``flow/hold_runs.tcl`` turns each run of hold
  cells in series into the fewest of ``HB1xp67`` to ``HB4xp67`` whose
  delays at the fast corner add up to the run's, where the setup slack
  through the run is at least 50 ps, and a second repair mends any path that
  the merge left short.

Rounds after routing
  A net that the repair touches is routed again, and a detour of its old
  route can go. In run 47 the functional pass left ``u_cap_pipe.west_q[57]``
  at +0.65 ps and the shift pass, which resized ``input571`` and routed its
  net straight, cut ``cap_in[67]`` to ``west_q[67]`` from +22.5 to +0.4 ps
  at FF. Each ECO pass now extracts its own routes, repairs what fell under
  the margin and routes again, up to three rounds, and a third pass repeats
  the functional repair after the shift pass.

Setup aim
  Setup repairs aimed at 0 ps, so the slow-corner slack came out where the
  last change left it: 111.4 ps in release 1.1 and 56.5 ps with the leaf
  order alone (run 49). ``SETUP_SLACK_MARGIN`` and ``ECO_SETUP_MARGIN`` are
  now 125 ps, past the release's figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - placed instances
     - cell area, um2
     - setup SS, ps
     - hold FF, ps
     - SLVT
   * - 43
     - release 1.1
     - 17,108
     - 120,779
     - 16,785
     - +111.4
     - +17.1
     - 3.3%
   * - 45
     - margin 0 before routing (4 threads)
     - 14,978
     - 118,853
     - 16,634
     - +57.4
     - +17.0
     - 3.2%
   * - 46
     - run 45, placement's own repair kept out (4 threads)
     - 13,032
     - 115,007
     - 16,510
     - +62.5
     - +10.7
     - 2.8%
   * - 47
     - margin under zero, ECO margin as uncertainty, runs merged
     - 9,593
     - 113,286
     - 16,350
     - +95.9
     - +0.4
     - 2.8%
   * - 48
     - run 47 with the leaf order, rounds, third pass, setup aim
     - 2,303
     - 107,300
     - 16,098
     - +145.5
     - +15.8
     - 5.4%
   * - 51
     - run 48's flow built from the floorplan (withdrawn, off-list cells)
     - 2,150
     - 105,691
     - 15,881
     - +176.9
     - +15.8
     - 5.0%
   * - 54
     - run 51 with the floorplan repair kept to the cell list at zero margin
     - 2,303
     - 107,300
     - 16,098
     - +145.5
     - +15.8
     - 5.4%

Runs 47 and 48 started from the placement of release 1.1. Run 51 built
the committed flow from the floorplan at six threads. The setup aim also
reached the setup repair of the floorplan stage, which runs before that
stage reads the cell list and before any wire exists: it resized 35,830
cells, and 22,307 instances of xp33 cells, which the list removes, stayed to
the routed layout. ``make check-cells-all`` failed on it, and the layout was
withdrawn. That repair now reads the list and aims at zero
(``flow/floorplan_repair.tcl``), as it did in release 1.1, where it found no
path to repair. Run 54 built the flow again from the floorplan and gave run
48's layout byte for byte (``7_eco.def`` SHA-256 ``68bb0e91...``), with
every netlist and DEF on the list. Runs 45 and 46 ran at four threads, which draws another placement, so
their setup figures do not compare with the others, which ran at six from
the placement of release 1.1. Run 46 set ``GPL_KEEP_OVERFLOW = 0``: the
timing-driven placement then keeps none of its own buffers, and the repair
after placement buffers the final places. It left 6,776 repair buffers
against 9,186 in run 45, but it moves the placement, and run 48 met the
targets without it, so it was not taken.

In run 48 the repairs inserted 1,213 hold cells after the clock tree, none
in the shift pass before routing, 329 after global routing and 761 in the
ECO's first pass (921 inserted, 390 of them taken out again by merging 567
runs, and 29 more in one round after routing). The shift pass and the third
pass found nothing under the margin. The make targets read:

::

  eco: routed hold keeps the margin after round 1 (0.79 ps over it)
  func: slow corner, extracted wires, worst setup 145.5 ps, worst hold 34.4 ps
  func: fast corner, extracted wires, worst setup 344.4 ps, worst hold 15.8 ps
  shift: fast corner, extracted wires, worst setup 1095.2 ps, worst hold 15.8 ps

.. list-table:: Hold cells of run 54 by the stage that inserted them and by class
   :header-rows: 1

   * - class
     - after the clock tree
     - after global routing
     - ECO
     - all
   * - input ports
     - 456
     - 79
     - 69
     - 604
   * - scan shift into SI
     - 400
     - 84
     - 548
     - 1,032
   * - recovery-queue shift
     - 164
     - 18
     - 60
     - 242
   * - record-queue shift
     - 30
     - 18
     - 2
     - 50
   * - other register to register
     - 163
     - 130
     - 82
     - 375
   * - SRAM pins, output ports, entry-queue shift
     - 0
     - 0
     - 0
     - 0
   * - all
     - 1,213
     - 329
     - 761
     - 2,303

In run 54, 20,621 of the 22,976 neighbour pairs share a clock net, 129 of
the 1,213 cells from after the clock tree would not be needed on the routed
wires, and 214 runs of two cells remain. A run stays where the setup slack
through it is under 50 ps or where two cells are the fewest that give its
delay, and the repair after the merge can put a second cell behind a merged
one; which of these holds for each run was not read. The cells are
``HB1xp67`` (1,358), ``HB2xp67`` (216), ``HB3xp67`` (475), ``HB4xp67``
(250) and four ``BUFx2``.

Costs and what was not checked
------------------------------

In run 48 the setup aim made the repair after the clock tree swap 25,459
cells to another threshold voltage and add buffers: SLVT rose from 3.3% to
5.4% of the placed instances, against the 25% cap, and the other repair
buffers from 8,961 to 10,003. The scan shift class keeps 1,032 cells, mostly at the
2,355 jumps between clock nets that the chain order cannot avoid. The
inverters on flop outputs stay (run 44). No class of endpoint was given a
margin under 15 ps. Hold at the typical corner is not repaired by the flow
and is read by sign-off only. A sign-off run on the layout of run 48 (run
50, slack, electrical, power and clocks) was stopped before it ended, once
run 51 had replaced that layout, and the record run on run 51's layout (run
52) was stopped after its placement, electrical and slack checks had passed,
once the off-list cells were found. Sign-off figures of the release 1.2
layout come from the record run 55.
