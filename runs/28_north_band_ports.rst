Runs 55 to 61: the north band's ports
=====================================

``make views-compare`` failed on the layout of run 54: the functional model
read 16.5 ps less setup on ``cap_in`` at SS than the flat block (tolerance
10 ps, 8.6 ps in release 1.1), worst at ``cap_in[175]``, whose pin carried
24.9 fF against 15.1 fF before. The model lumps the wire from the pin to the
first cell onto the chip's driver, so the error grows with that wire. The
record run on the layout of run 54 (run 55, stopped once this was found)
also read 101.94 mW of power against 99.37 mW in release 1.1 (run 57, the
power check alone on release 1.1 built again in run 53).

Cause
-----

The north band holds three regions, the two capture stages and
``ctrl_regs``, which together cover it from edge to edge. Global placement
keeps every cell outside a region's group out of the region's box, and the
port buffers come after the regions are made, so no port buffer of the
band's 1,491 ports could be placed in it. In run 54, 345 of the 552
``cap_in`` buffers stood between 74 and 140 um high, 50 to 80 um south of
their pins and of the stage 1 flops that they feed, and ``cap_in[175]``'s
wire also took a detour that release 1.1's routes had not. The record port
registers were in no region either, and all 384 of them stood outside the
band, so every ``rec_data`` path crossed the SRAM row twice. The repair
buffers on these long nets took 2.3 mW more than in release 1.1.

Fix
---

``flow/regions.tcl`` now buffers the ports itself, before it makes the
regions, and puts the ``cap_in`` buffers into the stage 1 group, the
``cap_out`` buffers into the stage 2 group, and the ``rec_`` buffers with
the record port registers behind them into the ``ctrl_regs`` group. The
buffers stay ``dont_touch`` through global placement, whose timing-driven
mode would take them out and put its own in again, and
``release_regions.tcl`` frees them with the regions.
``DONT_BUFFER_PORTS = 1`` keeps the flow from buffering the ports a second
time. Run 56 built this in a scratch folder and run 58 from the committed
files, with the same ``7_eco.def`` (SHA-256 ``25e97d9e...``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run 54
     - run 58
   * - ``cap_in`` buffers more than 4 um south of the band
     - not read
     - 345 of 552
     - 0
   * - record port registers in the north band
     - 0 of 384
     - not read
     - 384 of 384
   * - models against the flat block, largest difference
     - 8.6 ps
     - 16.5 ps (fail)
     - 2.5 ps
   * - power at the workload (sign-off power)
     - 99.37 mW
     - 101.94 mW
     - 97.67 mW
   * - of which port buffers
     - 2.53 mW
     - 2.70 mW
     - 1.09 mW
   * - of which repair buffers
     - 5.83 mW
     - 8.11 mW
     - 6.12 mW
   * - of which clock tree, SRAM clock drivers and clock gates
     - 10.16 mW
     - 10.20 mW
     - 10.00 mW
   * - smallest SRAM clock lead at FF (at least 40 ps)
     - 48.3 ps
     - 47.7 ps
     - 50.0 ps
   * - hold cells
     - 17,108
     - 2,303
     - 2,812
   * - placed instances
     - 120,779
     - 107,300
     - 106,947
   * - cell area
     - 16,785.5 um2
     - 16,097.7 um2
     - 15,979 um2
   * - setup at SS, functional (``make layout-timing``)
     - +111.4 ps
     - +145.5 ps
     - +137.7 ps
   * - hold at FF, both modes (``make layout-timing``)
     - +17.1 ps
     - +15.8 ps
     - +15.8 ps

The power rows add up the sign-off power check's instance table by cell
class, with the 18 SRAMs' 0.9 mW each on top of their Liberty figures, which
gives the check's own total. The input ports' paths are now short, so hold
repair pads them more: 1,442 of the 2,812 hold cells serve input ports,
against 604 in run 54, and 898 of the 1,738 cells from after the clock tree
lie on paths that would keep the margin without them on the routed wires.
That repair works on estimated wires and was left as it is, since the
hold cells stay well under the target.

Hold at sign-off
----------------

The sign-off slack and electrical checks on run 58's layout (run 59, 450 s)
passed, with setup +147.4 ps at SS, but read the functional hold at FF as
+14.83 ps, from ``u_sequencer.issue_entry_q[212]`` to
``read_entry_q[212]/D``, where the layout tool's worst path at FF was +15.84
ps. The ECO repair had aimed at 15 ps, so sign-off fell under the 15 ps that
it must read. ``ECO_HOLD_MARGIN`` is now 17 ps, and run 60 built the flow
again with it.

::

  hold/func/FF    0.014831 ns (at least 0), u_sequencer.issue_entry_q[212]$_DFF_P_/QN to u_sequencer.read_entry_q[212]$_DFFE_PP_/D
  hold/func/TT    0.022188 ns (at least 0), u_ctrl_regs.u_recovery_queue.entry_q[1147]$_DFFE_PP_/QN to ...entry_q[1051]$_DFFE_PP_/D
  setup/func/SS   0.14742 ns (at least 0), u_feed_a.u_walker.state[2]$_SDFFE_PP0P_/QN to u_feed_a.u_walker.avail[17]$_SDFF_PP1_/D

Run 60 and the record run 61
-----------------------------

Run 60 gave 3,246 hold cells (1,451 of them on input ports), 107,381
placed instances and 16,006 um2 of cells, and ``make layout-timing`` read
+137.8 ps of setup at SS and +17.8 ps of hold at FF. The record run 61
(``signoff run --record --only placement,routing,slack,power,ir,exceptions,
constrained,electrical,clocks``, 2,760 s) passed every check and renewed
runs/signoff.csv::

  setup/func/SS    0.14745 ns (at least 0), u_feed_a.u_walker.state[2]$_SDFFE_PP0P_/QN to u_feed_a.u_walker.avail[17]$_SDFF_PP1_/D
  hold/func/FF     0.016849 ns (at least 0), u_ctrl_regs.u_recovery_queue.entry_q[172]$_DFFE_PP_/QN to ...entry_q[67]$_DFFE_PP_/SI
  output_hold/func/FF  0.044593 ns (at least 0), u_queue_b.store_q[2524]$_DFFE_PP_/QN to scan_out[1]
  total            97.69 mW on the run test=workload, mode func, corner TT
  drop/VSS         1.268 % (at most 3), 8.88 mV

Hold is +36.9, +25.5 and +16.8 ps at SS, TT and FF in both modes, the
clock network takes 9.98 mW of the power and leakage 2.39 mW.

Not checked
-----------

The placement changed everywhere, so every figure of the layout is new.
The split of the repair buffers' power between slew, fanout and setup
repair was not read. Whether the scan ports' buffers, which stay at the
south edge, would gain from the same treatment was not looked at.
