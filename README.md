# mdd: futures market-data decoder and instrument sequencer

`mdd` takes the A and B copies of one exchange channel group's SBE market-data feed on two 128-bit
AXI4-Stream ports, walks the message and group headers with a schema memory per feed, lifts group entries
into 192-bit normalized records, and keeps the sequence state of 2048 instruments in eight SRAM banks. It
drops the duplicates that the second copy brings, flags gaps with a recovery request, and hands up to two
records a cycle to the book builder. A host programs it over AHB-Lite on a 400 MHz fabric clock, and the
chip's 552-bit raw-capture bus passes through in exactly two cycles. The block is implemented flat on ASAP7
with the yield-approved cell list, at 805.664 MHz (1.241 ns), with 18 SRAM macros.

![layout](runs/mdd_layout.png)

**Status.** The figures below come from run 18 ([runs/08_signoff_run18.rst](runs/08_signoff_run18.rst)): `make signoff
SIGNOFF_RECORD=1` in a clean checkout of commit 8547222, which synthesized the RTL to 92,511 cells, placed,
clock-tree built, routed and repaired it by the scripted ECO stage, wrote the GDS and the hand-off views, ran the
whole `signoff run signoff/mdd.toml` and then the project's own checks. The sign-off command gave SIGNOFF PASS
(28 checks passed, 6 not applicable), and every project check passed on the design and failed on its bad input.
The design is still not signed off as a whole, because the size target is missed: 111,410 placed instances against about 50,000, and
over the specification's own ceiling of 100,000. That miss stands in [signoff/pending](signoff/pending) and under
Open items below.

## Targets and results

| target | required | result | from |
|---|---|---|---|
| core clock setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | slack >= 0 at 1.241 ns | +139.0 ps at SS (clk), met at TT and FF; the same in shift mode | sign-off slack, run 18 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +16.8 ps at SS, +3.0 ps at FF | sign-off slack, run 18 |
| fabric clock, 2.5 ns | slack >= 0 | met in every mode and corner | sign-off slack, run 18 |
| port budgets (feeds 500 ps, records 620 ps, capture 560 ps, AHB 1.25 ns) | met | met; port registers within 30 ps of the mean arrival | sign-off sdc and clocks, run 18 |
| clock-path slew | 60 ps | worst 52.8 ps SS, 44.0 ps TT, 41.9 ps FF | `make layout-clock-slew`, run 18 |
| SRAM clock lead at FF | at least 40 ps | 45.9 ps smallest | `make layout-clock-arrival`, run 18 |
| SLVT share | <= 25% of instances | 3.3% (LVT 6.2%, RVT 90.5%) | `scripts/check_cells.py` on the routed DEF, run 18 |
| cell list | 0 instances off the list | 0 in the synthesized netlist, every stage's netlist and the routed DEF | `make check-cells-all`, run 18 |
| static IR drop, 0.9 mW a SRAM | <= 3% per rail | 1.56% (10.9 mV) at 99.2 mW of the workload | sign-off power and ir, run 18 |
| outline | 1.4:1, 50% at the floorplan | core 242.784 x 173.34 um (1.40:1), 50.1% at the floorplan | floorplan report, run 18 |
| layers | signals M1 to M7, supply M8 and M9 | as required | sign-off routing, run 18 |
| scan | 16 chains within 10% | 16 chains of 1,437 flops, one lockup latch | scan stitching report; `make check-scan` |
| throughput | 100 Gb/s on each feed | 103.14 Gb/s (`FIGURE feed_gbps`) | bench run `workload` |
| decode latency | <= 13 cycles | 11 cycles (`FIGURE latency_cycles`) | bench run `latency` |
| capture bus | exactly two cycles | two cycles in every state, resets included | bench runs |
| coverage | 90% of lines and branches | 98.7% lines, 97.9% branches | sign-off coverage, run 18 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off mutants, run 18 |
| size | about 50,000 placed instances, ceiling 100,000 | 111,410 placed instances (missed, see below) | sign-off placement, run 18 |
| routing | no violation | 0 router violations; DRC and LVS pass | sign-off routing and drc, run 18 |

Figures that rest on the SRAM macros (their clock-to-output, setup and hold, and the power of 0.9 mW each) are
estimates, because the macros have typical timing views only; sign-off derates them by 10%.

## RTL freeze

RTL freeze is proposed at commit f184d01, the last commit that changed `rtl/`. The outline is a die of
247.104 x 177.66 um with a core of 242.784 x 173.34 um (1.40:1), which 50% utilization gave on the netlist of
the RTL before the two last fixes; it is now fixed as `LAYOUT_OUTLINE` in `flow/layout.mk`, and the netlist of
the frozen RTL fills 50.1% of that core at the floorplan.
From now on an RTL change needs a reason from a report, a review or a failing test.

## Project checks

Besides the sign-off command, `make signoff` runs the project's own checks. Each has been seen to fail on a
bad input, which `make checks-bad` repeats.

| check | target | bad input that it fails on |
|---|---|---|
| scan shift through all 16 chains of the final netlists, SRAM contents unchanged | `make check-scan` | one chain cut at flop 700 |
| four-state reset: no control output unknown after reset, RTL and netlist | `make check-xprop` | a record valid register that holds through reset; a netlist flop without its reset |
| cell list and SLVT share on every netlist and the routed DEF | `make check-cells-all` | a netlist of off-list cells; the synthesized netlist with its logic moved to SLVT (61.7%) |
| floorplan and scan targets: outline, utilization, keep-outs, pin sides, macro orientation, chains, layers | `make check-floorplan`, `make layout-check` | a core widened by 40% with a feed pin on the north edge |
| clock-path slew at every pin of the trees, each mode and corner | `make layout-clock-slew` | runs 3 to 6, 11, 12 and 14 of the layout, with pins over 60 ps |
| clock insertion delay and SRAM clock lead at FF | `make layout-clock-arrival` | every SRAM clocked from a register leaf net (lead -100.3 ps) |

Port-register skew and the port budgets are judged by the sign-off command's clocks and sdc checks, so the
project has no check of its own for them. The insertion delay is reported, with no limit: in run 18 the clk
registers are clocked 344 to 420 ps after the port at SS and 196 to 244 ps at FF, and the 102 hclk registers
89 to 91 ps and 46 to 49 ps.

## Open items

- Size: 111,410 placed instances against about 50,000, and over the ceiling of 100,000 in the specification.
  22,992 flops hold the design, of which the two entry queues take 6,098, the output queue 1,942 and the capture
  stages 1,104, and every ASAP7 scan flop has QN alone, so each needs an inverting cell beside it. Only two
  extractors a feed pass the header-dense run, so the extractor count cannot bring the size down, and no other
  attempt at the size has been made. The sign-off command's size check (synthesized cells against 1.5 times the
  planned 100,000) passes.
- Hold at FF is +3.0 ps in the block. Flat timing of a chip is known to read hold inside a block a few ps worse
  than the block alone, so integration should time this block flat or keep its own margin. A hold margin of 25 ps
  in place of 15 ps did not move the flow's worst hold (run 10).
- Throughput holds for the layouts that the interface specification lists. Runs of single-entry messages,
  groups with no entries, and runs of messages of fewer than two entries that each change template can make the
  walker fall eight beats behind and drop the rest of a packet, as the specification states. One header-dense
  seed (3) with two busy instruments in one bank drops packets, as the one-lookup-a-cycle bank limit allows.
- Mutant survivors 3, 9, 26 and 28 (and 109 in the control draw) were argued from the RTL to change no output
  with two extractors a feed; the sign-off command did not prove them equivalent. The test that catches mutant
  19 hits only for 4 of its 20 packet lengths, so a change of the walker's pace can let it survive again. For
  packets that fall behind, the testbench checks the MESSAGES and UNKNOWN counters only within bounds.
- The fairness bound of the interface specification (13 + 2(5P - 1) cycles) allows four waiting cycles of a
  head; the pipeline model gives at most three with an output queue of four and was not run at the queue of
  eight with two addresses a feed. Of the model's counterexamples only the fairness one has a directed test.
- The pipeline and protocol models run scaled down, as the model README lists.
- Uncovered branches that no input reaches are listed with their reasons in runs/08_signoff_run18.rst.
- The state bank's buffer assertion fires from a random start before the reset has acted (Verilator seed 11);
  netlists carry no assertion.
- Hand-off views: the LEF abstract's obstructions cover the block's own pins (a trial route of a top made two M5
  spacing errors at two feed pins), the timing models leave out exceptions that name a -to or -through point (so
  the resets carry setup and hold arcs), the three SPEF files are equal because the kit has one set of
  extraction rules, and there is no model for shift mode.
- The IR-drop result assumes the chip's redistribution straps cross the block's M9 straps every 40 um on each
  rail; the block has no horizontal supply layer of its own outside the SRAM row.

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, KLayout and Python 3. `make model` also needs Rumur.

| command | what it does | time on 15 cores |
|---|---|---|
| `make ci` | the test command: bench sign-off (lock, design, bench, coverage, mutants), the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan check | about 15 minutes |
| `make` | every result from committed files: cell list, synthesis, layout to GDS with its ECO stage, the hand-off views in `build/views`, and the project's checks | about 20 minutes |
| `make signoff` | `make`, then the whole sign-off run and the project's own checks and bad inputs; `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv` | about 75 minutes |
| `make views` | GDS, LEF, a timing model per corner, SPEF, netlists, SDC, the cell list and its per-Vt counts | under a minute |
| `make model` | the Murphi models of the feed protocol and the sequencer pipeline | about 15 minutes |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the
specification, the interface, the integration notes and the design review. Runs that decided something are
recorded in [runs/](runs/).
