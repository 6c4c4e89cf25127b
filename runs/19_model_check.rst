Timing models against the flat block
====================================

Run 29 checks the six timing models of ``make views`` against static timing of the routed block, and the
resolved hand-off constraints against the project's constraints. It used the layout of run 19, which is equal
byte for byte to that of runs 18 and 23 (``7_eco.def``, SHA-256 d4a91e9e...). A fresh ``make views`` of that
layout wrote the LEF and the six models equal byte for byte to those committed in ``views/``.

Method
------

``make views-compare`` runs two sessions for each mode and corner, each with only that corner's libraries
loaded. The first times the block flat from the routed database, its SPEF and the resolved constraints
``mdd_MODE.sdc``. The second times a top whose only cell is the model ``mdd``, with each pin wired to a port
of the same name, and reads the same constraints at the top's ports. For each port group, the worst setup and
hold slack of the two sessions are compared.

The top can apply most of the resolved file as it stands: clocks, uncertainty, case analysis, the driving cell,
the load and the global derates. Exceptions and derates that name pins, cells or library cells inside the block
are left out, and the top's log counts them: 7 maximum delays and 7 false paths in func, 6 of each in shift, and
the 4 SRAM derates in both.

The port delays count from a register clock pin inside the block (``-reference_pin``), which the top does not
have. Each such delay is therefore moved onto its clock with the pin's arrival from the flat session: the late
arrival for an input's maximum delay and the early one for its minimum, and for an output delay the early
arrival for setup and the late one for hold. The arrivals are written beside the tables, for example at the
slow corner:

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - late, ps
     - early, ps
   * - clk
     - ``u_rec_out.queue_q[701]$_DFFE_PP_/CLK``
     - 374.44
     - 309.42
   * - hclk
     - ``u_ahb_bridge.fabric_wdata_q[10]$_DFFE_PP_/CLK``
     - 89.83
     - 73.66

The model cannot give these figures. Its clock tree path arcs for clk at the slow corner and zero slew span
168 to 378 ps, so a top that took the shortest as the early reference would shift every hold budget by about
140 ps.

The resets have no arc in the models by design (record "Run 15: timing models and hand-off constraints"), and
the resolved constraints give them no input delay. The top therefore sets a zero input delay on ``rst_n`` and
``hresetn`` against each clock, and the check requires that the model then shows no path from them, and that
the flat view has the reset's maximum-delay path and no hold path. Every other group must have a setup and a
hold path in both views.

Cause and fix
-------------

The first comparison left the derates out of the top and kept the clock reconvergence credit in the flat view,
and differed by up to 14.1 ps. Two effects lay under that figure. The models' clock-to-output arcs carry no
derate, while their setup and hold arcs already match the derated flat view. Across the 989 outputs in func at
the slow corner, the model's arrival was 11.7 to 38.8 ps (median 33.4 ps) earlier than the flat one, close to the
5% late derate on each path. For ``cap_out[282]`` the flat path takes 796.7 ps from the clock port to the output,
and the model 758.2 ps (796.7 ps / 1.05 = 758.7 ps). This was measured in a session run once by hand, which
is not part of the project. The top now applies the block's global derates to the model, and the check arcs
are left as they are, since no cell check derate is set on them.

The second effect is the credit itself. An output delay counted from a register clock pin gets credit for the
clock path that the launching register shares with that pin (24.75 ps on ``cap_out[282]`` at the slow corner)::

    -37.23 1513.19   clock uncertainty
     24.75 1537.93   clock reconvergence pessimism
   -560.00  977.93   output external delay

A top with the model cannot give that credit, and it depends on which register stands for the mean arrival.
The flat session of the model check therefore times the port groups without it. Its path groups, which hold
the paths between registers, keep it.

.. list-table::
   :header-rows: 1

   * - comparison
     - ``rec_`` outputs setup, func slow
     - ``cap_`` outputs setup, func slow
     - ``cap_`` inputs setup, func slow
     - largest difference
   * - top without derates, flat with the credit
     - +4.3 ps
     - +14.1 ps
     - -4.2 ps
     - 14.1 ps
   * - top with derates, flat without the credit
     - +0.1 ps
     - +0.3 ps
     - -8.3 ps
     - 8.5 ps

Results
-------

Every group now agrees within 1 ps, except the ``cap_`` inputs. There the model is 7.4 to 8.5 ps pessimistic
for setup at every corner, and up to 3.5 ps optimistic for hold at the slow corner. The driving cell of a
``cap_in`` port sees the port's wire as a lumped capacitance at the model pin. On ``cap_in[84]`` at the slow
corner it takes 75.4 ps into 21.8 fF in the top, against 63.3 ps into the same capacitance behind the wire's
resistance in the flat view. The tolerance is 10 ps, just over the largest difference of 8.5 ps. The
difference is model minus flat, so a positive value means that the model is optimistic. Table of run 29
(``build/views/compare/models.txt``)::

    group                    mode   corner   setup flat  setup model  difference  hold flat  hold model  difference
    feed_a_, feed_b_ inputs  func   slow     210.1       209.2        -0.9        41.0       41.6        +0.6
    rec_ inputs              func   slow     137.5       137.6        +0.1        56.5       56.4        -0.1
    rec_ outputs             func   slow     132.4       132.5        +0.1        99.5       99.5        -0.0
    cap_ inputs              func   slow     159.9       151.7        -8.3        46.6       50.1        +3.5
    cap_ outputs             func   slow     144.6       144.9        +0.3        68.6       68.5        -0.1
    ahb_ inputs              func   slow     652.7       652.7        -0.0        24.1       24.1        -0.1
    ahb_ outputs             func   slow     917.5       917.3        -0.2        109.4      109.5       +0.0
    scan_ inputs             func   slow     223.2       223.2        +0.0        19.0       19.0        +0.0
    scan_ outputs            func   slow     153.1       152.6        -0.5        80.5       80.7        +0.1
    resets                   func   slow     1161.2      none         -           none       none        -
    feed_a_, feed_b_ inputs  func   typical  370.1       369.6        -0.6        23.2       23.1        -0.1
    rec_ inputs              func   typical  262.5       262.7        +0.1        41.8       41.6        -0.2
    rec_ outputs             func   typical  265.9       265.8        -0.1        65.4       65.1        -0.3
    cap_ inputs              func   typical  326.4       318.0        -8.5        30.0       30.7        +0.7
    cap_ outputs             func   typical  306.3       306.5        +0.2        41.0       40.8        -0.2
    ahb_ inputs              func   typical  824.2       824.2        +0.0        12.2       12.1        -0.1
    ahb_ outputs             func   typical  1010.8      1010.6       -0.3        70.5       70.5        +0.0
    scan_ inputs             func   typical  347.7       347.8        +0.2        8.8        8.8         -0.0
    scan_ outputs            func   typical  280.5       279.9        -0.6        47.8       47.8        +0.0
    resets                   func   typical  1189.9      none         -           none       none        -
    feed_a_, feed_b_ inputs  func   fast     461.9       461.5        -0.4        10.4       11.1        +0.7
    rec_ inputs              func   fast     326.0       326.1        +0.1        35.5       35.3        -0.2
    rec_ outputs             func   fast     338.4       338.2        -0.2        43.3       43.2        -0.1
    cap_ inputs              func   fast     415.0       407.6        -7.4        19.1       19.7        +0.5
    cap_ outputs             func   fast     392.4       392.4        -0.1        24.8       24.8        +0.1
    ahb_ inputs              func   fast     921.8       921.9        +0.0        5.7        5.6         -0.1
    ahb_ outputs             func   fast     1062.6      1062.4       -0.2        48.0       48.0        +0.1
    scan_ inputs             func   fast     392.8       393.0        +0.2        3.7        3.6         -0.1
    scan_ outputs            func   fast     350.6       350.0        -0.6        30.1       30.2        +0.1
    resets                   func   fast     1202.1      none         -           none       none        -
    feed_a_, feed_b_ inputs  shift  slow     8706.3      8705.4       -0.9        41.0       41.6        +0.6
    rec_ inputs              shift  slow     8633.7      8633.8       +0.1        56.5       56.4        -0.1
    rec_ outputs             shift  slow     8628.6      8628.7       +0.1        99.5       99.5        -0.0
    cap_ inputs              shift  slow     8656.1      8647.9       -8.3        46.6       50.1        +3.5
    cap_ outputs             shift  slow     8640.8      8641.2       +0.3        68.6       68.5        -0.1
    ahb_ inputs              shift  slow     7927.7      7927.7       -0.0        24.1       24.1        -0.1
    ahb_ outputs             shift  slow     8192.5      8192.3       -0.2        109.4      109.5       +0.0
    scan_ inputs             shift  slow     6839.5      6839.5       +0.0        19.0       19.0        +0.0
    scan_ outputs            shift  slow     6769.3      6768.8       -0.5        80.5       80.7        +0.1
    resets                   shift  slow     1161.2      none         -           none       none        -
    feed_a_, feed_b_ inputs  shift  typical  8866.3      8865.8       -0.5        23.2       23.1        -0.1
    rec_ inputs              shift  typical  8758.8      8758.9       +0.1        41.8       41.6        -0.2
    rec_ outputs             shift  typical  8762.1      8762.0       -0.1        65.4       65.1        -0.3
    cap_ inputs              shift  typical  8822.7      8814.2       -8.5        30.0       30.7        +0.7
    cap_ outputs             shift  typical  8802.5      8802.7       +0.2        41.0       40.8        -0.2
    ahb_ inputs              shift  typical  8099.2      8099.2       +0.0        12.2       12.1        -0.1
    ahb_ outputs             shift  typical  8285.8      8285.6       -0.3        70.5       70.5        +0.0
    scan_ inputs             shift  typical  6963.9      6964.1       +0.2        8.8        8.8         -0.0
    scan_ outputs            shift  typical  6896.7      6896.1       -0.6        47.8       47.8        +0.0
    resets                   shift  typical  1189.9      none         -           none       none        -
    feed_a_, feed_b_ inputs  shift  fast     8958.2      8957.7       -0.4        10.4       11.1        +0.7
    rec_ inputs              shift  fast     8822.2      8822.4       +0.1        35.5       35.3        -0.2
    rec_ outputs             shift  fast     8834.6      8834.4       -0.2        43.3       43.2        -0.1
    cap_ inputs              shift  fast     8911.2      8903.8       -7.4        19.1       19.7        +0.5
    cap_ outputs             shift  fast     8888.7      8888.6       -0.1        24.8       24.8        +0.1
    ahb_ inputs              shift  fast     8196.8      8196.9       +0.0        5.7        5.6         -0.1
    ahb_ outputs             shift  fast     8337.6      8337.4       -0.2        48.0       48.0        +0.1
    scan_ inputs             shift  fast     7009.1      7009.2       +0.2        3.7        3.6         -0.1
    scan_ outputs            shift  fast     6966.8      6966.2       -0.6        30.1       30.2        +0.1
    resets                   shift  fast     1202.1      none         -           none       none        -
    views compare PASS: models, largest difference 8.5 ps, tolerance 10.0 ps

Hand-off constraints against the project's
------------------------------------------

``make views-sdc-compare`` times the block flat with the project's ``constraints/MODE.sdc`` and with the
resolved ``mdd_MODE.sdc`` at each corner, and compares the worst setup and hold slack of each path group
(``clk``, ``hclk``, the maximum-delay exceptions) and of each port group. The project's file picks its
reference pins from the arrivals of the corner that is loaded, so the session reads the SPEF first. The
resolved file keeps the pin that suits all three corners. Without the credit on the port groups, every group
agrees within 0.3 ps at the slow and fast corners. At the typical corner the ports and the ``clk`` setup group
differ by 3.2 ps, the distance between the two clk reference pins there (272.56 ps against 269.35 ps late).
The tolerance is 3.5 ps. With the credit kept (``VIEWS_SDC_COMPARE_CRPR=on``), the output groups differ by up
to 23.4 ps, and the run fails::

    port rec_out  func  slow  140.9  164.4  +23.4  108.0  128.5  +20.5

The resolved constraints show 23.4 ps more setup slack on ``rec_`` outputs at the slow corner than the
project's, because their reference register shares more of the tree with the launching registers. Sign-off
reads the project's file, so the block's own sign-off is not affected.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - fast model read as the slow one (``make views-compare-bad``)
     - FAIL, 17 checks out of tolerance, up to +365.0 ps on ``cap_`` outputs
   * - shift constraints read as the functional ones (``make views-sdc-compare-bad``)
     - FAIL, up to +8496.5 ps on ``cap_`` inputs
   * - functional slow model of the earlier views, with reset arcs, read by hand as ``mdd_func_slow.lib``
     - FAIL, a model path from the resets for setup (-80.0 ps) and hold (-359.8 ps)
   * - model written by hand with ``set_driving_cell`` kept
     - not a bad input here: equal byte for byte, below its first line, to the committed model

Commands
--------

::

  make views LAYOUT_THREADS=2
  make views-compare LAYOUT_THREADS=2
  make views-sdc-compare LAYOUT_THREADS=2
  make views-compare-bad views-sdc-compare-bad LAYOUT_THREADS=2

``make views-compare`` took 50 s and ``make views-sdc-compare`` 110 s. Both wrote the same tables on a second
run. The logs and tables are in ``build/views/compare``, and those of the bad inputs in
``build/views/compare_bad`` and ``build/views/compare_bad_sdc``.

Limits
------

- Each group is judged by its worst path alone, so an error of the model on any other port of the group is
  not seen.
- A model error smaller than the tolerance, less the difference that the group already shows, passes.
- The comparison takes the reference arrivals from the flat session, so it does not check how a top would
  obtain them.
- Transition and capacitance limits, minimum pulse width and the clock tree path arcs of the models are not
  compared.
- The reset check shows arcs against the two clocks only.
- The credit of the output paths is left out of the model check. A top will therefore see up to 32 ps less
  setup slack on ``rec_`` outputs than the block's sign-off (func, slow: 164.4 ps with the credit and 132.4 ps
  without).
