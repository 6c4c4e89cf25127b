Runs 64 to 69 and 80 to 93: spares, the metal revision and the repair buffers
=============================================================================

Release 1.2 had no spare cells, and synthesis folded the constant of
``ID`` into the read logic, so that no change to the metal layers alone
could move it. Release 1.3 puts both into the base layers (specification,
section Spares and metal revision) and takes out repair buffers that the
routed block does not need.

Revision and spares
-------------------

``ctrl_regs`` now instantiates eight ``TIELOx1`` cells, one for each bit of
``ID[7:0]``, with a ``keep`` attribute. Synthesis kept each on a net of its
own into one gate of the read logic (``u_ctrl_regs._0859_`` for bit 0), and
the layout marks cells and nets dont_touch before the floorplan's tie repair,
which left them as they were. ``flow/spares.tcl`` runs after the power grid:
it places the eight low ties at the centre of the north band with a
``TIEHIx1`` beside each, and 196 spare groups of 16 cells on a 13.5 um grid
and at the mouths of the SRAM pair channels, all FIXED and dont_touch.

::

  spares: 196 groups of 16 cells, 18 columns, pitch 13.5 um
  spares: 8 revision bits, each a low tie with a high tie beside it

Scan stitching and the reorder after the tree leave the spare registers
out. The CI's layout gate failed on the first build, since ``check_setup``
lists the 392 spare registers' clock pins as unclocked; it now passes clock
pins tied to a constant, as the sign-off command's constrained check does,
and still fails on any other unclocked register.

Run 64 built this from committed files in 6 min 15 s. ``make
layout-spares`` found all 3,144 cells unchanged over the nine stages from the
floorplan to ``7_eco``, and ``make check-scan``, ``make layout-check`` (82
passed), ``make trial-top`` and ``make trial-top-drc`` passed on it. Sign-off
run 65 (``--only structure,equiv,crossings,slack,electrical,placement``)
passed all six checks with no entry for the spares: structure takes the
open outputs and tied inputs, and equivalence compares the spare registers
with nothing. It read +167.7 ps of setup and +15.3 ps of hold at FF, on a
scan path between neighbours (``u_rec_out.port_q[254]`` to the recovery
queue's ``entry_q[40]`` SI pin). Run 66, the power check alone, read 97.38
mW, of which the 3,144 spare cells draw 0.28 uW of leakage.

Repair buffers
--------------

Release 1.2's 9,351 repair buffers and inverters had been read by stage
only. ``make layout-repair-census`` now takes each stage's repair cells out
again on that stage's database and reads the limit that each net then
breaks, and does the same on the routed layout with every stage's survivors
out together (wires estimated from the placement, slow corner).

.. list-table::
   :header-rows: 1

   * - on the routed layout
     - cells
     - net breaks a limit without them
     - loads fall under the 125 ps aim
     - needed for neither
   * - release 1.2
     - 9,351
     - 3,201
     - 1,982
     - 4,179
   * - run 68
     - 7,051
     - 3,175
     - 1,272
     - 2,577

In release 1.2, timing-driven global placement kept 7,614 of its own cells,
3,358 of which broke no limit once taken out at its final placement, and
their trees had taken in inverters of the netlist, so no later repair could
remove them. The setup repair after the clock tree resized 47,878 cells
after it had buffered, which left 1,303 of its 2,070 surviving buffers needed
for neither. Two changes follow. ``GPL_KEEP_OVERFLOW = 0`` keeps none of the
placer's cells, and the repair after placement buffers the final places.
After the setup repair behind the clock tree, every repair buffer whose
driver keeps 175 ps over the setup aim is taken out on an explicit list,
and the slew and setup repairs run again at the present sizes. In run 68
that took out 4,356 buffers, and the slew repair put 3,342 back in 1,864
nets and the setup repair 2,030.

Results
-------

Run 68 is the build of commit 4176c4b from the synthesized netlist, 6 min
16 s, with ``7_eco.def`` SHA-256 ``2250de73...``. Run 69 is the sign-off
command's slack and electrical checks on it, both passing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs 60, 61)
     - run 64
     - run 68
   * - repair buffers and inverters (census)
     - 9,351
     - 9,619 (placed classes)
     - 7,051
   * - hold buffers
     - 3,246
     - 3,312
     - 3,601
   * - placed instances without spares, taps, decap and fill
     - 107,381
     - 107,896
     - 106,262
   * - cell area without spares, um2
     - 16,006.4
     - 16,019.2
     - 16,021.8
   * - spare cells, area
     - none
     - 3,144, 349.0 um2
     - 3,144, 349.0 um2
   * - setup, SS func, layout tool / sign-off
     - +137.8 / +147.5 ps
     - +155.5 / +167.7 ps
     - +136.6 / +149.5 ps
   * - hold at FF, layout tool / sign-off
     - +17.8 / +16.8 ps
     - +16.0 / +15.3 ps
     - +17.8 / +16.7 ps

On run 68 the repair buffers stayed 51 over the aim of 7,000. By the census, 3,175 of
them hold a slew or capacitance limit and 1,272 the setup aim; of the 2,577
needed for neither, 1,637 come from the setup repair behind the clock tree
and 664 from its slew repair after the clean-out, which buffers for a margin
for routing. A second clean-out after global routing might take some of them
and was not tried. The census reads estimated wires, takes each stage's trees
out at once and keys a tree by its first cell's reason, so its columns are
estimates.

Clock power and the final layout
--------------------------------

The record run on run 68's layout (run 80, ``--record`` with the layout,
power and timing checks, 48 min 38 s) passed all 11 checks, but read 10.88
mW of clock power, over the 10.1 mW that release 1.3 allows (9.98 mW in
release 1.2, 9.97 mW on run 64). The same flow without spares (run 82,
``LAYOUT_SPARE_PITCH = 0``, sign-off run 83) read 10.40 mW, so the rise came
with the placement that keeps none of the placer's buffers: its clock tree
had 1,955 cells against 1,771 on run 64 (``make layout-size``), and 286 of
its clock gates were ``ICGx8DC`` against 251. ``GPL_KEEP_OVERFLOW = 0`` therefore went out again,
and the clean-out after the clock tree stayed.

On that layout (run 89) sign-off read 9.97 mW of clock power but +13.8 ps
of hold at FF, from ``feed_a_tdata[26]`` into its port register, where the
ECO stage had aimed at 17 ps and the layout tool read 16.0 ps (run 90). An
aim of 20 ps took 4,230 hold cells, over the 4,000 allowed (run 91). The
release keeps an aim of 19 ps (run 92, sign-off run 93).

.. list-table::
   :header-rows: 1

   * - figure
     - run 68
     - run 89
     - run 91
     - run 92 (release 1.3)
   * - ``GPL_KEEP_OVERFLOW``, ECO hold aim
     - 0, 17 ps
     - flow default, 17 ps
     - flow default, 20 ps
     - flow default, 19 ps
   * - repair buffers (placed classes)
     - 7,051
     - 8,246
     - 8,246
     - 8,246
   * - hold buffers
     - 3,601
     - 3,233
     - 4,230
     - 3,662
   * - clock tree cells
     - 1,955
     - 1,783
     - 1,783
     - 1,783
   * - cell area without spares, um2
     - 16,021.8
     - 16,011.5
     - 16,074.3
     - 16,039.4
   * - setup at SS, layout tool / sign-off, ps
     - +136.6 / +149.5
     - +175.3 / +174.6
     - +166.3 / not run
     - +177.9 / +186.8
   * - hold at FF, layout tool / sign-off, ps
     - +17.8 / +16.7
     - +16.0 / +13.8
     - +19.0 / not run
     - +17.9 / +17.3
   * - power, clock power, mW
     - 98.01, 10.88 (run 80)
     - 97.65, 9.97 (run 90)
     - not run
     - 97.67, 9.97 (run 93)

The record run on run 92's layout (run 94, 55 min 9 s) passed all 11 of its
checks, read 97.67 mW of power with 9.97 mW in the clock network and 1.29%
of IR drop on VSS, and renewed runs/signoff.csv. On that build ``make
checks`` passed in 13 min 3 s (run 95), and ``make trial-top-drc`` passed at
both pin shifts with the guarded abstract (run 100).

The repair buffers of the release therefore stay at 8,246, over the aim of
7,000, and the placement's kept buffers are most of the difference: the
census of run 68 shows what keeping them out gains, and the clock power
that it cost.

Release 1.2 builds still: run 67 checked out b1bbaba in a clean clone and
ran ``make build`` in 6 min 12 s, and its ``7_eco.def`` is that of run 60
byte for byte (SHA-256 ``7296c9c9...``).

Hand-off views and checks
-------------------------

``make views`` in run 68 wrote the LEF and the six timing models, which
are committed. On that build, ``make views-compare`` passed with 1.5 ps as
its largest difference (tolerance 10 ps), ``make views-sdc-compare`` with
0.9 ps (tolerance 3.5 ps), ``make trial-top`` at both pin shifts (1,911 pins,
no open net, no router violation) and ``make layout-clock-arrival`` with an
SRAM lead of 48.4 ps at FF. ``make checks`` passed in 34 min 25 s on a
loaded machine (run 81), every bad input failing as it should, the new
``check-spares-bad`` and ``metal-eco-bad`` among them.

``make trial-top-drc`` fails on this layout (run 88). At the first pin
shift the band is clean, but at the second the kit's deck finds two
markers that neither the block nor the top's routes have alone::

    trial top drc: new 'M4.S.5' at edge: (11.557,171.48;11.569,171.48)
    trial top drc: new 'M4.S.5' at edge: (11.569,171.504;11.557,171.504)
    trial top drc FAIL: 2 markers where top metal meets block metal, on 'M4.S.5'

The rule asks two M4 wires on adjacent tracks to run side by side for at
least 44 nm if they overlap at all. At the west edge, between the pins of
``cap_in[274]`` (M4) and ``cap_in[276]`` (M4), the top's routes leave an M4 stub 49 nm inside the
block on the free track at y = 159.936 um, beside the M6 pin of
``cap_in[275]``, and a block wire of another net starts 37 nm inside the
block on the track above, so the two overlap by 12 nm. The abstract
obstructs that block wire, and the top's router keeps its spacing to it, but
neither the LEF nor the router carries the parallel-run rule. Run 64's
layout passed the band; release 1.2's was not tried. This was found at the end
of the release and is not fixed; the target stays failing and is listed in
the README.
