Whole sign-off run on run 7's layout
====================================

``signoff run signoff/mdd.toml -j 4``, started at 01:28 on run 7's ECO database (``7_eco.def``, ``7_eco.gds``,
110,865 cells) and the netlist synthesized from RTL commit 7da079b. It was stopped after 45 minutes, before drc,
clocks, sdc, constrained, exceptions and the last checks had reported, because two RTL commits had landed
meanwhile (0f42871 and 1378619). The final figures come from a later run on the layout of the current RTL.

Checks that failed
------------------

=============  =====================================================================  ===========================
check          report line                                                            cause
=============  =====================================================================  ===========================
structure      ``fail unread_input: ... ahb_htrans[0]``                               htrans[1] alone decides an
                                                                                      AHB-Lite transfer here; an
                                                                                      [[allow]] entry followed
crossings      ``fail other/rst_n: rst_n, hresetn: matches no crossing``              the shift-mode reset entry;
                                                                                      sign-off searches no shift
                                                                                      mode, so it went
electrical     ``slew/func/SS: 39 pins over; worst u_rec_out.clockgate$_90/SE         scan_en's tree (below)
               0.4821 ns (at most 0.32)``; 11 pins at TT, the same in shift
rtl            ``2 of 973 outputs differ``, ``7104 of 23483 registers``               the netlist is older than
                                                                                      the RTL (258 sequencer
                                                                                      registers have no partner)
bench          ``run/test=workload: ... cycle 26924: feed 1 record differs``          the RTL of that time; the
                                                                                      same on RTL and netlist
coverage       error, the workload run does not pass                                  as bench
mutants        error, the workload run does not pass                                  as bench
gatesim        ``test=header_dense: ... cycle 12141: feed 1 record differs``          the RTL of that time, on
                                                                                      the synthesized and the
                                                                                      final netlist alike
=============  =====================================================================  ===========================

Checks that passed: lock, design, size, grid, placement, lvs, parasitics, slack (36 of 36), corners, power,
equiv, ir (2 of 2, with the bump-row feed points), macros and routing (6 of 6).

Scan enable
-----------

The slew misses are all on scan_en's nets. The repair skips a net under case analysis, and one BUFx2 drove
32 clock gate SE pins of ``u_rec_out`` spread from x 56 to 201 um::

    Net net11584   Wire capacitance: 42.30   Number of loads: 32
     load_slew11584/Y output (BUFx2_ASAP7_75t_R) (179, 66)

A ``repair_design -case_ports`` after the first repair and in the ECO stage was written to buffer it to the
libraries' limits, but it was not run before the flow files were frozen, and is kept aside as later work.
