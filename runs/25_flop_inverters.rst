Inverters on flop outputs
=========================

Every flop of the block is a QN-only cell (DFFHQN in synthesis, SDFH after
the scan swap), and every register holds its RTL value, so logic that reads
the true value needs an inverter behind the QN. The routed netlist of release
1.1 (run 40, ``7_eco.def`` SHA-256 15853a5e...) holds 4,297 inverters whose
input is a QN net: the 3,806 of the placed-class count, which came from
synthesis or its remapped cells, and 491 that repair added (``rebuffer*``).
Another 695 sit behind buffers on a QN net. The synthesized netlist of the
same sources holds 4,750.

Reading
-------

``scripts/flop_inverters.py`` reads a flat netlist, finds every inverter
whose input is a flop's QN, follows its output through buffers to the loads,
and groups the inverters by module and register. A load takes the inversion
if a cell of the list, with the same number of pins, computes the same
function when the inverter's pin is moved to the QN net. Every QN inverter
on that gate is moved at once, and other inverted inputs may take either
net. XOR and XNOR always qualify, and so do gates whose inputs are all
inverted (a NAND2 becomes an OR2) and AOI22 or OAI22 multiplexers whose data
inputs are all inverted and whose select comes with its own inverter. An
inverter is removable when every load takes it. A port, an SRAM pin, a clock
gate enable and the D pin of another flop cannot take it. A D pin could only
do so if that flop held the complement, which the register polarity rule
forbids. The tables are from run 44::

  python3 scripts/flop_inverters.py build/syn/mdd.v --cells build/cells
  python3 scripts/flop_inverters.py build/pnr/results/asap7/mdd/base/7_eco.v --cells build/cells

.. list-table::
   :header-rows: 1

   * - register
     - synthesized
     - routed
     - loads in synthesis
     - loads that take the inversion
   * - ``cap_pipe.east_q``
     - 552
     - 487
     - port ``cap_out``
     - none
   * - ``cap_pipe.west_q``
     - 552
     - 374
     - D of ``cap_pipe.east_q`` (routed through a second inverter)
     - none
   * - ``rec_out.port_q``
     - 384
     - 336
     - port ``rec_data``
     - none
   * - ``sequencer.issue_entry_q``
     - 378
     - 364
     - D of ``read_entry_q``, 79 gate pins
     - 13 gate pins
   * - ``sequencer.read_entry_q``
     - 378
     - 353
     - D of ``compare_entry_q``, 491 gate pins
     - 32 gate pins
   * - ``feed_in.port_data``
     - 256
     - 248
     - D of ``feed_in.window``, eight each, 20 gate pins
     - none
   * - ``state_bank.buffer_addr_q``
     - 233
     - 232
     - 588 gate pins
     - none
   * - ``entry_extractor.stage_bytes``
     - 136
     - 130
     - 412 gate pins
     - 1 gate pin
   * - ``sequencer.compare_entry_q``
     - 128
     - 125
     - D of ``result_sid_q`` and ``result_seq_q``, 532 gate pins
     - none
   * - ``sequencer.result_view_q``
     - 123
     - 126
     - 254 gate pins
     - 116 gate pins, 1 inverter removable
   * - ``entry_queue.head_q``
     - 120
     - 122
     - 247 gate pins
     - 50 gate pins, 2 inverters removable
   * - ``sequencer.result_sid_q``, ``result_seq_q``
     - 128
     - 8
     - 1,926 gate pins, 15 an inverter
     - 10 gate pins
   * - ``entry_extractor.stage_offsets_a``, ``_b``
     - 116
     - 109
     - 2,596 gate pins
     - 61 gate pins
   * - ``msg_walker.cur_offsets``, ``issue_offsets_a``
     - 80
     - 76
     - D of ``issue_offsets_a`` and the extractors' ``stage_offsets_a``
     - none
   * - ``ahb_bridge.bus_wdata_q``
     - 32
     - 2
     - schema SRAM ``wd_in`` (64 pins), 33 XOR and XNOR pins
     - the XOR and XNOR pins
   * - ``ahb_bridge.hrdata_q``
     - 32
     - 32
     - port ``ahb_hrdata``
     - none
   * - 133 other registers (144 routed)
     - 1,122
     - 1,173
     - 238 D pins, 25 clock gate enables, 5 port bits, 8 inverters, 12,798 gate pins
     - 445 gate pins, 11 inverters removable
   * - total
     - 4,750
     - 4,297
     - 24,888 loads
     - 14 removable in synthesis, 19 routed

In the synthesized netlist 2,957 inverters drive at least one port, SRAM
pin, clock gate enable, flop D or further inverter, and these stay at the
kept polarity. The other 1,793 drive gates only, but their gates also read
true-polarity signals, so no single cell of the list can take the QN.
Moving the inversion further into the logic would change the cones behind
them, and 350 of these inverters serve eight loads or more, where the
inverter also buffers the QN. Gates take the inversion at 761 of 19,976
gate pins. Most gate loads are AOI22 and OAI22 cells (12,664 pins, of which
256 take it). At the same register polarity, synthesis could remove 14
inverters, and 19 could go in the routed netlist (53 counting those behind
buffers). If every flop that a QN inverter feeds held the complement, 1,540
would go in synthesis, but that breaks the polarity that the equivalence
check and the sign-off's RTL check need.

Synthesis
---------

The synthesis offers no setting that folds the inversion at a kept register
polarity, and no flop that the logic reads directly: the one Q-output flop is
off the cell list because the scan swap has no twin for it. Its weights on
pin load and on wire, which price signals read in both phases, and its area
goal were run against the current script at three threads, with two further
random draws of the current script to show the spread (run 44). The slacks
are those that synthesis reports, with ideal clocks before repair, and its
estimate of the layout, which counts wires, the clock tree and port buffers.

.. list-table::
   :header-rows: 1

   * - synthesis
     - inverters on QN
     - removable
     - cells
     - area (um2)
     - worst / total slack (ps)
     - estimated layout slack
   * - current script
     - 4,750
     - 14
     - 92,529
     - 19,220.7
     - -406 / -130,217
     - +1 ps
   * - second and third draw
     - 4,608 and 4,512
     - 6 and 10
     - 91,926 and 92,230
     - 19,189.0 and 19,203.6
     - -366 / -393,541 and -418 / -567,043
     - +2 and +1 ps
   * - pin-load weight 0.5
     - 4,517
     - 9
     - 91,132
     - 19,221.6
     - -455 / -148,827
     - +3 ps
   * - pin-load weight 1
     - 4,413
     - 2
     - 90,716
     - 19,284.7
     - -514 / -92,651
     - +6 ps
   * - pin-load weight 1, second draw
     - 4,568
     - 6
     - 91,122
     - 19,288.7
     - -472 / -146,098
     - 0 ps
   * - pin-load weight 2
     - 5,704
     - 9
     - 91,605
     - 19,686.3
     - -416 / -113,363
     - +2 ps
   * - wire weight 0.5
     - 4,856
     - 110
     - 93,348
     - 19,433.5
     - -156 / -41,153
     - +3 ps
   * - area goal
     - 4,556
     - 6
     - 92,002
     - 19,204.3
     - -387 / -133,805
     - 0 ps
   * - free register polarity (no candidate)
     - 4,708
     - 12
     - 91,972
     - 19,188.2
     - -214 / -55,570
     - missed by 0.4%

The three draws of the current script spread over 240 inverters. The
pin-load weight of 1 gained 337 on the first draw and 40 on the second, at
a worse worst slack, so no setting reduces the inverters beyond the noise of
the draws. Dropping only the same-polarity rule gives the same netlist byte
for byte, because the kept register policy already holds each register's
polarity. Freeing the polarity as well, which the equivalence check and the
sign-off's RTL check do not allow, was run for size only and changed the
count by 42. The synthesis script stays
as it is, and ``tools/README.rst`` lists the settings by name.

Not checked
-----------

No equivalence check, cell check or layout ran, since no change was made.
The count of removable inverters asks one cell of the list for each gate. It
does not rebuild two levels of logic or weigh the drive that an inverter with
many loads gives, so the 1,793 inverters with gate loads only are an upper
bound that synthesis did not approach with any setting. The routed netlist
differs from the synthesized one by repair: 491 inverters added, many QN
nets buffered (``load_slew*``), and the high-fanout inverters of
``result_sid_q`` and ``result_seq_q`` replaced. Its reading covers the
inverters on the QN net itself and was not repeated on a new layout.
