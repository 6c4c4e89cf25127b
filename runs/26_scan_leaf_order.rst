Scan chains ordered by clock leaf
=================================

Run 49 built the block twice from the same netlist, once with the chains in the order of the stitch at global
placement and once reordered by clock leaf after the clock tree. The first build gave the ``7_eco.def`` of
release 1.1 again (SHA-256 ``15853a5e...``), so its figures are those of the release. Each build took about 10
minutes at six threads.

Cause
-----

The chains are stitched after the first global placement, by location only: a serpentine over bands 10.8 um
high, cut into 16 chains of equal length. The clock tree is built later and clusters about eight sinks a leaf
without regard to that order, so only 4,124 of the 22,976 neighbour pairs ended up on one leaf. A shift path
from one flop's QN into the next flop's SI is a short wire, and at the fast corner a few ps of skew between two
leaves is enough to take it under the 15 ps hold margin. The SI pins are timed in both modes, because the
cells' SI hold check has an arc without a condition on SE, so most of these paths were repaired right after
the clock tree, in the functional session, and the shift pass before routing found only two endpoints left.

On the placed tree of the first build, with the 8,308 hold buffers of the repair after the clock tree taken out
again, a session of the shift constraints found 7,393 of the 22,992 SI pins under 15 ps at the fast corner and
1,061 under zero. The skew between neighbours at the fast corner was 1.9 ps on average, 7.2 ps at the 95th
percentile and 17.8 ps at most.

Fix
---

``flow/scan_reorder.tcl`` runs in the clock tree stage, right after ``cts_repair.tcl`` reads the constraints
again and before any hold repair. It reads the chains from the netlist, from each ``scan_in`` port through the
SI pins and the lockup latch to the scan-out buffer, so a rerun of the stage from ``3_place`` does not depend
on an earlier report. A flop's leaf is the net at its clock pin. Behind a clock gate that is the gate's output
net, whose flops share one arrival, while the leaf above the gate arrives a gate delay earlier. The leaves
follow a serpentine of horizontal bands by their centroid, and the flops of a leaf run from the one nearest the
previous flop to the one nearest the next leaf. The order is cut into 16 chains at the leaf boundary nearest
each equal cut, within 2% of it, and never after a synchronizer's first stage. The ``hclk`` flops lead the chain
whose core part lies nearest them, and the lockup latch moves onto the leaf of the last ``hclk`` flop and next
to it.

Only the SI pins, the latch's D and clock pins and the inputs of the scan-out buffers are rewired. The 17
repeaters that the placement's repair had put on the long SI nets of the old order drove nothing afterwards
and were removed. The stage rewrites ``scan_chains.txt`` and reads the constraints once more, since the scan
ports' budgets follow the clock of the flop at each chain's end and the ``hclk`` flops moved from chain 2 to
chain 0. The latch was renamed ``scan_lockup_0`` to match.

From ``4_1_cts.log``::

    scan reorder: 22992 flops on 2371 clock leaves, 1019 of them clock gate outputs
    scan reorder: 88 flops behind a crossing
    scan reorder: 16 chains of 1428 to 1449 flops, fabric flops in chain 0 (chain 2 before), 17 scan repeaters removed
    scan reorder: neighbours on one leaf 4124 of 22976 before, 20621 of 22976 after
    scan reorder: scan wire estimate 73472 um before, 69836 um after

The second build stopped in the shift pass of the ECO stage at first. That pass split the clock gate net
``u_sequencer.g_bank[7].u_bank._0033_`` a second time, after the functional pass had split it, and asked for
the name ``clock_repeater_0`` again, which was taken. ``flow/clock_drive.tcl`` now numbers new repeaters after
those already in the design. The release layout never split a net twice, so it is not affected.

Results
-------

.. list-table:: Hold picture of the shift mode at the clock tree stage
   :header-rows: 1

   * - figure
     - order by location
     - order by clock leaf
   * - neighbour pairs on one leaf
     - 4,124 of 22,976
     - 20,621 of 22,976
   * - scan wire estimate
     - 73,472 um
     - 69,836 um
   * - neighbour skew at FF, mean / 95th percentile / largest
     - 1.9 / 7.2 / 17.8 ps
     - 0.5 / 2.7 / 15.2 ps
   * - SI pins under 15 ps at FF, placed tree without its hold buffers
     - 7,393 (1,061 under zero, worst -34.6 ps)
     - 839 (135 under zero, worst -32.7 ps)
   * - SI pins under 15 ps at FF, placed tree as the shift pass finds it
     - 2
     - 0
   * - repair after the clock tree: endpoints under the margin / hold buffers
     - 8,086 / 8,308
     - 1,544 / 1,708
   * - shift pass before routing: endpoints under the margin / hold buffers
     - 2 / 84
     - 6 / 47

The six endpoints of the shift pass in the second build are D pins (the worst is
``u_ahb_bridge.fabric_wdata_q[11]`` at 14.5 ps), not SI pins.

.. list-table:: Through routing and the ECO stage
   :header-rows: 1

   * - figure
     - order by location
     - order by clock leaf
   * - after global routing: endpoints under the margin / hold buffers
     - 1,487 / 3,800
     - 290 / 1,857
   * - ECO, functional
     - 112 / 2,506
     - 20 / 1,294
   * - ECO, shift
     - none under zero, 6,537 padded / 2,410
     - none under zero, 131 padded / 128
   * - hold buffers in the final netlist
     - 17,108
     - 5,034
   * - logic cells / standard cell area
     - 120,779 / 16,785 um2
     - 109,807 / 16,266 um2
   * - ``make layout-timing``, func: setup SS / hold FF
     - +111.4 / +17.1 ps
     - +56.5 / +17.5 ps
   * - ``make layout-timing``, shift: setup SS / hold FF
     - +949.0 / +17.1 ps
     - +935.2 / +17.5 ps

``make check-scan`` passed on ``6_final.v``, ``7_eco.v`` and ``build/views/mdd.v`` of the second build::

    scan_chains: 16 chains of 1428 to 1449 flops, 1 lockup latches, 18 macros
    SCAN PASS: 16 chains shifted 2914 cycles, every flop in place, 18 macros unchanged

``make check-scan-bad`` still fails on the cut chain as it should. In the first build the setup repair after the
clock tree removed ``scan_in_buffer_13`` and ``scan_in_buffer_14``, while the second keeps all 32 scan port
buffers to the end.

The worst functional setup path at SS lost 55 ps, from +111.4 ps (``u_feed_a.u_walker.avail[17]``) to +56.5 ps
(``u_feed_a.u_walker.left[15]``). No scan connection lies on it. The setup repair after the clock tree took
another course in the second build: in the first it restructured logic and traded buffers (2,455 out, 1,360 in)
to reach +28.1 ps on estimated wires, in the second it only resized cells and reached +31.6 ps. The path into
``left[15]`` therefore kept a ripple of ten full adders that the first build had restructured, and gave 163.9 ps
of slack there against 56.5 ps. Both layouts meet the setup margin of 0 ps, which is all that the repair aims for.

Not checked
-----------

The sign-off command was not run on the new layout, so its slack, slew, capacitance, DRC, LVS, power and IR
figures are unknown. The integration notes outside their Scan section still give the cell counts, hold buffers
and port timing of run 32. The SI figures on the tree without its hold buffers come from a session outside the
flow that took the repair's buffers out again and left its sizing, so they are an estimate of the placed tree
before repair, and that script is not in the repository. The nets from which the 17 repeaters were removed were
not checked on their own for slew or capacitance. The effect of the new order on test patterns was not looked
at. Note that ``scan_chains.txt`` is written by two stages: after global placement it holds the stitched order,
and only once the clock tree stage has run again does it match the netlist that ``make check-scan`` reads.
