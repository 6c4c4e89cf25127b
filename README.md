# mdd: futures market-data decoder and instrument sequencer

`mdd` takes the A and B copies of one exchange channel group's SBE market-data feed on two 128-bit
AXI4-Stream ports, walks the message and group headers with a schema memory per feed, lifts group entries
into 192-bit normalized records, and keeps the sequence state of 2048 instruments in eight SRAM banks. It
drops the duplicates that the second copy brings, flags gaps with a recovery request, and hands up to two
records a cycle to the book builder. A host programs it over AHB-Lite on a 400 MHz fabric clock, and the
chip's 552-bit raw-capture bus passes through in exactly two cycles. The block is implemented flat on ASAP7
with the yield-approved cell list, at 805.664 MHz (1.241 ns), with 18 SRAM macros.

![layout](runs/mdd_layout.png)

**Status.** Release 1.1 is commit 023753e. The whole sign-off run 40, `make signoff SIGNOFF_RELEASE=1` in a clean
checkout of that commit, gave SIGNOFF PASS with the release bars, and the project's checks passed on the design and
failed on each bad input ([runs/23_release_run40.rst](runs/23_release_run40.rst)). Its layout is that of run 31, in
which every hold repair keeps 15 ps ([runs/21_hold_margin.rst](runs/21_hold_margin.rst)), and each build from run 31
to run 40 gave the same routed DEF byte for byte. The figures below come from run 40 where no other run is named.
Release 1.0 (commit eadd658, run 23) kept only +3.0 ps of hold at FF, because the hold repair margin was written in
ns while the repair reads it in ps. The commits after 023753e change only records and documents, and add
`make trial-top-drc` and `make prove-mutant-feed`, which neither the build nor `make signoff` runs.

## Targets and results

| target | required | result | from |
|---|---|---|---|
| core clock setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | slack >= 0 at 1.241 ns | +116.5 ps at SS (clk), met at TT and FF; +952.9 ps in shift mode | sign-off slack, run 40 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, repaired to 15 ps | +39.0 ps at SS, +26.8 ps at TT, +16.1 ps at FF, in both modes | sign-off slack, run 40 |
| fabric clock, 2.5 ns | slack >= 0 | met in every mode and corner | sign-off slack, run 40 |
| port budgets (feeds 500 ps, records 620 ps, capture 560 ps, AHB 1.25 ns) | met | met; worst port hold at FF +16.6 ps (`ahb_haddr[9]`) | sign-off slack, run 40; `make layout-port-timing`, run 32 |
| electrical (slew, capacitance, fanout, pulse width) | no violation | 13 of 13 items pass | sign-off electrical, run 40 |
| SRAM clock lead at FF | at least 40 ps | 48.3 ps smallest | `make layout-clock-arrival`, run 40 |
| SLVT share | <= 25% of instances | 3.3% (LVT 5.6%, RVT 91.1%) | `make views` cell counts from the routed database, run 40 |
| cell list | 0 instances off the list | 0 in the synthesized netlist, every stage's netlist and the routed DEF | `make check-cells-all`, run 40 |
| static IR drop, 0.9 mW a SRAM | <= 3% per rail | 1.55% (10.8 mV) at 99.4 mW of the workload | sign-off power and ir, run 40 |
| outline | 1.4:1, 50% at the floorplan | core 242.784 x 173.34 um (1.40:1), 50.1% at the floorplan | floorplan report, run 31 |
| layers | signals M1 to M7, supply M8 and M9 | as required | sign-off routing, run 40 |
| scan | 16 chains within 10% | 16 chains of 1,437 flops, one lockup latch | `make check-scan`, run 40 |
| throughput | 100 Gb/s on each feed | 103.14 Gb/s (`FIGURE feed_gbps`) | bench run `workload`, sign-off bench, run 40 |
| decode latency | <= 13 cycles | 11 cycles (`FIGURE latency_cycles`) | bench run `latency`, sign-off bench, run 40 |
| capture bus | exactly two cycles | two cycles in every state, resets included | sign-off bench, run 40 |
| coverage | 90% of lines and branches | 99.0% lines, 98.8% branches | sign-off coverage, run 40 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; the five survivors 3, 9, 26, 28 and 109 proved equivalent, 26 with outputs compared where the design reads them | sign-off mutants, run 40; runs 24 to 24c, 35 and 39 |
| faults of this design | each caught | capture stage removed, walker stepping by the least length, off-list cell in the routed DEF: 3 of 3 caught | sign-off faults, run 40 |
| hand-off views | equal to a fresh build | LEF and six timing models in [views/](views/README.rst), 7 of 7 equal | sign-off rebuilt, run 40 |
| size | about 50,000 placed instances (the estimate made before the RTL); the specification now gives the measured size at two extractors a feed | 92,511 cells at synthesis, under the limit of 1.5 times 100,000; 120,779 placed instances without taps, decap and fill, 17,108 of them hold buffers | `make layout-size`, runs 31 and 40; `make extractor-trial`, runs 20 and 21 |
| routing | no violation | 0 router violations | sign-off routing, run 40 |

Figures that rest on the SRAM macros (their clock-to-output, setup and hold, and the power of 0.9 mW each) are
estimates, because the macros have typical timing views only; sign-off derates them by 10%.

## RTL freeze

The RTL was frozen at commit f184d01. Since then one commit has changed `rtl/`: the state bank's entry assertion
now holds only from the end of the first reset, because it fired from a random start in simulation; it is built
only in simulation, and the synthesized netlist is unchanged. The outline is a die of 247.104 x 177.66 um with a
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

`make extractor-trial` synthesizes the RTL at one and three extractors a feed and runs the header-dense and
workload runs at each count; it fails where synthesis, a count or a verdict is missing.

`make trial-top-drc` streams the routed trial top with the block's GDS in place of its abstract and runs the
kit's DRC deck on the band where top metal meets block metal; it fails on a marker that neither the block alone
nor the top's routes alone has, and `make trial-top-drc-bad` shows it failing on a top wire 12 nm from its pin, a
stream that loses its vias and a report cut off halfway (run 41, [runs/18_trial_top.rst](runs/18_trial_top.rst)).
It is not part of `make checks` or of release 1.1.

Port-register skew and the port budgets are judged by the sign-off command's clocks and sdc checks, so the
project has no check of its own for them. The insertion delay is reported, with no limit: in run 32 the clk
registers are clocked 347 to 422 ps after the port at SS (late) and 169 to 209 ps at FF (early), and the 102 hclk
registers 89 to 91 ps and 39 to 41 ps; the integration notes give every corner.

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
[runs/18_trial_top.rst](runs/18_trial_top.rst)). Each timing model is written in a session with its corner alone
and without a driving cell, and agrees with the block's flat timing within 8.6 ps for every port group once the
top applies the block's derates, which the models' clock-to-output arcs do not carry (runs 29 and 32,
[runs/19_model_check.rst](runs/19_model_check.rst)). The resets carry no arc.

Release 1.1 is commit 023753e, judged by run 40, and its views are those in `views/` at that commit. Release 1.0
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
  cell rows, and no antenna or LVS check ran on the merged layout (run 41). The top's own routes break the deck's
  M4.S.5, M5.S.5 and V5.M6.AUX.2 rules, as the block's routes do, so markers of the routes alone are counted and
  not failed; the target fails only on a marker that neither the block alone nor the routes alone has. A top that reads the
  models gets no clock reconvergence credit from the reference registers, so the resolved constraints read up to
  23.4 ps more setup on the `rec_` outputs than a top does (run 29). The bridge's crossing exceptions end inside
  the block and are left out of the models. The three SPEF files are equal because the kit has one set of
  extraction rules.
- The hold repair after the clock tree works on estimated wires and inserts 8,308 hold buffers, more than routing
  needs; a margin applied only after routing was not tried.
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
| `make model` | the Murphi models of the feed protocol and the sequencer pipeline | about 22 minutes |
| `make model-long` | the pipeline progress run at the output queue of eight without the index swap | about 10 minutes |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the
specification, the interface, the integration notes and the design review. Runs that decided something are
recorded in [runs/](runs/).
