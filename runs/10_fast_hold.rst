Hold at the fast corner
=======================

Run 18 signed off with +16.8 ps of hold at SS, +7.1 ps at TT and +3.0 ps at FF, although the flow repairs hold
to a 15 ps margin. Run 22 repeated the sign-off timing (``signoff run signoff/mdd.toml --only slack``) on the
layout of run 19, which is equal byte for byte to that of run 18, and gave the same figures in both modes (setup
+139.0 ps at SS in func, +939.0 ps in shift). No flow change was made after it.

Worst paths at FF
-----------------

The sign-off report lists the five worst paths of each clock group, so ten were read, not twenty:

.. list-table::
   :header-rows: 1

   * - slack, ps
     - path
     - class
   * - 3.0
     - ``scan_in[2]`` to ``u_ahb_bridge.fabric_addr_q[6]/SI``
     - input port with zero minimum delay, into the head of a chain (hclk)
   * - 5.4 to 6.1
     - ``ahb_haddr[2]`` to ``[5]`` into ``u_ahb_bridge.fabric_addr_q``
     - input ports with zero minimum delay (hclk)
   * - 7.7 to 7.9
     - ``u_queue_a`` and ``u_queue_b`` ``store_q`` shifts, one walker path
     - register to register (clk)

No SRAM pin and no lockup latch path is among them. The worst path is one port buffer long::

    0.0396 ^ u_ahb_bridge.state_q[0]$_DFF_P_/CLK   (reference of the mean hclk arrival)
    0.0407 v scan_in[2] (in)
    0.0596 v scan_in_buffer_2/Y (HB1xp67_ASAP7_75t_R)
    0.0603 v u_ahb_bridge.fabric_addr_q[6]$_DFFE_PP_/SI
    0.0481 ^ u_ahb_bridge.fabric_addr_q[6]$_DFFE_PP_/CLK
    0.0080 clock uncertainty, 0.0012 library hold time
    0.0030 slack (MET)

The port's input delay counts from the mean hclk arrival at the port registers (39.6 ps), and the capturing flop
is clocked 8.5 ps later. That skew and the 8 ps uncertainty take up the whole path. The clk register-to-register
paths are shifts of the entry queues, flop output straight into the next flop's SI, with 25.9 ps of clock
reconvergence pessimism removed.

What the flow saw
-----------------

The ECO stage's functional hold repair (15 ps margin) reports one endpoint under its margin, inserts 1,010 hold
buffers and ends at +4.6 ps on the same SI pin in its own view; the shift pass then reports no violation with the
same +4.6 ps. So the flow sees the binding endpoint and does not buffer it. Why the repair leaves the port nets
of ``scan_in`` and ``ahb_haddr`` unbuffered was not found, and why the clk shift paths end at +7.7 ps against the
15 ps aim was not compared in detail. The 1.6 ps between the flow's +4.6 ps and sign-off's +3.0 ps was not
explained either.

Open
----

No fix was tried. The next step is a scripted ECO step that puts a delay cell on each input port net whose FF hold
is under the margin (the ``scan_in`` and ``ahb_haddr`` nets first), rerun from the ECO stage and judged by
``--only slack,electrical``. Hold is met at every corner, and the binding class is ports with a zero minimum
input delay, so the chip must keep at least its own hold margin at the block's inputs.
