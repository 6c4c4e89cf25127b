# mdd: futures market-data decoder and instrument sequencer

`mdd` takes the A and B copies of one exchange channel group's SBE market-data feed on two 128-bit
AXI4-Stream ports, walks the message and group headers with a schema memory per feed, lifts group entries
into 192-bit normalized records, and keeps the sequence state of 2048 instruments in eight SRAM banks. It
drops the duplicates that the second copy brings, flags gaps with a recovery request, and hands up to two
records a cycle to the book builder. A host programs it over AHB-Lite on a 400 MHz fabric clock, and the
chip's 552-bit raw-capture bus passes through in exactly two cycles. The block is implemented flat on ASAP7
with the yield-approved cell list, at 805.664 MHz (1.241 ns), with 18 SRAM macros.

![layout](runs/mdd_layout.png)

**Not signed off.** The figures below come from run 8 ([runs/05_final_layout.rst](runs/05_final_layout.rst)),
made from the RTL of commit 1378619 with the flow of commit 993eb50: the block synthesized to 92,089 cells,
placed, clock-tree built, routed and repaired by the scripted ECO stage, then judged by a whole
`signoff run signoff/mdd.toml`. That run passed every check that reported except two whose causes are now
mended (crossings failed on a stale pending row; ir could not run on feed points written from an older DEF,
and passes alone with the new ones), and its mutants check had not reported when the session ended. No single
whole run has given SIGNOFF PASS yet. The open items, with their figures and causes, are in
[signoff/pending](signoff/pending) and below. RTL freeze is proposed at that commit with an outline of
247.104 x 177.66 um (core 242.784 x 173.34 um, 1.40:1), which 50% starting utilization gives on it.

## Targets and results

| target | required | result | from |
|---|---|---|---|
| core clock setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | slack >= 0 at 1.241 ns | +80.3 ps at SS (clk), met at TT and FF; the same in shift mode | sign-off slack, run 8 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +18.6 ps at SS, +4.9 ps at FF | sign-off slack, run 8 |
| fabric clock, 2.5 ns | slack >= 0 | met in every mode and corner | sign-off slack, run 8 |
| port budgets (feeds 500 ps, records 620 ps, capture 560 ps, AHB 1.25 ns) | met | met; port registers within 2.2% of the period of the mean arrival | sign-off sdc and clocks, run 8 |
| clock-pin slew | 60 ps | worst 53.3 ps SS, 45.8 ps TT, 45.0 ps FF | `make layout-clock-slew`, run 8 |
| SRAM clock lead at FF | 40 ps | SRAM input hold slack +36.8 ps at FF with the lead in place | flow timing report, run 8 |
| SLVT share | <= 25% of instances | 3.5% (LVT 5.8%, RVT 90.8%) | `scripts/check_cells.py` on the routed DEF |
| cell list | 0 instances off the list | 0 in the synthesized, placed and routed netlists | `scripts/check_cells.py` |
| static IR drop, 0.9 mW a SRAM | <= 3% per rail | 1.84% (12.8 mV) at 103 mW of the workload | sign-off power and ir, run 8 (`--only power,ir`) |
| outline | 1.4:1, 50% at the floorplan | core 242.784 x 173.34 um (1.40:1), 50.0% | floorplan report, run 8 |
| layers | signals M1 to M7, supply M8 and M9 | as required | sign-off routing, run 8 |
| scan | 16 chains within 10% | 16 chains of 1,437 to 1,438 flops, one lockup latch | scan stitching report; `make check-scan` |
| throughput | 100 Gb/s on each feed | 103.14 Gb/s (`FIGURE feed_gbps`) | bench run `workload` |
| decode latency | <= 13 cycles | 11 cycles (`FIGURE latency_cycles`) | bench run `latency` |
| capture bus | exactly two cycles | two cycles in every state, resets included | bench runs |
| size | about 50,000 placed instances | 111,866 placed instances (missed, see below) | routed DEF, run 8 |
| routing | no violation | 0 router violations; DRC and LVS pass | sign-off routing and drc, run 8 |

Figures that rest on the SRAM macros (their clock-to-output, setup and hold, and the power of 0.9 mW each) are
estimates, because the macros have typical timing views only; sign-off derates them by 10%.

## Open items

- Sign-off: a whole run that gives SIGNOFF PASS is still to be made; run 8's checks that reported are listed in
  its record.
- Mutants: 24 of 30 caught in the clean-checkout run (at least 26 needed). A later bank stimulus catches one
  more, not yet confirmed by a sign-off run. Survivors 3, 9 and 28 were judged by reading the RTL to change no
  output at two extractors, which is not a proof; 19 and 26 need a test timed to the walker's overflow cycle.
- Size: 111,866 placed instances against about 50,000. The flop-based entry and output queues and the
  capture stages hold most of the 22,992 flops, and each ASAP7 scan flop has only QN, so it costs an inverter.
  Only two extractors a feed pass the header-dense run, so the extractor count cannot bring the size down.
- Throughput holds for the layouts that the interface specification lists (entries of 16 bytes and up, two or
  more a message, no empty group) with instruments spread over the banks. Runs of short messages that each
  change template, empty groups and single-entry messages can make the walker fall eight beats behind and drop
  the rest of a packet. One header-dense seed (3) with two busy instruments in one bank drops packets, as the
  one-lookup-a-cycle bank limit allows.
- The pipeline model checks the first write-buffer scheme; the write-through scheme that replaced it is covered
  by the sequencer's unit bench and the testbench only.
- The state bank's buffer assertion fires from a random start before the reset has acted (Verilator seed 11);
  it has no effect on netlists, which carry no assertion.
- The IR-drop result assumes the chip's redistribution straps cross the block's M9 straps every 40 um on each
  rail; the block has no horizontal supply layer of its own outside the SRAM row.


## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, KLayout and Python 3. `make model` also needs Rumur.

| command | what it does | time on 15 cores |
|---|---|---|
| `make ci` | the test command: bench sign-off (lock, design, bench, mutants), the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan check | about 20 minutes |
| `make` | every result from committed files: cell list, synthesis, layout to GDS, ECO stage and the project's checks | about 15 minutes |
| `make signoff` | `make`, then the whole sign-off run and the project's own checks | about 45 minutes |
| `make model` | the Murphi models of the feed protocol and the sequencer pipeline | about 15 minutes |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the
specification, the interface, the integration notes and the design review. Runs that decided something are
recorded in [runs/](runs/).
