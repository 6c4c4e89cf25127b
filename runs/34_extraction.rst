Run 103: the final layout's parasitics, extracted as sign-off extracts them
==========================================================================

Release 1.3 left one question open: the ECO stage aimed at 19 ps of hold
because sign-off had read 13.8 ps on the feed inputs where the stage aimed
at 17 ps (run 90), and why the stage's session read the feed inputs
1.8 ps above the layout tool's own report of the fast corner alone was not
found. Run 103 read the cause on release 1.3's routed layout (run 92,
``7_eco.def`` SHA-256 ``301ff0f9...``), moved the final extraction to the
one that sign-off makes, and built the reports and the hand-off views
again from it. The layout itself did not change.

What was compared
-----------------

Scratch sessions, not kept in the project, read the routed database and
its parasitics in the layout tool and in OpenROAD and printed the chosen
reference registers and the hold of the feed inputs at FF. The sign-off
files that they were compared with are those of the whole sign-off run 101
on the same DEF (its ``parasitics/FF.spef`` and ``timing/func/FF``).

Extraction
~~~~~~~~~~

The layout tool's ``extract_parasitics`` and OpenROAD's, each on
``7_eco.def`` with the kit's extraction rules, the platform's resistance of
each cut layer and rules corner 0, gave these totals over the first 3,000
nets of the file:

.. list-table::
   :header-rows: 1

   * - extraction
     - nets in the file
     - resistance, ohm
     - capacitance, pF
   * - layout tool
     - 109,109
     - 2,269,963
     - 14.638
   * - OpenROAD
     - 109,295
     - 2,298,381
     - 13.907

The layout tool reads 5.3% more capacitance and 1.2% less resistance.
OpenROAD's SPEF equals sign-off's ``FF.spef`` line for line but for its
date line. The ECO stage's own SPEF of the same layout (``7_eco.spef`` of
release 1.3) has the layout tool's totals, so the stage's repair rounds
and every report and view of release 1.3 read the layout tool's
parasitics.

Reference registers
~~~~~~~~~~~~~~~~~~~

The port delays count from ``at_mean_arrival``, the sign-off command's
SDC procedure, which picks a reference register from the clock arrivals that the
session holds when the constraints are read. The ECO stage and every report
of release 1.3 read the constraints before the parasitics, so the register
was picked on arrivals without wires (``u_ctrl_regs.u_recovery_queue.
entry_q[1197]`` at FF alone, ``u_feed_a.u_walker.issue_window[489]`` with
both corners loaded). Sign-off reads its SPEF first, one corner a session,
and picked ``u_queue_a.store_q[1479]`` at FF.

Hold of the feed inputs at FF, functional mode, in the layout tool:

.. list-table::
   :header-rows: 1

   * - parasitics, order
     - ``feed_a_tdata[125]``
     - worst ``feed_a_*``
     - worst ``feed_b_*``
   * - layout tool's, parasitics first, FF alone
     - +21.8 ps
     - +20.6 ps (``[84]``)
     - +19.7 ps (``[89]``)
   * - layout tool's, constraints first, FF alone
     -
     - +19.0 ps (``[84]``)
     - +18.1 ps (``[89]``)
   * - layout tool's, constraints first, both corners
     -
     - +22.5 ps (``[84]``)
     - +21.5 ps (``[89]``)
   * - sign-off's, parasitics first, FF alone
     - +17.1 ps
     - +17.1 ps (``[125]``)
     - +17.8 ps (``[60]``)
   * - sign-off (run 101)
     - +17.3 ps
     - +17.3 ps (``[125]``)
     - +17.9 ps (``[60]``)

The second row is release 1.3's ``make layout-port-timing``. With
sign-off's parasitics read before the constraints, the layout tool agrees
with sign-off within 0.2 ps on the same ports. The ECO stage's last
session of release 1.3 read no path under 19.8 ps (``7_eco.log``).

Outputs
~~~~~~~

On the outputs the two timers still disagree with the same parasitics and
constraints: the layout tool reads ``scan_out[2]`` at FF as +24.9 ps and
OpenROAD, as sign-off, +49.2 ps. The layout tool's output hold check takes
its reference register's late clock arrival (206.4 ps for
``u_feed_a.u_feed_in.window[970]``), and OpenROAD takes the arrival that
it also uses for the inputs (173.9 ps for ``u_queue_a.store_q[1479]``);
``at_mean_arrival`` picks another register in each tool. The layout tool's output
hold is therefore pessimistic. This is listed in the README and the
integration notes, and was measured on ``scan_out[2]`` only.

What changed
------------

- ``flow/extract.tcl`` extracts the final layout with OpenROAD from
  ``7_eco.def`` at the end of the ECO stage's make rule and in ``make
  layout-extract``, and fails when a signal cut layer has no resistance
  (``make check-extract-bad``, which removes the platform's cut
  resistances, fails it as it should).
- ``make views`` stops when ``7_eco.spef`` is older than ``7_eco.def``.
- ``flow/port_timing.tcl``, ``clock_arrival.tcl``, ``clock_slew.tcl``,
  ``hold_census.tcl`` and ``timing_report.tcl`` read the parasitics before
  the constraints. The layout's own stages (clock tree repair, the ECO
  rounds, the metal-only ECO) were not changed, so the layout stays as it is.

Results on release 1.3's layout
-------------------------------

``make layout-extract``, ``make integration-figures``, ``make
views-compare``, ``make views-sdc-compare``, ``make layout-timing``,
``make layout-census`` and ``make layout-clock-slew``, at six threads:

::

    port timing: func fast    feed_a    146 ports, setup +493.7 ps at feed_a_tkeep[6], hold +17.1 ps at feed_a_tdata[125]
    port timing: func fast    feed_b    146 ports, setup +489.1 ps at feed_b_tkeep[1], hold +17.7 ps at feed_b_tdata[60]
    port timing: func fast    ahb_in     56 ports, setup +953.3 ps at ahb_haddr[1], hold +20.5 ps at ahb_hwdata[22]
    port timing: func fast    scan_out   16 ports, setup +400.8 ps at scan_out[13], hold +24.9 ps at scan_out[2]
    clock arrival PASS: fast corner, 18 SRAMs, smallest lead 43.0 ps, at least 40.0 ps
    views compare PASS: models, largest difference 3.5 ps, tolerance 10.0 ps
    views compare PASS: constraints, largest difference 0.9 ps, tolerance 3.5 ps
    func: timing: slow corner, extracted wires, worst setup 183.4 ps, worst hold 42.0 ps
    func: timing: fast corner, extracted wires, worst setup 344.0 ps, worst hold 17.1 ps
    clock slew PASS: shift mode, slow corner, 28935 pins, worst 53.6 ps at sram_clock_bank7_feed/A, 0 over 60 ps

Against release 1.3's figures (run 92): the worst port hold at FF moved
from +18.1 ps (``feed_b_tdata[89]``) to +17.1 ps (``feed_a_tdata[125]``),
sign-off's port and value; the layout tool's worst setup at SS from
+177.9 ps to +183.4 ps (sign-off +186.8 ps); the models' largest
difference from flat timing from 2.5 to 3.5 ps (the feeds' hold at SS);
the SRAM lead at FF from 42.6 to 43.0 ps; and the hold cells after the
clock tree that the routed wires would not need for 19 ps from 81 to 17 of
1,707. The LEF abstract is unchanged; the six timing models were written
again and committed as release 1.3.1's views.

Runs 106 and 107: the ECO rounds on sign-off's extraction
---------------------------------------------------------

``ECO_EXTRACTOR = signoff`` in ``flow/config.mk`` makes the ECO stage's
rounds write the DEF, extract it with ``flow/extract.tcl`` and read the
constraints after the first extraction, so that the port delays count from
registers picked on extracted arrivals. The default stays ``layout``.

Run 106 rebuilt the three ECO passes from ``6_final.odb`` with the
default: the routed DEF equals release 1.3's byte for byte (SHA-256
``301ff0f9...``), in 127 s. An unknown setting stops the stage
(``FLW-0973``, tried once by hand).

Run 107 rebuilt them in a scratch build with ``ECO_EXTRACTOR = signoff``
and the hold aim at 17 ps, in 630 s, and ran ``signoff --only
slack,electrical`` on the result (both pass, 403 s at -j 4):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (aim 19 ps, the layout tool's extraction)
     - run 107 (aim 17 ps, sign-off's extraction)
   * - sign-off hold at FF, both modes
     - +17.3 ps (``feed_a_tdata[125]``)
     - +17.9 ps (``u_cap_pipe.east_q[283]/SI``)
   * - sign-off hold at SS and TT
     - +42.3, +27.0 ps
     - +37.5, +25.6 ps
   * - sign-off output hold at FF
     - +49.2 ps
     - +49.2 ps
   * - sign-off setup at SS
     - +186.8 ps
     - +172.7 ps
   * - hold cells
     - 3,662
     - 3,410
   * - placed instances without spares, taps, decap and fill
     - 106,883
     - 106,629
   * - cell area without spares
     - 16,039.4 um2
     - 16,022.9 um2
   * - ECO stage's last session, worst hold
     - +19.8 ps
     - +17.9 ps

With sign-off's extraction the stage's own figure equals sign-off's, and
sign-off reads 0.9 ps above the aim where release 1.3 read 1.7 ps below
it. Power, IR drop, the clocks and the rest of sign-off did not run on
this layout, and it is not released; a later layout release can take the
setting with the lower aim.

What was not done
-----------------

The released flow's ECO rounds still extract with the layout tool and
read the constraints with both corners loaded, since moving them changes
the layout and with it the sign-off record; the hold aim stays at 19 ps.
The metal-only ECO stage also still extracts with the layout tool.
