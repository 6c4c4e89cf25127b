# mdd: futures market-data decoder and instrument sequencer

`mdd` takes the A and B copies of one exchange channel group's SBE market-data feed on two 128-bit
AXI4-Stream ports, walks the message and group headers with a schema memory per feed, lifts group entries
into 192-bit normalized records, and keeps the sequence state of 2048 instruments in eight SRAM banks. It
drops the duplicates that the second copy brings, flags gaps with a recovery request, and hands up to two
records a cycle to the book builder. A host programs it over AHB-Lite on a 400 MHz fabric clock, and the
chip's 552-bit raw-capture bus passes through in exactly two cycles. The block is implemented flat on ASAP7
with the yield-approved cell list, at 805.664 MHz (1.241 ns), with 18 SRAM macros.

![layout](runs/mdd_layout.png)

**Status.** Release 1.4 is commit ceb13d6: revision 0x01, the block's first metal-only change, on release 1.3's
base layers. The whole sign-off run 115, `make signoff SIGNOFF_RELEASE=1` in a clean checkout of ceb13d6 with an
empty build folder, rebuilt release 1.3's routed DEF byte for byte (SHA-256 `301ff0f9...`) and revision 0x01's
(`c11a5ea5...`), and gave SIGNOFF PASS with the release bars on both: release 1.3 with 31 passed (3,857 s at -j 4)
and revision 0x01 with 32 passed, record 17 of 17 against run 113 (3,925 s); every project check on each then
passed and every bad input failed as it should, in 158 min 38 s in all
([runs/37_release_run115.rst](runs/37_release_run115.rst)); CI passed on c0e6f83 (run 114) and on 26ece66 (run 116, 13 min 41 s). The commits after
ceb13d6 change only the README, the records, and the picture of the change with its script and make target
(`make change-picture`). A gap record
whose recovery request found the queue full was counted in `RQ_DROPPED` only, and a host that waits for `ahb_irq`
was never told that an instrument lost its request. Revision 0x01 sets `IRQ_STATUS[2]` at the edge at which
`RQ_DROPPED` counts such a request, clears it by a write of 1, lets it raise `ahb_irq` under `IRQ_ENABLE[2]`, and
reads `ID` as 0x4D44_0101 (interface specification, sections Registers and Revisions). It is made on release 1.3's
routed database in M1 to M7 and V1 to V6 alone: 17 spare cells in groups 149 and 151 to 153 (2 registers, 5
inverters, 3 NAND2, 2 NOR2, 3 AOI22, 2 OAI22), the high ties of groups 151 and 152, and `revision_tiehi_0`, with
36 nets routed again ([runs/mdd_rev01.png](runs/mdd_rev01.png)); the two new registers join `clknet_leaf_554_clk` and
are on no scan chain. The change lives in
[eco/rev01](eco/README.rst) as an RTL patch, a testbench patch and a description, applied to copies in the build
folder, so `rtl/`, `tb/`, `design.json` and `make build`'s routed DEF stay release 1.3's. Run 113, `make
signoff-change SIGNOFF_RECORD=1` on `signoff/mdd_rev01.toml`, gave SIGNOFF PASS (31 passed; frozen with no change to
the base layers, pins, outline or the supply layers; equiv, rtl, bench, gatesim, mutants 26 of 30 and 18 of 20,
DRC, LVS, power and IR; the change's own fault caught) and wrote its record; the project's checks on the change
passed (run 112). Against release 1.3.1 it reads setup +184.3 ps at SS (+186.8), hold +18.1 ps at FF (+17.3),
97.669 mW (97.671) and 1.29% of IR drop (1.29%), the worst new path +392.4 ps of setup and +34.8 ps of hold
([runs/36_revision01.rst](runs/36_revision01.rst), the integration notes' section Revision 0x01). The worst setup
paths at SS are the `rec_ready` inputs (+184.3 ps, set by their 620 ps budget) and the walker's 13-carry ripple
(+186.8 ps); the worst hold at FF is `cmd_flags_q[1]` to `irq_enable_q[1]` (+18.1 ps), set by clock skew. `make
build` in the same checkout still builds release 1.3 (its `rtl/`, `tb/`, `design.json` and layout), and `make
change` builds the revision from it, so a chip that holds release 1.3's base layers takes release 1.4 in metal.

Release 1.3.1 is commit 42f5a2a, the released block for a chip that takes revision 0x00; the commits after it up
to f4996e1 change only the README, the records and an ECO
setting whose default rebuilds the same routed DEF (run 106). It keeps
release 1.3's layout byte for byte and takes the parasitics of its reports and hand-off views from OpenROAD's
extraction of the routed DEF, which is the one that sign-off makes: the layout tool's own extraction of the same
DEF read 5.3% more capacitance and 1.2% less resistance, so release 1.3's timing models and port reports were a
few picoseconds off sign-off (run 103, [runs/34_extraction.rst](runs/34_extraction.rst)). The port report now reads
the worst input hold at FF as +17.1 ps on `feed_a_tdata[125]`, where sign-off reads +17.3 ps, and every report
reads the extracted wires before the constraints, as sign-off does. The whole sign-off run 104, `make signoff
SIGNOFF_RELEASE=1` in a clean checkout of 42f5a2a with an empty build folder, gave SIGNOFF PASS with the release
bars (31 passed, 3 not applicable, rebuilt 7 of 7 with the new timing models, record 17 of 17, 3,475 s at -j 4) on
release 1.3's routed DEF byte for byte, and every project check then passed and every bad input failed as it
should (647 s), in 75 min in all ([runs/35_release_run104.rst](runs/35_release_run104.rst)); CI passed beside it
in 12 min 36 s (run 105). The sign-off figures are release 1.3's.

Release 1.3 is commit dd251d8. The whole sign-off run 101, `make signoff SIGNOFF_RELEASE=1` in a clean
checkout of that commit with an empty build folder, gave SIGNOFF PASS with the release bars (31 passed, 3 not
applicable, record 17 of 17, 3,986 s at -j 4), on the routed DEF of run 92 byte for byte (SHA-256 `301ff0f9...`),
and every project check then passed and every bad input failed as it should (932 s), in 88 min 47 s in all
([runs/33_release_run101.rst](runs/33_release_run101.rst)). Release 1.3 puts spare cells and a metal-programmable
revision into the base layers and adds the stage that uses them; the figures below come from the build of its
layout (run 92), from sign-off run 93 or from the record run 94 where no other run is named.

- 196 spare groups of 16 cells, 3,144 cells with the revision's high ties, stand in 18 columns 13.5 um apart over
  the standard-cell area and at the mouths of the SRAM pair channels, fixed and dont_touch from the floorplan to
  the routed layout; `make layout-spares` counts them at each of the nine stages. Every standard cell lies within
  15.9 um (x plus y) of a spare of each function. Sign-off's structure and equivalence checks take them as they
  are, with no entry in the sign-off file (run 65). The specification's section Spares and metal revision derives the
  mix, the count and the pattern, and why the spare registers are unclocked and out of the chains.
- `ID[7:0]` is the metal revision: eight tie cells in `ctrl_regs`, each on a net of its own with the opposite tie
  beside it, kept by synthesis and every repair. `ID` still reads 0x4D44_0100.
- `make layout-metal-eco` applies an ECO description (specification, section Metal-only ECO) to a release's
  routed database on spares alone, reroutes only the touched nets on M1 to M7, and writes the database, DEF and GDS
  as a flow variant. The revision 0x01 and a command-done interrupt bit passed frozen, equiv, routing, slack and
  electrical on the release layout (runs 96 to 99, [runs/31_metal_eco_trial.rst](runs/31_metal_eco_trial.rst)).
- Repair buffers that keep 175 ps over the setup aim after the clock tree are taken out and repaired again, and
  `make layout-repair-census` reads every repair cell by the limit that it holds
  ([runs/32_spares_and_repairs.rst](runs/32_spares_and_repairs.rst)). Keeping placement's own buffers out cut
  them to 7,051 but raised clock power to 10.88 mW, so the release keeps them (8,246).
- The ECO stage aims at 19 ps of hold, since sign-off read 13.8 ps on the feed inputs with an aim of 17 (run 90).
  Run 103 found why: the stage's repair rounds extract with the layout tool (above) and pick the port delays'
  reference registers with both corners loaded; its last session read no path under 19.8 ps, where sign-off reads
  17.3 ps.
- The abstract guards the tracks beside block metal inside a pin's cut, for the kit's parallel-run rule on M4 and
  M5; the trial top's DRC band had two M4.S.5 markers without it (run 88) and passes at both pin shifts with it.
- The sign-off command's time-outs are tripled (`patience = 3`): the timing audit of func at SS took 35 of its 60
  minutes in run 62 and ran out on a host 1.9 times slower. Run 101 gives each long check's time.

Release 1.2 is commit b1bbaba (run 62). `git checkout b1bbaba && make build` still builds it: run 67 did so in a
clean clone in 6 min 12 s and gave its routed DEF byte for byte (SHA-256 `7296c9c9...`). Release 1.1 is commit
023753e (run 40, rebuilt by run 53), and release 1.0 was commit eadd658 (run 23).

| figure | target of release 1.3 | release 1.2 (runs 60 to 62) | release 1.3 |
|---|---|---|---|
| spare cells and revision ties, lost or changed from insertion to the routed layout | none | no spares | 3,144 cells, none lost, moved or rewired over nine stages |
| cell area without spares | at most 16,300 um2 | 16,006.4 um2 | 16,039.4 um2 (spares 349.0 um2 more) |
| placed instances without taps, decap, fill and spares | at most 110,000 | 107,381 | 106,883 |
| hold buffers | at most 4,000 | 3,246 | 3,662 |
| power at the workload | at most 99.4 mW | 97.7 mW | 97.67 mW |
| clock power (sign-off power check) | at most 10.1 mW | 9.98 mW | 9.97 mW |
| setup at SS, functional | at least +125 ps | +147.5 ps | +186.8 ps |
| hold at SS, TT and FF, both modes | at least 15 ps on every path | +36.9, +25.5, +16.8 ps | +42.3, +27.0, +17.3 ps |
| hold of the ports at FF | at least 15 ps | +16.8 ps on the inputs, +44.6 ps on the outputs | +17.3 ps on the inputs (`feed_a_tdata[125]`), +49.2 ps on the outputs (`scan_out[2]`) |
| repair buffers (census) | at most 7,000, or the best figure with what keeps the rest | 9,351 | 8,246; 7,051 without placement's own buffers, at 10.88 mW of clock power |
| inverters on flop outputs | none | 3,867 | 4,100 |
| SLVT share | at most 25% | 5.4% | 5.0% |
| cost of the spares | about 1 to 3% of the cell area | | 349.0 um2 (2.2%); 0.28 uW of leakage; the same flow without them read 98.23 mW and +175.0 ps on run 68's flow (runs 82, 83), against 98.01 mW and +149.5 ps with them (runs 69, 80) |

## Targets and results

| target | required | result | from |
|---|---|---|---|
| core clock setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | slack >= 0 at 1.241 ns | +186.8 ps at SS (clk), met at TT and FF; +953.8 ps in shift mode | sign-off slack, run 94 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, 15 ps kept | +42.3 ps at SS, +27.0 ps at TT, +17.3 ps at FF, in both modes | sign-off slack, run 94 |
| fabric clock, 2.5 ns | slack >= 0 | met in every mode and corner | sign-off slack, run 94 |
| port budgets (feeds 500 ps, records 620 ps, capture 560 ps, AHB 1.25 ns) | met | met; worst port hold at FF +17.3 ps (`feed_a_tdata[125]`) | sign-off slack, run 94 |
| electrical (slew, capacitance, fanout, pulse width) | no violation | 13 of 13 items pass | sign-off electrical, run 94 |
| SRAM clock lead at FF | at least 40 ps | 43.0 ps smallest | `make layout-clock-arrival`, run 103 |
| SLVT share | <= 25% of instances | 5.0% (LVT 8.6%, RVT 86.5%), spares included | `make views` cell counts from the routed database, run 92 |
| cell list | 0 instances off the list | 0 in the synthesized netlist, every stage's netlist and the routed DEF | `make check-cells-all`, run 95 |
| static IR drop, 0.9 mW a SRAM | <= 3% per rail | 1.29% (9.1 mV on VSS) at 97.67 mW of the workload | sign-off power and ir, run 94 |
| outline | 1.4:1, 50% at the floorplan | core 242.784 x 173.34 um (1.40:1), 50.1% at the floorplan | floorplan report, run 31 |
| layers | signals M1 to M7, supply M8 and M9 | as required | sign-off routing, run 94 |
| scan | 16 chains within 10% | 16 chains of 1,431 to 1,443 flops, one lockup latch; the 392 spare registers on none | `make check-scan`, run 95 |
| throughput | 100 Gb/s on each feed | 103.14 Gb/s (`FIGURE feed_gbps`) | bench run `workload`, sign-off bench, run 101 |
| decode latency | <= 13 cycles | 11 cycles (`FIGURE latency_cycles`) | bench run `latency`, sign-off bench, run 101 |
| capture bus | exactly two cycles | two cycles in every state, resets included | sign-off bench, run 101 |
| coverage | 90% of lines and branches | 99.0% lines, 98.8% branches | sign-off coverage, run 101 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 in control (two others proved equivalent); run 62 gave 27 of 30 and 20 of 20, run 40 gave 26 of 30 and 19 of 20, whose survivors 3, 9, 26, 28 and 109 are proved equivalent, 26 with outputs compared where the design reads them | sign-off mutants, run 101; runs 24 to 24c, 35 and 39 |
| faults of this design | each caught | capture stage removed, walker stepping by the least length, off-list cell in the routed DEF: 3 of 3 caught | sign-off faults, run 101 |
| hand-off views | equal to a fresh build | LEF and six timing models in [views/](views/README.rst), 7 of 7 equal | sign-off rebuilt, run 104 |
| size | about 50,000 placed instances (the estimate made before the RTL); the specification now gives the measured size at two extractors a feed | 92,364 cells at synthesis, under the limit of 1.5 times 100,000; 106,883 placed instances without spares, taps, decap and fill, 3,662 of them hold buffers | `make layout-size`, run 92; `make extractor-trial`, runs 20 and 21 |
| routing | no violation | 0 router violations | sign-off routing, run 94 |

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
| spare cells and revision ties at each stage against the floorplan that placed them, and each function's farthest standard cell | `make layout-spares` | the routed DEF with one spare taken out and another moved |
| worst setup and hold slack of each port group, each mode and corner | `make layout-port-timing` | the functional constraints without their port delays |
| the final layout's parasitics, extracted from the routed DEF with a resistance on every signal cut layer | `make layout-extract` | layer settings without the cut layers' resistances |
| views' netlists without and with physical cells, and Vt counts from the routed database | `make views` | `mdd_physical.v` given as `mdd.v`; the counts checked against the DEF before the ECO |
| the models' eight counterexample scenarios, each counted in the design by bound probes | `make check-scenarios` | the test with nothing driven, where all eight probes fail |
| branches that no input reaches, as assertions in every bench run on RTL | `make check-branches` | each asserted signal forced into the state that it rules out; the flat-template drop and the successor loss switched off |
| the walker's `verified` invariant in `S_ENT`, and mutant 26 against the walker at its ports | `make prove-mutants` | the invariant asked of `S_GHDR`; mutant 29, which the bench kills; mutant 26 with the walkers' positions asked equal in `S_DROP` too |
| the abstract routed from a trial top level: every signal pin to a port, no router violation, no open net | `make trial-top` | the rewrite given another design's DEF; a cut net; a wire laid over another net's pin; the writer's own abstract (15 M5 spacing violations) |
| each timing model against the block's flat timing, per port group, mode and corner (10 ps) | `make views-compare` | the fast model read as the slow one |
| the resolved hand-off constraints against the project's (3.5 ps) | `make views-sdc-compare` | the shift constraints read as the functional ones |
| metal-only ECO: every line of the description read, old wiring of the nets routed again only on the ECO layers, one driver a net, no router violation, slack, slew and capacitance of the routed nets | `make layout-metal-eco` | a description with an unknown action; the revision change with the ECO layers cut to M1, V1 and M2 |
| a change's spares against the release's floorplan: each spare and group tie that it takes wired as its description asks and never moved, every other one as placed, used and left by function | `make change-spares` | the change's DEF with an untaken spare's input moved onto a signal net and a taken register moved |
| a change's new registers (`IRQ_ENABLE[2]`, `IRQ_STATUS[2]`) known after reset, RTL and netlist, beside the ports of `make check-xprop` | `make change-xprop` | the change's netlist with the status register fed from its own output |
| clock slew of each pin on the leaves that a change taps, beside every pin of the trees | `make change-clock-slew` | a net off the clock tree asked for |
| a change's testbench runs keep every run of the release, in order | `make change-design-bad` (in `make change-ci`) | a run list without the fabric reset run |
| the reach of each spare that a change takes to the pins it drives | `make change-reach` | a spare report naming an instance that the layout lacks |
| the worst setup and hold paths of a sign-off run, and those through given cells | `make worst-paths`, `make change-paths` | a setup report cut inside a path; one with a line of a path missing |

`make extractor-trial` synthesizes the RTL at one and three extractors a feed and runs the header-dense and
workload runs at each count; it fails where synthesis, a count or a verdict is missing.

A change kept in `eco/` (revision 0x01, `CHANGE=rev01`) has its own views and checks, which read the change's
layout in `build/pnr/results/asap7/mdd/rev01` and the release's floorplan DEF and chain report, and
never make a release stage again. `make change-views` writes the hand-off views with the recipe of `make views`
into `build/views-rev01` and fails when the committed copies in [views/rev01/](views/rev01/README.rst) differ from
them (`make change-views-copy` copies them). `make change-views-checks` runs `views-compare`, `views-sdc-compare`,
`trial-top` and `trial-top-drc` on those views. `make change-checks` runs the scan shift through the release's 16
chains of the change's netlist (the taken registers must be on none), the reset check on the change's RTL and
netlist, the cell list on its netlist and DEF, the spare census, the clock slew, the port timing and the clock
arrival on its layout and SPEF, and fails if any fails. `make change-checks-bad` repeats the bad inputs of the
change's own checks.

`make metal-eco-trial ECO_CHANGE=revision` (or `irq_done`) applies a change's RTL patch from `tests/eco/` to a copy
of the RTL, synthesizes it into `build/eco/`, and applies the change's description to the routed release with `make
layout-metal-eco`; `make signoff-metal-eco` signs the result off against the release. Both changes, the revision
0x01 and a command-done interrupt bit, passed frozen, equiv, routing, slack and electrical on release 1.3's layout
(runs 96 to 99) and on earlier layouts with spares (runs 74 to 77 and 84 to 87,
[runs/31_metal_eco_trial.rst](runs/31_metal_eco_trial.rst)). Neither is part of a release.

`make trial-top-drc` streams the routed trial top with the block's GDS in place of its abstract and runs the
kit's DRC deck on the band where top metal meets block metal; it fails on a marker that neither the block alone
nor the top's routes alone has, and `make trial-top-drc-bad` shows it failing on a top wire 12 nm from its pin, a
stream that loses its vias and a report cut off halfway (run 41, [runs/18_trial_top.rst](runs/18_trial_top.rst)).
It is not part of `make checks` or of the release run. On release 1.3's layout it passes at both pin shifts
(run 100); on run 68's layout, before the abstract guarded the tracks beside block metal, it failed on two M4.S.5
markers (run 88, [runs/32_spares_and_repairs.rst](runs/32_spares_and_repairs.rst)).

Port-register skew and the port budgets are judged by the sign-off command's clocks and sdc checks, so the
project has no check of its own for them. The insertion delay is reported, with no limit: in run 103 the clk
registers are clocked 348 to 394 ps after the port at SS (late) and 161 to 191 ps at FF (early); the integration
notes give every corner and the hclk registers.

## Hand-off

A chip team takes the LEF abstract `views/mdd.lef` and the timing models `views/mdd_func_slow.lib`,
`views/mdd_func_typical.lib`, `views/mdd_func_fast.lib` and their `mdd_shift_*` twins from the checkout; every
sign-off run checks that they equal a fresh build. `make views` writes the rest into `build/views`: the GDS
`mdd.gds`, the netlists `mdd.v` (without taps, decap and fill), `mdd_physical.v` (with them) and `mdd_lvs.v`
(with supply pins), the SPEF for each corner (sign-off's extraction, the same for every corner since the kit has one
set of rules), the resolved constraints `mdd_func.sdc` and `mdd_shift.sdc`, which
source no file, the cell list `dont_use.txt`, and its per-Vt and per-cell counts `vt_counts.tsv` and `cells.tsv`
from the routed database. The integration notes in [doc/integration.rst](doc/integration.rst) give the insertion
delays, the clock window for the chip's tree, port timing, resets, scan, supply and the pin map
([doc/pinmap.csv](doc/pinmap.csv)).

The abstract obstructs M1 to M7 over the block less a cut around each signal pin, so that a chip router can
reach every pin; a trial top level routed all 1,911 signal pins to ports with no router violation and no open net,
where the abstract writer's own LEF gave 15 M5 spacing violations (runs 28 and 32,
[runs/18_trial_top.rst](runs/18_trial_top.rst)); run 95 repeated it on the release 1.3 abstract. The abstract also
obstructs the first and last 44 nm of the tracks beside block metal that lies inside a pin's cut, on M4 and M5,
where the kit's deck asks adjacent wires to run side by side for 44 nm or not at all. Each timing model is written
in a session with its corner alone and without a driving cell, and agrees with the block's flat timing within
3.5 ps for every port group once the top applies the block's derates, which the models' clock-to-output arcs
do not carry (run 103; 2.5 ps on release 1.3's models from the layout tool's extraction, 0.7 ps on release 1.2,
8.6 ps on release 1.1). The resets carry no arc. A metal-only change
of the block keeps its outline, pins and supply layers; its GDS, DEF, netlists and timing models are written anew.
Revision 0x01's LEF and six timing models are in [views/rev01/](views/rev01/README.rst), written by `make
change-views` into `build/views-rev01` with the same recipe; its LEF has release 1.3.1's lines with the supply pins
written first, and its resolved constraints differ from release 1.3.1's in their header line only (run 112).

Release 1.3.1's views are those in `views/` at 42f5a2a, release 1.3's those at dd251d8, and release 1.2's those at b1bbaba. Release 1.1 is commit 023753e, judged by run 40, and its
views are those in `views/` at that commit. Release 1.0
was commit eadd658, judged by run 23. Its views were the LEF whose obstructions cover the pins and three
functional models in which the resets still carry setup and hold arcs, on the layout with +3.0 ps of hold at FF.

## Open items

`signoff/pending` is empty: no item of the sign-off command is open, and no row stands for a fault of the command
itself. The items below are the project's own.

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
  cell rows, and no antenna or LVS check ran on the merged layout (run 100 on release 1.3's GDS; run 41 on release
  1.1's; release 1.2's was not tried). The top's own routes break the deck's
  M4.S.5, M5.S.5 and V5.M6.AUX.2 rules, as the block's routes do, so markers of the routes alone are counted and
  not failed; the target fails only on a marker that neither the block alone nor the routes alone has. A top that reads the
  models gets no clock reconvergence credit from the reference registers, so the layout tool reads up to 19.4 ps
  more setup on the outputs than a top does (the AHB outputs at SS, run 103). The bridge's crossing exceptions end inside
  the block and are left out of the models. The three SPEF files are equal because the kit has one set of
  extraction rules.
- No endpoint class has a hold margin of its own. The ECO stage aims at 19 ps because sign-off read 13.8 ps on the
  feed inputs where it aimed at 17 (run 90), and 1 ps less than the layout tool on one register path in release
  1.2 (run 59). Run 103 found the cause on the feed inputs: the ECO stage's repair rounds still extract with the
  layout tool, which reads 5.3% more capacitance than sign-off's extraction, and read the constraints with both
  corners loaded and before the extracted wires, so the port delays count from other reference registers than
  sign-off's. Only the final extraction was moved to sign-off's in the release; the rounds were not, since that
  changes the layout, so the aim stays at 19 ps. With `ECO_EXTRACTOR = signoff` and an aim of 17 ps, a scratch
  build gave sign-off hold +17.9 ps at FF, 3,410 hold cells and setup +172.7 ps, with slack and electrical passing
  (run 107); it is not released, and power and the rest of sign-off did not run on it. It moves and adds base-layer
  cells, so it cannot enter a metal-only revision; it is the candidate for the next release with new base layers.
  The difference was not measured class by class.
- The layout tool reads the hold of the outputs far lower than sign-off: +24.9 ps on `scan_out[2]` at FF against
  sign-off's +49.2 ps, on the same parasitics (run 103). For an output's hold it takes the reference register's late
  clock arrival, where sign-off's timer takes one arrival for both checks, and the sign-off command's SDC
  procedure `at_mean_arrival` picks another register in each tool. The ECO stage therefore repairs output hold against a
  pessimistic figure, and the integration notes' output figures are pessimistic; only `scan_out[2]` was compared.
- The repairs before routing still pad a little: 17 of the 1,707 hold cells inserted after the clock tree on the
  layout of run 92 would not be needed on its routed wires, as sign-off extracts them, to keep 19 ps (81 on the
  layout tool's extraction), and 650 runs of two hold cells in series remain after the merge (`make layout-census`,
  run 103); why each stays was not read.
- The 4,100 inverters on flop outputs stay: at the kept register polarity synthesis could fold 14 of them, and no
  synthesis setting did better than the spread of its draws (run 44,
  [runs/25_flop_inverters.rst](runs/25_flop_inverters.rst)).
- The repair buffers stay at 8,246, over the aim of 7,000. By the census on the routed layout (estimated wires),
  3,442 of them hold a slew or capacitance limit and 1,571 the setup aim, and 3,223 are needed for neither. Most of
  the difference from the 7,051 of run 68 is placement's own buffers, whose trees took in inverters of the netlist
  so that no later repair can take them out; keeping them out of placement (`GPL_KEEP_OVERFLOW = 0`) moved the
  placement, the clock tree grew from 1,771 to 1,955 cells and clock power rose to 10.88 mW (run 80), over the
  10.1 mW allowed. A second clean-out after global routing was not tried.
- The flow repairs hold at the slow and the fast corner only; the typical corner is read by sign-off.
- Without the clock reconvergence credit, as a top that reads the timing models sees it, the layout tool reads the
  outputs' hold at FF down to +16.9 ps (`scan_out[2]`, run 103, the integration notes; +19.7 ps on release 1.3's
  extraction), where release 1.2's `scan_out` kept +14.7 ps; the item above makes this figure pessimistic.
- The ECO stage repairs what its own routes left under the margin for up to three rounds and then stops; a layout
  that still missed after three would show it only in the stage's report and at sign-off.
- The metal-only ECO stage makes no timing repair of its own, with wires or otherwise; it reports and fails on a
  miss, and none was needed in the trial. A description names the nets of one release's routed database, so it must
  be read again against each rebuilt release: the interrupt's had two nets renamed on run 68's layout, whose first
  try failed the stage's slew check, and the final layout has run 64's names again. Revision 0x01 is the first
  change that every check of the sign-off command ran on (run 113). A spare register that a change takes is not
  scanned, and a tapped clock leaf net is routed again whole.
- Revision 0x01: the spares sit where the description's centroid rule put them, and the farthest pin that one drives
  lies 31.4 um from it, beyond the 18 um that the specification plans for a spare; the path keeps 392 ps of setup,
  so no other placement was tried. What the two unscanned registers cost the scan test is counted (the 120
  stuck-at faults of the 17 cells, and the OR terms that they block), not measured, since no fault simulation was
  run on either revision. The spare census of a change takes the list of taken spares from the stage's own report
  and checks it against the description, rather than deriving it again. The port delays' reference register moves
  with the two new registers in the layout tool's one-corner sessions, which moves `scan_out[2]`'s hold by
  +13.2 ps at FF and -12.8 ps at SS and every other port group by 0.7 ps at most.
- The change's testbench: the same-cycle test of a clear and a drop finds the timing with `RQ_POP` writes and
  assumes that an `RQ_POP` write and an `IRQ_STATUS` write presented alike act in the same cycle, which the RTL
  does and the interface specification does not state. Where pops run during traffic (`workload`, `fabric_reset`)
  the reference model checks `RQ_DROPPED` only within a range and does not check bit 2. That two drops in one cycle
  count twice and set the bit once is shown only through a total of four. The interface specification gives no
  number for the "few cycles" of `ahb_irq`, so the bench's limits (8 `hclk` cycles; 4 `clk` and 4 `hclk` cycles
  after a drop) are its own. The model cases hold the ID of revision 0x00, and the bench takes `ID[7:0]` from its
  own revision there. `IRQ_STATUS[1]` is set in no run of either revision. With revision 0x00's RTL, the new tests
  and 11 of the 12 runs fail; `latency` and `workload` read no ID and pass.
- `make worst-paths` reads the paths that sign-off reports, which list output pins only, so a wire's delay counts in
  the cell that it drives; a report with whole paths removed still parses. Its session for the paths through given
  cells reads the netlist, constraints and one SPEF of the run and finds 3,123 drivers without parasitics that
  sign-off's own session annotates; it fails if one of them is on a path that it reports, and none was (run 109).
- The spares' cost in setup and power was measured once, on run 68's flow, by a build without them (runs 82 and
  83): +175.0 ps and 98.23 mW without, +149.5 ps and 98.01 mW with, one build each, so the difference also holds
  the placement's own variation, which was not measured.
- The metal-only ECO stage judges a change on OpenROAD's extraction of its DEF, as sign-off extracts it, from run 108
  on; the layout tool's own figures are printed beside and judge nothing.
- `make layout-port-timing` now reads the extracted wires before the constraints, as sign-off does, and picks the
  port delays' reference registers on the one corner that it times; the model comparison picks them on all three
  at once, and reads the clk inputs' hold at FF up to 0.5 ps above it (run 103; 1.2 ps on run 92 in the old
  order).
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
| `make signoff` | `make` (the release, then revision 0x01 and its views), then the whole sign-off run and the project's own checks and bad inputs on the release, then the same on the change (`make signoff-change`, `make change-all-checks`); `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`, `SIGNOFF_RELEASE=1` adds the release bars, each in a run of its own | about 3 hours |
| `make signoff-change` | the whole sign-off run on revision 0x01 alone (`signoff/mdd_rev01.toml`), with `SIGNOFF_RECORD=1` or `SIGNOFF_RELEASE=1` as above | about 72 minutes (run 113) |
| `make change` | the change's patched copies, design description and synthesis, and its layout from the release's routed database | about 4 minutes |
| `make views` | GDS, LEF, a timing model per mode and corner, SPEF, netlists, the resolved SDC of each mode, the cell list and its per-Vt counts; the LEF and the timing models are committed in `views/` | about two minutes |
| `make integration-figures` | every figure of the integration notes but power and IR drop: views, clock arrival, port timing, scan shift of `mdd.v`, pin map | about five minutes |
| `make views-compare`, `make views-sdc-compare` | the timing models against the block flat per port group, and the resolved constraints against the project's, at every corner | about one minute each |
| `make trial-top` | the abstract placed in a trial top level and routed to ports, with its check | under two minutes |
| `make trial-top-drc` | the routed trial top streamed with the block's GDS, and the kit's DRC deck on the band where the two meet | under two minutes |
| `make extractor-trial` | synthesis and the header-dense and workload runs at one and three extractors a feed | about 5 minutes |
| `make layout-extract` | the final layout's parasitics from its DEF, as sign-off extracts them (part of `make`) | about a minute |
| `make layout-size` | placed instances of the routed DEF by class | under a minute |
| `make change-views`, `make change-views-checks`, `make change-checks` | revision 0x01's hand-off views, the views' checks on them, and the project's checks on its layout and netlists | under two, about four and under two minutes |
| `make layout-census` | hold cells of the final layout by the stage that inserted them and by endpoint class, with what leaves each class short, repair buffers by the repair that made them, and scan neighbours by clock net | about a minute |
| `make model` | the Murphi models of the feed protocol and the sequencer pipeline | about 22 minutes |
| `make model-long` | the pipeline progress run at the output queue of eight without the index swap | about 10 minutes |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the
specification, the interface, the integration notes and the design review. Runs that decided something are
recorded in [runs/](runs/).
