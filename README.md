# mdd: futures market-data decoder and instrument sequencer

`mdd` takes the A and B copies of one exchange channel group's SBE market-data feed on two 128-bit
AXI4-Stream ports, walks the message and group headers with a schema memory per feed, lifts group entries
into 192-bit normalized records, and keeps the sequence state of 2048 instruments in eight SRAM banks. It
drops the duplicates that the second copy brings, flags gaps with a recovery request, and hands up to two
records a cycle to the book builder. A host programs it over AHB-Lite on a 400 MHz fabric clock, and the
chip's 552-bit raw-capture bus passes through in exactly two cycles. The block is implemented flat on ASAP7
with the yield-approved cell list, at 805.664 MHz (1.241 ns), with 18 SRAM macros.

![layout](runs/mdd_layout.png)

**Status.** Release 1.2 is commit b1bbaba. The whole sign-off run 62, `make signoff SIGNOFF_RELEASE=1` in a clean
checkout of that commit with an empty build folder, gave SIGNOFF PASS with the release bars, and the project's
checks passed on the design and failed on each bad input, in 68 minutes
([runs/30_release_run62.rst](runs/30_release_run62.rst)). Release 1.2 changes only the layout flow, and the
figures below come from it, from run 61 (the record of its figures) or from run 60 (the build of the same
layout) where no other run is named. Each build from run 60 on gave the same routed DEF (SHA-256 `7296c9c9...`).
The commits after b1bbaba change only records, documents and the layout pictures.

- The scan chains are ordered again by clock leaf once the clock tree is built, so that 20,635 of the 22,976
  neighbour pairs share a clock net, where the order stitched at placement gave 4,277 (4,124 in release 1.1)
  ([runs/26_scan_leaf_order.rst](runs/26_scan_leaf_order.rst)).
- Hold repair keeps its margin on the routed wires only: the repairs before routing mend only what misses, the
  ECO stage aims at 17 ps through the hold uncertainty, merges runs of hold cells in series into the kit's larger
  hold buffers, and repairs what its own routes left short; setup repairs aim at 125 ps
  ([runs/27_hold_repair.rst](runs/27_hold_repair.rst)).
- The buffers of the north band's ports and the record port registers are placed beside their pins, where the
  band's regions had kept them out ([runs/28_north_band_ports.rst](runs/28_north_band_ports.rst)).
- The reading behind these changes is in [runs/24_hold_reading.rst](runs/24_hold_reading.rst) (run 43) and
  [runs/25_flop_inverters.rst](runs/25_flop_inverters.rst) (run 44).

Release 1.1 is commit 023753e (run 40). `git checkout 023753e && make build` still builds it: run 53 did so in a
clean clone in 6 min 28 s and gave its routed DEF byte for byte (SHA-256 `15853a5e...`). Release 1.0 was commit
eadd658 (run 23).

| figure | target of release 1.2 | release 1.1 (run 40) | release 1.2 |
|---|---|---|---|
| hold buffers | at most 8,500 | 17,108 | 3,246 |
| placed instances without taps, decap and fill | at most 110,000 | 120,779 | 107,381 |
| cell area | at most 16,300 um2 | 16,785.5 um2 | 16,006.4 um2 |
| power at the workload | at most 99.4 mW | 99.4 mW | 97.7 mW |
| clock power (sign-off power check) | at most 10.1 mW | 10.1 mW | 9.98 mW |
| setup at SS, functional | at least +116.5 ps | +116.5 ps | +147.5 ps |
| hold at SS, TT and FF, both modes | at least 15 ps on every path | +39.0, +26.8, +16.1 ps | +36.9, +25.5, +16.8 ps |
| hold of the ports at FF | at least 15 ps | +16.6 ps (`ahb_haddr[9]`) | at least +16.8 ps on the inputs, +44.6 ps on the outputs (`scan_out[1]`) |
| other repair buffers | none | 8,961 | 9,351 |
| inverters on flop outputs | none | 3,806 | 3,867 |
| SLVT share | at most 25% | 3.3% | 5.4% |

## Targets and results

| target | required | result | from |
|---|---|---|---|
| core clock setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | slack >= 0 at 1.241 ns | +147.5 ps at SS (clk), met at TT and FF; +878.9 ps in shift mode | sign-off slack, run 61 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, 15 ps kept | +36.9 ps at SS, +25.5 ps at TT, +16.8 ps at FF, in both modes | sign-off slack, run 61 |
| fabric clock, 2.5 ns | slack >= 0 | met in every mode and corner | sign-off slack, run 61 |
| port budgets (feeds 500 ps, records 620 ps, capture 560 ps, AHB 1.25 ns) | met | met; worst port hold at FF +17.8 ps (`scan_out[1]`) and +19.2 ps on the AHB inputs in the layout tool's timing | sign-off slack, run 61; `make layout-port-timing`, run 60 |
| electrical (slew, capacitance, fanout, pulse width) | no violation | 13 of 13 items pass | sign-off electrical, run 61 |
| SRAM clock lead at FF | at least 40 ps | 50.0 ps smallest | `make layout-clock-arrival`, run 60 |
| SLVT share | <= 25% of instances | 5.4% (LVT 9.1%, RVT 85.5%) | `make views` cell counts from the routed database, run 60 |
| cell list | 0 instances off the list | 0 in the synthesized netlist, every stage's netlist and the routed DEF | `make check-cells-all`, run 60 |
| static IR drop, 0.9 mW a SRAM | <= 3% per rail | 1.27% (8.9 mV) at 97.7 mW of the workload | sign-off power and ir, run 61 |
| outline | 1.4:1, 50% at the floorplan | core 242.784 x 173.34 um (1.40:1), 50.1% at the floorplan | floorplan report, run 31 |
| layers | signals M1 to M7, supply M8 and M9 | as required | sign-off routing, run 61 |
| scan | 16 chains within 10% | 16 chains of 1,425 to 1,443 flops, one lockup latch | `make check-scan`, run 60 |
| throughput | 100 Gb/s on each feed | 103.14 Gb/s (`FIGURE feed_gbps`) | bench run `workload`, sign-off bench, run 62 |
| decode latency | <= 13 cycles | 11 cycles (`FIGURE latency_cycles`) | bench run `latency`, sign-off bench, run 62 |
| capture bus | exactly two cycles | two cycles in every state, resets included | sign-off bench, run 62 |
| coverage | 90% of lines and branches | 99.0% lines, 98.8% branches | sign-off coverage, run 62 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 (one other proved equivalent), 20 of 20 in control (three others proved equivalent); run 40 gave 26 of 30 and 19 of 20, whose survivors 3, 9, 26, 28 and 109 are proved equivalent, 26 with outputs compared where the design reads them | sign-off mutants, run 62; runs 24 to 24c, 35 and 39 |
| faults of this design | each caught | capture stage removed, walker stepping by the least length, off-list cell in the routed DEF: 3 of 3 caught | sign-off faults, run 62 |
| hand-off views | equal to a fresh build | LEF and six timing models in [views/](views/README.rst), 7 of 7 equal | sign-off rebuilt, run 62 |
| size | about 50,000 placed instances (the estimate made before the RTL); the specification now gives the measured size at two extractors a feed | 92,511 cells at synthesis, under the limit of 1.5 times 100,000; 107,381 placed instances without taps, decap and fill, 3,246 of them hold buffers | `make layout-size`, run 60; `make extractor-trial`, runs 20 and 21 |
| routing | no violation | 0 router violations | sign-off routing, run 61 |

Figures that rest on the SRAM macros (their clock-to-output, setup and hold, and the power of 0.9 mW each) are
estimates, because the macros have typical timing views only; sign-off derates them by 10%.

## RTL freeze

The RTL was frozen at commit f184d01. Since then two commits have changed `rtl/`. The state bank's entry assertion
now holds only from the end of the first reset, because it fired from a random start in simulation; it is built
only in simulation, and the synthesized netlist is unchanged. For release 1.3, `ctrl_regs` takes `ID[7:0]`, the
metal revision, from eight tie cells that it instantiates, one for each bit, because synthesis folded the constant
into the read logic, where no change to the metal layers alone could reach it. `ID` still reads 0x4D44_0100, and
the netlist is proved equal to the RTL. The outline is a die of 247.104 x 177.66 um with a
core of 242.784 x 173.34 um (1.40:1), fixed as `LAYOUT_OUTLINE` in `flow/layout.mk`; the specification's limits
hold it as a die-area goal of 43,900 to 43,901 um2, and the netlist fills 50.1% of the core at the floorplan. An
RTL change needs a reason from a report, a review or a failing test.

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
| worst setup and hold slack of each port group, each mode and corner | `make layout-port-timing` | the functional constraints without their port delays |
| views' netlists without and with physical cells, and Vt counts from the routed database | `make views` | `mdd_physical.v` given as `mdd.v`; the counts checked against the DEF before the ECO |
| the models' eight counterexample scenarios, each counted in the design by bound probes | `make check-scenarios` | the test with nothing driven, where all eight probes fail |
| branches that no input reaches, as assertions in every bench run on RTL | `make check-branches` | each asserted signal forced into the state that it rules out; the flat-template drop and the successor loss switched off |
| the walker's `verified` invariant in `S_ENT`, and mutant 26 against the walker at its ports | `make prove-mutants` | the invariant asked of `S_GHDR`; mutant 29, which the bench kills; mutant 26 with the walkers' positions asked equal in `S_DROP` too |
| the abstract routed from a trial top level: every signal pin to a port, no router violation, no open net | `make trial-top` | the rewrite given another design's DEF; a cut net; a wire laid over another net's pin; the writer's own abstract (15 M5 spacing violations) |
| each timing model against the block's flat timing, per port group, mode and corner (10 ps) | `make views-compare` | the fast model read as the slow one |
| the resolved hand-off constraints against the project's (3.5 ps) | `make views-sdc-compare` | the shift constraints read as the functional ones |
| metal-only ECO: every line of the description read, old wiring of the nets routed again only on the ECO layers, one driver a net, no router violation, slack, slew and capacitance of the routed nets | `make layout-metal-eco` | a description with an unknown action; the revision change with the ECO layers cut to M1, V1 and M2 |

`make extractor-trial` synthesizes the RTL at one and three extractors a feed and runs the header-dense and
workload runs at each count; it fails where synthesis, a count or a verdict is missing.

`make metal-eco-trial ECO_CHANGE=revision` (or `irq_done`) applies a change's RTL patch from `tests/eco/` to a copy
of the RTL, synthesizes it into `build/eco/`, and applies the change's description to the routed release with `make
layout-metal-eco`; `make signoff-metal-eco` signs the result off against the release. Both changes, the revision
0x01 and a command-done interrupt bit, passed frozen, equiv, routing, slack and electrical on release 1.3 (runs 74
to 77, [runs/31_metal_eco_trial.rst](runs/31_metal_eco_trial.rst)). Neither is part of a release.

`make trial-top-drc` streams the routed trial top with the block's GDS in place of its abstract and runs the
kit's DRC deck on the band where top metal meets block metal; it fails on a marker that neither the block alone
nor the top's routes alone has, and `make trial-top-drc-bad` shows it failing on a top wire 12 nm from its pin, a
stream that loses its vias and a report cut off halfway (run 41, [runs/18_trial_top.rst](runs/18_trial_top.rst)).
It is not part of `make checks` or of a release, and was run on release 1.1 only.

Port-register skew and the port budgets are judged by the sign-off command's clocks and sdc checks, so the
project has no check of its own for them. The insertion delay is reported, with no limit: in run 60 the clk
registers are clocked 345 to 424 ps after the port at SS (late) and 159 to 202 ps at FF (early); the integration
notes give every corner and the hclk registers.

## Hand-off

A chip team takes the LEF abstract `views/mdd.lef` and the timing models `views/mdd_func_slow.lib`,
`views/mdd_func_typical.lib`, `views/mdd_func_fast.lib` and their `mdd_shift_*` twins from the checkout; every
sign-off run checks that they equal a fresh build. `make views` writes the rest into `build/views`: the GDS
`mdd.gds`, the netlists `mdd.v` (without taps, decap and fill), `mdd_physical.v` (with them) and `mdd_lvs.v`
(with supply pins), the SPEF for each corner, the resolved constraints `mdd_func.sdc` and `mdd_shift.sdc`, which
source no file, the cell list `dont_use.txt`, and its per-Vt and per-cell counts `vt_counts.tsv` and `cells.tsv`
from the routed database. The integration notes in [doc/integration.rst](doc/integration.rst) give the insertion
delays, the clock window for the chip's tree, port timing, resets, scan, supply and the pin map
([doc/pinmap.csv](doc/pinmap.csv)).

The abstract obstructs M1 to M7 over the block less a cut around each signal pin, so that a chip router can
reach every pin; a trial top level routed all 1,911 signal pins to ports with no router violation and no open net,
where the abstract writer's own LEF gave 15 M5 spacing violations (runs 28 and 32,
[runs/18_trial_top.rst](runs/18_trial_top.rst)); run 60 repeated it on the release 1.2 abstract. Each timing model
is written in a session with its corner alone and without a driving cell, and agrees with the block's flat timing
within 0.7 ps for every port group once the top applies the block's derates, which the models' clock-to-output arcs
do not carry (run 60, [runs/29_integration_run60.rst](runs/29_integration_run60.rst); 8.6 ps on release 1.1). The
resets carry no arc.

Release 1.2's views are those in `views/` at its commit. Release 1.1 is commit 023753e, judged by run 40, and its
views are those in `views/` at that commit. Release 1.0
was commit eadd658, judged by run 23. Its views were the LEF whose obstructions cover the pins and three
functional models in which the resets still carry setup and hold arcs, on the layout with +3.0 ps of hold at FF.

## Open items

- Mutant survivors 3 and 9 are proved equivalent to the RTL from reset for the whole design, and 28 at the
  walker's ports, which holds for the whole design because the walker is the only change (`make equiv-mutants`,
  `make equiv-mutants-walker`, runs 24 to 24c, [runs/12_mutant_proofs.rst](runs/12_mutant_proofs.rst)). Mutant 109
  (control) is settled by an invariant of the walker, proved from reset with every input free: `verified` is 1 in
  `S_ENT`, so the arm that the mutant changes is never taken (`make prove-mutants`, run 35). Mutant 26 is proved
  at the walker's ports by k-induction, with relational invariants between the two walkers asserted and proved
  beside the outputs (`make prove-mutants`, run 39). That miter compares the schema RAM's address only under its
  enable, the schema read data only in the cycle that answers the host, and the issue outputs only under their
  valid signals, and that qualification rests on a reading
  of the RTL around the walker, not on a proof. A miter one level up, at the feed front with the schema RAM's
  model and every output compared, passes its base case but has no answer in its induction step within 1,800 s,
  so `make prove-mutant-feed` fails and is a listed miss (run 42). `make prove-mutants` is part of `make checks`.
  `make equiv-mutants` and `make equiv-mutants-walker` still fail on the survivors that the equivalence checker
  leaves undecided (26, 28 and 109 at the top level, 26 and 109 at the walker) and are not part of it. The test of
  a group header read from a lost beat catches mutant 19 at every packet length, but relies on the walker taking
  one short message a cycle.
- For packets that fall behind, the testbench checks the MESSAGES and UNKNOWN counters only within bounds. The
  interface specification states the rule (a message counts when its header was taken before the drop) and why
  the count is not determined at the ports: where the drop falls depends on the walker's pace, which it does not
  give cycle by cycle.
- Throughput holds for the layouts that the interface specification lists. Runs of single-entry messages,
  groups with no entries, and runs of messages of fewer than two entries that each change template can make the
  walker fall eight beats behind and drop the rest of a packet, as the specification states. One header-dense
  seed (3) with two busy instruments in one bank drops packets, as the one-lookup-a-cycle bank limit allows.
- The fairness bound of the interface specification (13 + 2(5P - 1) cycles) allows four waiting cycles of a
  head. The pipeline model gives at most three with the RTL's output queue of eight and both addresses on each
  feed (run 27, [runs/16_models_at_size.rst](runs/16_models_at_size.rst)); its entry queues, banks and buffer stay
  scaled down, and the run needs an exact swap of the model's two indexes, argued in the specification and not
  checked by a tool, to finish in five minutes (`make model-long` runs it without the swap in ten).
- Every counterexample of the models has a directed test: the fairness one in the `backpressure` run, the other
  eight as scenarios of the `counterexamples` test, which the sign-off bench runs after the `bank` test
  ([runs/14_model_cases.rst](runs/14_model_cases.rst), run 26). The probes that show each scenario happened reach
  inside the design, so they run in `make check-scenarios` and not in the sign-off bench, which would not notice
  a scenario that stopped happening. `clear_flags_during_traffic` is exercised by the `commands` run only.
- The branches that run 18 left unreached: the walker's drop of a template without groups whose next header lies
  in the overwritten beat (line 612) and the loss of a successor packet behind a slow one now have directed tests;
  the seven that no input reaches are assertions in `make check-branches` (run 25,
  [runs/13_branches.rst](runs/13_branches.rst)), outside the sign-off bench for the same reason. The invariant
  that proves mutant 109 also proves the `!verified` arms of `S_ENT` (lines 671 to 679) unreachable; the other
  assertions are not proved. The bench passes with the successor loss switched off; only the reach count of that check fails.
- The state bank's entry assertion, like every assertion, is in the RTL only; netlists carry none.
- Hand-off views: the trial top is a best case (one short route a pin, no other top logic). The kit's DRC deck
  on the trial top merged with the block's GDS judges only a band from the die edge to 2 um inside the block, no
  cell rows, and no antenna or LVS check ran on the merged layout (run 41, on release 1.1's GDS; it was not run on
  release 1.2's). The top's own routes break the deck's
  M4.S.5, M5.S.5 and V5.M6.AUX.2 rules, as the block's routes do, so markers of the routes alone are counted and
  not failed; the target fails only on a marker that neither the block alone nor the routes alone has. A top that reads the
  models gets no clock reconvergence credit from the reference registers, so the resolved constraints read up to
  23.4 ps more setup on the `rec_` outputs than a top does (run 29). The bridge's crossing exceptions end inside
  the block and are left out of the models. The three SPEF files are equal because the kit has one set of
  extraction rules.
- Release 1.2 gives no endpoint class a hold margin under the 15 ps that sign-off must read: that would need, for
  each class, the largest difference between the layout's and sign-off's hold slack from a recorded run, and none
  was measured class by class. The layout aims at 17 ps because sign-off read 1 ps less than the layout tool on one
  register path (run 59).
- The repairs before routing still pad paths that routing would slow anyway: 769 of the 1,736 hold cells inserted
  after the clock tree on the layout of run 60 would not be needed on its routed wires to keep 17 ps, most of them
  on input ports (`make layout-census`). A margin just under zero cut that padding but did not end it (runs 45 and
  47), though the comment in `flow/config.mk` says that it pads none. 718 runs of two hold cells in series remain after the merge; why each
  stays was not read.
- The 3,867 inverters on flop outputs stay: at the kept register polarity synthesis could fold 14 of them, and no
  synthesis setting did better than the spread of its draws (run 44,
  [runs/25_flop_inverters.rst](runs/25_flop_inverters.rst)).
- The repair buffers (9,351) come mostly from timing-driven global placement's own repair. Keeping them out of
  placement (`GPL_KEEP_OVERFLOW = 0`) cut them by about 2,400 in a scratch run at another thread count (run 46) but
  moves the placement, and was not taken. Their split between slew, fanout and setup repair was not read.
- The flow repairs hold at the slow and the fast corner only; the typical corner is read by sign-off.
- Without the clock reconvergence credit, as a top that reads the timing models sees it, `scan_out` keeps +14.7 ps
  of hold at FF in functional mode, under the 15 ps that sign-off reads (+44.6 ps) and the layout tool reads
  (+17.8 ps) in the block (run 60, the integration notes).
- The ECO stage repairs what its own routes left under the margin for up to three rounds and then stops; a layout
  that still missed after three would show it only in the stage's report and at sign-off.
- The IR-drop result assumes the chip's redistribution straps cross the block's M9 straps every 40 um on each
  rail; the block has no horizontal supply layer of its own outside the SRAM row.

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, KLayout and Python 3. `make model` also needs Rumur.

| command | what it does | time on 15 cores |
|---|---|---|
| `make ci` | the test command: bench sign-off (lock, design, bench, coverage, mutants), the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan and scan check, the counterexample scenario check | about 15 minutes |
| `make` | every result from committed files: cell list, synthesis, layout to GDS with its ECO stage, the hand-off views in `build/views`, and the project's checks | about 30 minutes |
| `make signoff` | `make`, then the whole sign-off run and the project's own checks and bad inputs; `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`, `SIGNOFF_RELEASE=1` adds the release bars, each in a run of its own | about 90 minutes |
| `make views` | GDS, LEF, a timing model per mode and corner, SPEF, netlists, the resolved SDC of each mode, the cell list and its per-Vt counts; the LEF and the timing models are committed in `views/` | about two minutes |
| `make integration-figures` | every figure of the integration notes but power and IR drop: views, clock arrival, port timing, scan shift of `mdd.v`, pin map | about five minutes |
| `make views-compare`, `make views-sdc-compare` | the timing models against the block flat per port group, and the resolved constraints against the project's, at every corner | about one minute each |
| `make trial-top` | the abstract placed in a trial top level and routed to ports, with its check | under two minutes |
| `make trial-top-drc` | the routed trial top streamed with the block's GDS, and the kit's DRC deck on the band where the two meet | under two minutes |
| `make extractor-trial` | synthesis and the header-dense and workload runs at one and three extractors a feed | about 5 minutes |
| `make layout-size` | placed instances of the routed DEF by class | under a minute |
| `make layout-census` | hold cells of the final layout by the stage that inserted them and by endpoint class, with what leaves each class short, repair buffers by the repair that made them, and scan neighbours by clock net | about a minute |
| `make model` | the Murphi models of the feed protocol and the sequencer pipeline | about 22 minutes |
| `make model-long` | the pipeline progress run at the output queue of eight without the index swap | about 10 minutes |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the
specification, the interface, the integration notes and the design review. Runs that decided something are
recorded in [runs/](runs/).
