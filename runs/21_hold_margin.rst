Hold repair margin
==================

Run 22 left the FF hold of the routed block at +3.0 ps, against a repair margin of 15 ps, and 3,310 hold
endpoints of the functional mode under 15 ps at FF in the sign-off timing of run 23. The classes were input
ports with zero minimum delay (``scan_in[2]``, ``ahb_haddr[2]`` to ``[9]``), shifts of the entry queues and
the record queue from one flop's QN into the next flop's SI, and other register-to-register paths. SRAM pins
and the lockup latch were not among them.

Cause
-----

The margin was written as ``HOLD_SLACK_MARGIN = 0.015``, meant as ns, but the repair takes it in the time unit
of the constraints, which is ps on this kit. Every hold repair of the flow (after the clock tree, the shift-mode
pass before routing, after global routing and both passes of the ECO stage) therefore aimed at 0.015 ps. The
logs show it: the ECO stage of run 19 repaired one endpoint at -0.393 ps and stopped at +4.6 ps, and the shift
pass then found no violation. This is also why the 25 ps margin of run 10, written the same way, moved nothing,
and why no port net was buffered: none was under 0.015 ps.

Fix
---

``flow/config.mk`` now gives the margin as 15, in ps. Nothing else changed, and the layout was run again from
the floorplan at the frozen outline (run 31, 7 min 55 s at six threads). A second build from the commit that
carries the change gave a ``7_eco.def`` equal byte for byte (SHA-256 15853a5e...).

.. list-table::
   :header-rows: 1

   * - hold repair
     - endpoints under the margin
     - hold buffers inserted
   * - after the clock tree
     - 8,086
     - 8,308
   * - shift mode, before routing
     - 2
     - 84
   * - after global routing
     - 1,487
     - 3,800
   * - ECO, functional
     - 112
     - 2,506
   * - ECO, shift
     - none under zero, 6,537 padded
     - 2,410

Result
------

``signoff run signoff/mdd.toml --only slack,electrical -j 4`` on the new layout passed both checks (36 of 36 and
13 of 13 items, 959 s):

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 31
   * - hold FF / TT / SS, func and shift
     - +3.0 / +7.1 / +16.8 ps
     - +16.1 / +26.8 / +39.0 ps
   * - hold endpoints under 15 ps at FF, func
     - 3,310
     - 0
   * - worst port hold at FF
     - +3.0 ps (``scan_in[2]``)
     - +16.6 ps (``ahb_haddr[9]``)
   * - setup SS, func / shift
     - +139.0 / +939.0 ps
     - +116.5 / +952.9 ps
   * - hold buffers placed
     - 7,685
     - 17,108
   * - placed instances without taps, decap and fill
     - 111,410
     - 120,779

The worst FF hold path is now an entry queue shift (``u_queue_a.store_q[1404]`` into ``store_q[1026]/SI``,
+16.1 ps). The extra hold buffers cost 23 ps of setup at SS on the worst functional path and about 9,400 placed
instances. Most of them come from the repair after the clock tree, which works on estimated wires; that stage
found 8,086 endpoints under 15 ps where the routed block of run 23 had 3,310, so part of its repair is spent on
paths that routing would have slowed anyway. A margin applied only after routing was not tried. Power, IR drop
and the rest of the sign-off checks on this layout come from the whole sign-off run that follows.
