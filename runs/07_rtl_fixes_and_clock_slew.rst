RTL fixes and the clock slew repair
===================================

Two faults were found after run 9, each with a failing case, and fixed in commit f184d01, the RTL proposed for
freeze.

- The testbench's runs of 12-byte unknown messages with root lengths of 6 and 16 left the walker eight beats
  behind with the next message header in the overwritten beat. The walker stepped over the message with a header
  read from a newer beat, counted messages that are not in the packet and dropped the next, well-formed packet
  (all 32 records of it on both feeds). It now drops the packet in that case, as the decoding rules ask.
- The pipeline model's progress runs found that one feed could starve the other under output back-pressure,
  because the mark of a head passed over for the other feed's pair lasted one cycle and a cycle without room
  cleared it. The mark now lasts until the head issues. The directed test ``pair_stream_backpressure`` fails on
  the first rule (a feed A record 57 cycles after its last beat, against the bound of 31) and passes on the new
  one (18 cycles).

The new netlists moved the clock tree, and the clock-path slew check failed on the routed layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst clock-path slew at SS
     - setup SS, hold FF
   * - 11
     - walker fix only
     - 65.4 ps at ``clkbuf_2_1_0_clk/A``, 3 pins over 60 ps
     - +41.3 ps, +6.5 ps
   * - 12
     - the 49 upper tree nets at twice the width and spacing
     - 71.3 ps, 4 pins over
     - +37.9 ps, -0.6 ps
   * - 13
     - a copy of each tree buffer that drives SRAM branches, for those branches
     - 57.5 ps, none over
     - +56.5 ps, +6.5 ps
   * - 14
     - both RTL fixes, with the copies
     - 62.9 ps at ``clkbuf_leaf_0_u_sequencer_g_bank_7__u_bank__0043_/A``, 3 over
     - +124.5 ps, +4.6 ps
   * - 15
     - run 14 with the clock drive repair on the routed wires
     - 52.8 ps at ``sram_clock_bank7/Y``, none over
     - +124.5 ps, +4.6 ps

Figures in the last column come from the flow's own timing report of the ECO database.

In run 11 the tree net ``clknet_1_0_0_clk`` ran 97.5 um from a BUFx24 at the centre of the die to four loads 60 um
west, two of them SRAM feeds that the lead step had raised onto it. Its pin load was 8.7 fF and its wire 13.7 fF,
and the driver's own slew of 26.5 ps grew to 65.4 ps along the wire. A larger driver does not exist, and a wider
wire (run 12) added more capacitance than it took resistance away. A copy of the tree buffer on the same input,
placed beside it, now drives the SRAM branches alone, so the tree keeps its depth and the register net its load.

In run 14 three gated nets of bank 7 behind an ICGx8DC, the largest gate, had leaf buffers from x = 98 um to
212 um, because the registers of that gate lie on both sides of the bank. The ECO stage now sizes clock drivers
on the extracted wires to 54 ps, and a net still over it behind the largest cell of its kind gets a BUFx16f midway
to its farthest load, which takes the loads nearer that one than the driver. Run 15 put three such repeaters in,
each for one far leaf buffer, and routed with no violation.

Scan enable slew
----------------

Run 16, ``make signoff SIGNOFF_RECORD=1`` in a clean checkout of commit d0b7c72, built a layout equal byte for
byte to run 15 and failed the electrical check::

    FAIL  electrical   11 of 13 items passed, 742 s
            fail slew/func/SS: 38 pins over; worst u_sequencer.g_bank[7].u_bank.clockgate$_25/SE 0.3474 ns (at most 0.32)

The functional and shift constraints hold ``scan_en`` by case analysis, so the layout's timer gives its nets no
slew, and neither the placement repair nor ``repair_design -case_ports`` touched the tree (0 nets repaired at
both). With the constant lifted, the same timer read 359 ps at that pin. ``flow/case_ports.tcl`` now lifts the
constant, repairs slew and load with a tenth in hand and sets the mode's value again, after the placement resize
and in each ECO pass. On the run-15 layout the first ECO pass found 7 slew violations, resized 7 cells and put in
6 buffers, and a timer without the constant then found no slew or load violation. Setup, hold, clock slew and SRAM
lead stayed as in run 15. Run 16 was stopped once it had failed, after the rtl check; every other check that had
reported passed (ir and rtl among them).
