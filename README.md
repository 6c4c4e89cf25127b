# mdd: futures market-data decoder and instrument sequencer

`mdd` takes the A and B copies of one exchange channel group's SBE market-data feed on two 128-bit
AXI4-Stream ports, walks the message and group headers with a schema memory per feed, lifts group entries
into 192-bit normalized records, and keeps the sequence state of 2048 instruments in eight SRAM banks. It
drops the duplicates that the second copy brings, flags gaps with a recovery request, and hands up to two
records a cycle to the book builder. A host programs it over AHB-Lite on a 400 MHz fabric clock, and the
chip's 552-bit raw-capture bus passes through in exactly two cycles. The block is implemented flat on ASAP7
with the yield-approved cell list, at 805.664 MHz (1.241 ns), with 18 SRAM macros.

![layout](runs/mdd_layout.png)

**Status.** Signed off. The figures below come from run 23 ([runs/17_release_run23.rst](runs/17_release_run23.rst)):
`make signoff SIGNOFF_RELEASE=1` in a clean checkout of commit eadd658, which synthesized the RTL to 92,511 cells,
placed, clock-tree built, routed and repaired it by the scripted ECO stage, wrote the GDS and the hand-off views,
ran the whole `signoff run signoff/mdd.toml --release` and then the project's own checks. The sign-off command gave
SIGNOFF PASS with the release bars (31 checks passed, 3 not applicable), with nothing pending, and every project check passed on the design and failed on its bad input.
Release 1.0 is that commit, eadd658. Its layout is equal byte for byte to that of run 18. The open items below
are weaknesses of the verification and of the hand-off views that sign-off does not judge.

## Targets and results

| target | required | result | from |
|---|---|---|---|
| core clock setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | slack >= 0 at 1.241 ns | +139.0 ps at SS (clk), met at TT and FF; the same in shift mode | sign-off slack, run 23 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +16.8 ps at SS, +3.0 ps at FF | sign-off slack, run 23 |
| fabric clock, 2.5 ns | slack >= 0 | met in every mode and corner | sign-off slack, run 23 |
| port budgets (feeds 500 ps, records 620 ps, capture 560 ps, AHB 1.25 ns) | met | met; port registers within 30 ps of the mean arrival | sign-off sdc and clocks, run 23 |
| clock-path slew | 60 ps | worst 52.8 ps SS, 44.0 ps TT, 41.9 ps FF | `make layout-clock-slew`, run 23 |
| SRAM clock lead at FF | at least 40 ps | 45.9 ps smallest | `make layout-clock-arrival`, run 23 |
| SLVT share | <= 25% of instances | 3.3% (LVT 6.2%, RVT 90.5%) | `scripts/check_cells.py` on the routed DEF, run 23 |
| cell list | 0 instances off the list | 0 in the synthesized netlist, every stage's netlist and the routed DEF | `make check-cells-all`, run 23 |
| static IR drop, 0.9 mW a SRAM | <= 3% per rail | 1.56% (10.9 mV) at 99.2 mW of the workload | sign-off power and ir, run 23 |
| outline | 1.4:1, 50% at the floorplan | core 242.784 x 173.34 um (1.40:1), 50.1% at the floorplan | floorplan report, run 23 |
| layers | signals M1 to M7, supply M8 and M9 | as required | sign-off routing, run 23 |
| scan | 16 chains within 10% | 16 chains of 1,437 flops, one lockup latch | scan stitching report; `make check-scan` |
| throughput | 100 Gb/s on each feed | 103.14 Gb/s (`FIGURE feed_gbps`) | bench run `workload` |
| decode latency | <= 13 cycles | 11 cycles (`FIGURE latency_cycles`) | bench run `latency` |
| capture bus | exactly two cycles | two cycles in every state, resets included | bench runs |
| coverage | 90% of lines and branches | 98.7% lines, 97.9% branches | sign-off coverage, run 23 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off mutants, run 23 |
| faults of this design | each caught | capture stage removed, walker stepping by the least length, off-list cell in the routed DEF: 3 of 3 caught | sign-off faults, run 23 |
| hand-off views | equal to a fresh build | LEF and timing models in [views/](views/README.rst) | sign-off rebuilt, run 23 (release views) |
| size | about 50,000 placed instances (the estimate made before the RTL); the specification now gives the measured size at two extractors a feed | 92,511 cells at synthesis, under the limit of 1.5 times 100,000; 111,410 placed instances without taps, decap and fill | sign-off size and placement, run 23; `make extractor-trial`, runs 20 and 21 |
| routing | no violation | 0 router violations; DRC and LVS pass | sign-off routing and drc, run 23 |

Figures that rest on the SRAM macros (their clock-to-output, setup and hold, and the power of 0.9 mW each) are
estimates, because the macros have typical timing views only; sign-off derates them by 10%.

## RTL freeze

The RTL is frozen at commit f184d01, the last commit that changed `rtl/`. The outline is a die of
247.104 x 177.66 um with a core of 242.784 x 173.34 um (1.40:1), fixed as `LAYOUT_OUTLINE` in `flow/layout.mk`;
the specification's limits hold it as a die-area goal of 43,900 to 43,901 um2, and the netlist of the frozen RTL
fills 50.1% of the core at the floorplan. An RTL change now needs a reason from a report, a review or a failing
test.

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
| placed instances by class on the routed DEF | `make layout-size` | a DEF cut off inside its component list |

`make extractor-trial` synthesizes the RTL at one and three extractors a feed and runs the header-dense and
workload runs at each count; it fails where synthesis, a count or a verdict is missing.

Port-register skew and the port budgets are judged by the sign-off command's clocks and sdc checks, so the
project has no check of its own for them. The insertion delay is reported, with no limit: in run 23 the clk
registers are clocked 344 to 420 ps after the port at SS and 196 to 244 ps at FF, and the 102 hclk registers
89 to 91 ps and 46 to 49 ps.

## Hand-off

A chip team takes the LEF abstract `views/mdd.lef` and the timing models `views/mdd_func_slow.lib`,
`views/mdd_func_typical.lib`, `views/mdd_func_fast.lib` and their `mdd_shift_*` twins from the checkout; every
sign-off run checks that they equal a fresh build. `make views` writes the rest into `build/views`: the GDS
`mdd.gds`, the netlists `mdd.v` and `mdd_lvs.v` (with supply pins), the SPEF for each corner, the resolved
constraints `mdd_func.sdc` and `mdd_shift.sdc`, which source no file, and the cell list `dont_use.txt` with its
per-Vt counts `vt_counts.tsv`. The integration notes are in [doc/integration.rst](doc/integration.rst).

Release 1.0 is commit eadd658, judged by run 23; its views are the LEF and three functional models in
which the resets still carry setup and hold arcs. The six models of both modes and the resolved constraints came
after it ([runs/15_timing_models.rst](runs/15_timing_models.rst)): `make views` wrote them twice identically, and
`signoff run --only rebuilt` found all seven committed views equal to a fresh build, but no whole sign-off run has
read them yet. The views' known defects are listed under Open items.

## Open items

- Hold at FF is +3.0 ps, +7.1 ps at TT and +16.8 ps at SS (run 23), met but under the flow's 15 ps repair
  margin. The worst paths are input ports whose minimum input delay is zero at the mean hclk arrival:
  `scan_in[2]` into the chain head `u_ahb_bridge.fabric_addr_q[6]` at +3.0 ps, then `ahb_haddr[2]` to `[5]` at
  +5.4 to +6.1 ps; clk register-to-register paths start at +7.7 ps (run 22,
  [runs/10_fast_hold.rst](runs/10_fast_hold.rst)). The flow's repair ends at +4.6 ps on that endpoint in its own
  view and leaves the port nets unbuffered; why was not found, and no fix has been tried. The chip must keep at
  least the block's own hold margin at its inputs.
- Mutant survivors 3, 9, 26 and 28 (and 109 in the control draw) change no output with two extractors a feed by
  the argument in [runs/11_mutant_survivors.rst](runs/11_mutant_survivors.rst); none is proved equivalent or
  killed by a test, and 26 is not settled by the argument either. The test of a group header read from a lost
  beat now catches mutant 19 at every packet length, but it relies on the walker taking one short message a
  cycle.
- For packets that fall behind, the testbench checks the MESSAGES and UNKNOWN counters only within bounds. The
  interface specification states the rule (a message counts when its header was taken before the drop) and why
  the count is not determined at the ports: where the drop falls depends on the walker's pace, which it does not
  give cycle by cycle.
- Throughput holds for the layouts that the interface specification lists. Runs of single-entry messages,
  groups with no entries, and runs of messages of fewer than two entries that each change template can make the
  walker fall eight beats behind and drop the rest of a packet, as the specification states. One header-dense
  seed (3) with two busy instruments in one bank drops packets, as the one-lookup-a-cycle bank limit allows.
- The fairness bound of the interface specification (13 + 2(5P - 1) cycles) allows four waiting cycles of a
  head; the pipeline model gives at most three with an output queue of four and was not run at the queue of
  eight with two addresses a feed. Of the models' counterexamples only the fairness one has a directed test;
  eight others (`write_meets_read`, `merge_beside_read`, `due_write_after_evict`, `buffer_full_read_wait`,
  `forward_two_ahead`, `output_room_burst`, `gap_during_recovery`, `rq_dropped_after_clear`) have none, and
  `clear_flags_during_traffic` is exercised by the `commands` run.
- Uncovered branches that no input reaches are listed with their reasons in runs/08_signoff_run18.rst; none has
  a test or an assertion yet, and the walker's drop of a known template without groups whose next header lies
  in the overwritten beat (line 612) has no directed test.
- The state bank's buffer assertion fires from a random start before the reset has acted (Verilator seed 11);
  it is not yet gated by the end of reset. Netlists carry no assertion.
- Hand-off views: the LEF abstract's obstructions cover the block's own pins (a trial route of a top made two
  M5 spacing errors at two feed pins), and no trial top has routed it clean. The timing models were not compared
  with the block's own timing for each port group, and the resolved constraints were not read back in plain
  OpenROAD against the project's constraints. The bridge's crossing exceptions end inside the block and are
  left out of the models. `mdd.v` still holds the physical cells, and the per-Vt counts come from the cell list
  build, not from the routed database. The three SPEF files are equal because the kit has one set of
  extraction rules.
- The integration notes do not yet give the insertion delay at every corner, the clock window for the chip
  tree, the port timing, the supply the chip must give the M8 and M9 straps, or the pin map.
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
| `make signoff` | `make`, then the whole sign-off run and the project's own checks and bad inputs; `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`, `SIGNOFF_RELEASE=1` adds the release bars | about 75 minutes |
| `make views` | GDS, LEF, a timing model per mode and corner, SPEF, netlists, the resolved SDC of each mode, the cell list and its per-Vt counts; the LEF and the timing models are committed in `views/` | about three minutes |
| `make extractor-trial` | synthesis and the header-dense and workload runs at one and three extractors a feed | about 5 minutes |
| `make layout-size` | placed instances of the routed DEF by class | under a minute |
| `make model` | the Murphi models of the feed protocol and the sequencer pipeline | about 15 minutes |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the
specification, the interface, the integration notes and the design review. Runs that decided something are
recorded in [runs/](runs/).
