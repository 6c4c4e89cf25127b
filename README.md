# mdd: futures market-data decoder and instrument sequencer

`mdd` takes the A and B copies of one exchange channel group's SBE market-data feed on two 128-bit
AXI4-Stream ports, walks the message and group headers with a schema memory per feed, lifts group entries
into 192-bit normalized records, and keeps the sequence state of 2048 instruments in eight SRAM banks. It
drops the duplicates that the second copy brings, flags gaps with a recovery request, and hands up to two
records a cycle to the book builder. A host programs it over AHB-Lite on a 400 MHz fabric clock, and the
chip's 552-bit raw-capture bus passes through in exactly two cycles. The block is implemented flat on ASAP7
with the yield-approved cell list, at 805.664 MHz (1.241 ns), with 18 SRAM macros.

![layout](runs/mdd_layout.png)

**Status.** Not signed off: the decode latency goal is open. The layout is release 1.5's, commit ece2ade, on new
base layers with revision 0x02 (`ID` 0x4D44_0102), run 117's routed DEF (SHA-256 `230dbb3c...`). The sign-off bench
judges the latency goal on every record of the `latency` run, which reads 15 cycles against at most 13 at messages
that change to a template of two or three groups, and the goal stands in `signoff/pending`. The whole sign-off run
162 (`make signoff-full SIGNOFF_RECORD=1` at commit 4726f1d, 4,184 s at -j 4) ends in SIGNOFF OPEN, with every other
check passing (29 passed; frozen, antenna, levels and record not applicable), and wrote the figures of
`runs/signoff.csv`, each the same as runs 136's, 145's and 153's. The release bars allow nothing open, so they are not met.
Release 1.5's run 128 gave SIGNOFF PASS with them because its latency figure left out those records
([runs/39_release15.rst](runs/39_release15.rst)). `make checks` passed on commit 4726f1d (run 163), the mutant
proofs of `make prove-mutants` with mutant 110 added passed (run 137), and CI passed on 4726f1d (run 161, 13 min 47
s) and on cf92a27 (run 164, 13 min 52 s). The `backpressure` run holds a test of the walker's count for a packet that is whole as the walker takes it
up, which the sign-off faults check plants a fault against (runs 157 to 163,
[runs/43_whole_packet_overflow.rst](runs/43_whole_packet_overflow.rst)).

Release 1.5 keeps room for `4 * EXTRACTORS` entries in each feed's entry queue, which overflowed under output
back-pressure or a busy bank and reordered, repeated and lost records (specification, section Units and pipeline;
the `queue_fill` test at the end of the `backpressure` run). It carries revision 0x01's `IRQ_STATUS[2]` and
`IRQ_ENABLE[2]` in the RTL and base layers, with the revision ties read through a mask (interface specification,
sections Registers and Revisions). The floorplan, outline, pins, constraints and flow are release 1.3's. Sign-off
reads setup +169.5 ps at SS, hold +40.1, +27.9 and +17.7 ps at SS, TT and FF, 97.04 mW at the workload and 1.19% of
IR drop (run 153).

Line rate holds for the layouts that the interface specification lists as delivered in full, and not for the
others. The 13-cycle latency holds for them in packets in which no message changes to a template of two or more
groups, and can be missed in the others (15 cycles in the `latency` run). `FIGURE feed_gbps` counts only the
packets that the design decoded whole, and the `latency` run holds packets of three to five messages with template
changes. `make bench-rates` measures every
layout class at twelve offered rates and sixteen seeds, with the A and B copies on both feeds and each class in the
slowest shape of its layout (run 151, [runs/42_rates_shapes.rst](runs/42_rates_shapes.rst)); the second table under
Targets and results gives the highest rate without a drop for each layout that falls behind, and the run fails
where a class holds another rate than the one given. In the packets that miss the latency the schema port
reads in every cycle, so a walker on that port cannot meet 13 cycles for them (the two traced packets need at least
14 and 15); one that was tried gives 15 cycles too (run 134). A walker that holds every template in flops gives 11
cycles, and each layout that changes template at the rate of its one-template form (line rate, or 91.7 Gb/s for
single-entry messages), in simulation (runs 139 and 152, [runs/41_template_copy.rst](runs/41_template_copy.rst)
and [runs/42_rates_shapes.rst](runs/42_rates_shapes.rst)), but it takes 11,016 flops more and would fill the frozen
core to about 61.6% at the floorplan against the outline's 50%, so it was not taken and not laid out. The
interface specification gives up to eleven wait states for a write to `CMD` while records keep its state bank
busy (run 131 and the specification's section Control and crossings).

Release 1.4 is commit ceb13d6: revision 0x01, a metal-only change on release 1.3's base layers (runs 108 to 116,
[runs/36_revision01.rst](runs/36_revision01.rst), [runs/37_release_run115.rst](runs/37_release_run115.rst)). Its
RTL and testbench patches, description, run list, sign-off file `signoff/mdd_rev01.toml`, views `views/rev01/`
and make targets (`eco/eco.mk`: `make change`, `make signoff-change`, `make change-all-checks`, `make
change-picture`) stay in the tree for that layout and run at ceb13d6; nothing of the build or CI runs them now.
The metal-only trials in `tests/eco/` ran on release 1.3's layout (runs 96 to 99); `revision.eco` now names release
1.5's net of `ID[0]` and passed there (run 126), and `irq_done.eco` still names release 1.3's nets and runs at
dd251d8. Release 1.3.1 is commit 42f5a2a (run 104), release 1.3 dd251d8 (run 101), release 1.2 b1bbaba (run 62),
release 1.1 023753e (run 40) and release 1.0 eadd658 (run 23); `git checkout COMMIT && make build` rebuilds each.

The base layers carry the spares and the metal revision that release 1.3 brought:

- 196 spare groups of 16 cells, 3,144 cells with the revision's high ties, stand in 18 columns 13.5 um apart over
  the standard-cell area and at the mouths of the SRAM pair channels, fixed and dont_touch from the floorplan to
  the routed layout; `make layout-spares` counts them at each of the nine stages. Every standard cell lies within
  16.2 um (x plus y) of a spare of each function (run 123). Sign-off's structure and equivalence checks take them
  as they are, with no entry in the sign-off file. The specification's section Spares and metal revision derives
  the mix, the count and the pattern, and why the spare registers are unclocked and out of the chains.
- `ID[7:0]` is the metal revision: eight low ties in `ctrl_regs`, each on a net of its own with a high tie beside
  it, kept by synthesis and every repair, and read through the base revision's mask.
- `make layout-metal-eco` applies an ECO description (specification, section Metal-only ECO) to a release's
  routed database on spares alone, reroutes only the touched nets on M1 to M7, and writes the database, DEF and GDS
  as a flow variant. On release 1.5's layout, the trial revision (`ID[0]` to its high tie) passed frozen, equiv,
  routing, slack and electrical once the stage routed again the five held nets over the tie's pin (run 126); on
  release 1.3's layout revision 0x01 and a command-done interrupt bit passed (runs 96 to 99,
  [runs/31_metal_eco_trial.rst](runs/31_metal_eco_trial.rst)).
- Repair buffers that keep 175 ps over the setup aim after the clock tree are taken out and repaired again, and
  `make layout-repair-census` reads every repair cell by the limit that it holds
  ([runs/32_spares_and_repairs.rst](runs/32_spares_and_repairs.rst)).
- The ECO stage aims at 19 ps of hold, since sign-off read 13.8 ps on the feed inputs with an aim of 17 (run 90);
  its repair rounds extract with the layout tool and pick the port delays' reference registers with both corners
  loaded (run 103).
- The abstract guards the tracks beside block metal inside a pin's cut, for the kit's parallel-run rule on M4 and
  M5; the trial top's DRC band had two M4.S.5 markers without it (run 88).
- The sign-off command's time-outs are tripled (`patience = 3`): the timing audit of func at SS took 35 of its 60
  minutes in run 62 and ran out on a host 1.9 times slower.

| figure | target | release 1.3 (runs 92 to 94) | release 1.5 (runs 117, 118, 123, 124) |
|---|---|---|---|
| spare cells and revision ties, lost or changed from insertion to the routed layout | none | 3,144 cells, none lost, moved or rewired over nine stages | the same |
| cell area without spares | at most 16,300 um2 | 16,039.4 um2 | 15,945.7 um2 (spares 349.0 um2 more) |
| placed instances without taps, decap, fill and spares | at most 110,000 | 106,883 | 106,654 |
| hold buffers | at most 4,000 | 3,662 | 3,878 |
| power at the workload | at most 99.4 mW | 97.67 mW | 97.04 mW |
| clock power (sign-off power check) | at most 10.1 mW | 9.97 mW | 9.93 mW |
| setup at SS, functional | at least +125 ps | +186.8 ps | +169.5 ps |
| hold at SS, TT and FF, both modes | at least 15 ps on every path | +42.3, +27.0, +17.3 ps | +40.1, +27.9, +17.7 ps |
| hold of the ports at FF | at least 15 ps | +17.3 ps on the inputs (`feed_a_tdata[125]`), +49.2 ps on the outputs (`scan_out[2]`) | +19.7 ps on the inputs (`cap_in[273]`), +55.1 ps on the outputs (`rec_data[376]`) |
| repair buffers | at most 7,000, or the best figure with what keeps the rest | 8,246 | 8,059 (`make layout-size`), not met; see Open items |
| inverters on flop outputs | none | 4,100 | 4,039 |
| SLVT share | at most 25% | 5.0% | 5.3% |
| cost of the spares | about 1 to 3% of the cell area | 349.0 um2 (2.2%) | 349.0 um2 (2.2%) |

## Targets and results

The figures are those of release 1.5's layout (run 117): the sign-off record run 153 (every check), whose every
figure run 162 gave again at commit 4726f1d, sign-off run 118 (timing, layout and logic checks), `make checks` (runs 123 and 155) and `make bench-rates` (run 151).

| target | required | result | from |
|---|---|---|---|
| core clock setup, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | slack >= 0 at 1.241 ns | +169.5 ps at SS (clk, the `rec_ready` inputs into the output queue), met at TT and FF; +929.9 ps in shift mode | sign-off slack, runs 118 and 153 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, 15 ps kept | +40.1 ps at SS, +27.9 ps at TT, +17.7 ps at FF, in both modes | sign-off slack, runs 118 and 153 |
| fabric clock, 2.5 ns | slack >= 0 | met in every mode and corner | sign-off slack, run 153 |
| port budgets (feeds 500 ps, records 620 ps, capture 560 ps, AHB 1.25 ns) | met | met; worst port hold at FF +19.7 ps on the inputs (`cap_in[273]`, run 118) and +55.1 ps on the outputs (`rec_data[376]`); port register skew within 22.1 ps of the mean at SS, against 62 ps allowed | sign-off slack and sdc, run 153 |
| electrical (slew, capacitance, fanout, pulse width) | no violation | 13 of 13 items pass | sign-off electrical, run 153 |
| SRAM clock lead at FF | at least 40 ps | 48.7 ps smallest | `make layout-clock-arrival`, run 123 |
| SLVT share | <= 25% of instances | 5.3% (5,828 of 109,798 logic cells), spares included | `make views` cell counts from the routed database, run 117 |
| cell list | 0 instances off the list | 0 in the synthesized netlist, every stage's netlist and the routed DEF | `make check-cells-all`, run 123 |
| static IR drop, 0.9 mW a SRAM | <= 3% per rail | 1.19% (8.3 mV on VSS), 1.11% on VDD, at 97.04 mW of the workload | sign-off power and ir, run 153 |
| outline | 1.4:1, 50% at the floorplan | core 242.784 x 173.34 um (1.40:1), 50.1% at the floorplan | floorplan report, run 31 |
| layers | signals M1 to M7, supply M8 and M9 | as required | sign-off routing, run 153 |
| scan | 16 chains within 10% | 16 chains of 1,430 to 1,449 flops, one lockup latch; the 392 spare registers on none | `make check-scan`, run 123 |
| throughput | 100 Gb/s on each feed for entries of 16 bytes and up | met for the layouts that the interface specification lists as delivered in full: 103.12 Gb/s of packets decoded whole in the workload (`FIGURE feed_gbps`), none dropped at line rate in the rates runs. Not met for the layouts below | bench run `workload`, sign-off bench, run 153; `make bench-rates`, run 151 |
| decode latency | <= 13 cycles without a bank conflict | not met: 15 cycles in the `latency` run, at a message that changes to a two- or three-group template and at the later messages of its packet (`FIGURE latency_cycles`, judged on every record that the run measures); 10 and 12 cycles at most for messages that keep their template or change to a one-group template; 15 and 17 cycles at the third of three messages of one entry a group changing to two- and three-group templates after an idle feed, and the layouts below. Open in `signoff/pending` | bench run `latency`, sign-off bench, run 130; `make bench-rates`, run 151 |
| capture bus | exactly two cycles | two cycles in every state, resets included | sign-off bench, run 153 |
| coverage | 90% of lines and branches | 99.0% lines, 98.8% branches | sign-off coverage, run 153 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 in control (102 and 110 proved equivalent by the check); the survivors 3, 9, 26, 28 and 101, and 110, which runs 136 and 145 left, are proved equivalent (runs 125 and 137), 26 and 110 with outputs compared where the design reads them | sign-off mutants, runs 153 and 162 |
| faults of this design | each caught | capture stage removed, walker stepping by the least length, walker's count of a whole packet's last beat lost, off-list cell in the routed DEF: 4 of 4 caught | sign-off faults, run 162 |
| hand-off views | equal to a fresh build | LEF and six timing models in [views/](views/README.rst), 7 of 7 equal | sign-off rebuilt, run 153 |
| size | about 50,000 placed instances (the estimate made before the RTL); the specification now gives the measured size at two extractors a feed | 92,661 cells at synthesis, under the limit of 1.5 times 100,000; 106,654 placed instances without spares, taps, decap and fill, 3,878 of them hold buffers | `make layout-size`, run 123; `make extractor-trial`, runs 20 and 21 |
| routing | no violation | 0 router violations | sign-off routing, run 153 |

Layouts that fall behind at line rate (`make bench-rates`, run 151). Each run sends the A and B copies of 40
packets of about 1,400 bytes on both feeds, with `rec_ready` high and the records spread at random over 64
instruments in the eight banks, and each rate runs at seeds 1 to 16. Each layout is sent in its slowest shape: no
root block, group headers of format 0 (three bytes), and the fewest entries and nested entries that its row allows.
The rate is the highest offered with an idle cycle after every n-th beat at which no seed dropped a packet or lost
an entry on either feed, and every lower rate run holds too. The latency is the largest in the runs without a drop,
and it includes the waits of the two copies' records for their common bank.

| layout | highest rate without a drop | seeds dropping at the next rate, most packets dropped on A and B of 40 | largest latency without a drop |
|---|---|---|---|
| single-entry messages of one 16-byte entry, one template | 91.7 Gb/s (n = 8) | 16 of 16 at 93.8 Gb/s, 2 and 2 | 12 cycles |
| single-entry messages, changing template every message | 51.6 Gb/s (n = 1) | 16 of 16 at 68.8 Gb/s, 5 and 5 | 11 cycles |
| messages of one entry a group, changing to two-group templates | 51.6 Gb/s (n = 1) | 16 of 16 at 68.8 Gb/s, 20 and 20 | 10 cycles; 15 at the third message after an idle feed |
| messages of one entry a group, changing to three-group templates | 51.6 Gb/s (n = 1) | 16 of 16 at 68.8 Gb/s, 40 and 40 | 11 cycles; 17 at the third message after an idle feed |
| messages of three groups, two with no entries and one with two | 51.6 Gb/s (n = 1) | 16 of 16 at 68.8 Gb/s, 40 and 40 | 14 cycles |
| messages of three groups with no entries | dropped at 51.6 Gb/s, the lowest rate run | 16 of 16, 40 and 40 | none delivered |
| messages of three groups with one entry in one of them | dropped at 51.6 Gb/s | 16 of 16, 40 and 40 | none delivered in full |
| parents of three entries, each with one empty nested group | 88.4 Gb/s (n = 6); 95.2 Gb/s (n = 12) with a 4-byte root block | 16 of 16 at 91.7 Gb/s, 6 and 6; 16 of 16 at 97.1 Gb/s, 9 and 9 | 12 cycles; 13 with the root block |
| parents of three entries, each with two empty nested groups | dropped at 51.6 Gb/s | 16 of 16, 40 and 40 | none delivered in full |
| parents with one nested entry that is not extracted, changing template every message | 77.4 Gb/s (n = 3) | 16 of 16 at 82.5 Gb/s, 40 and 40 | 12 cycles |
| parents with two nested entries that are not extracted, changing template every message | 100.0 Gb/s (n = 32) | 16 of 16 at line rate, 8 and 8 | 13 cycles |
| parents with one nested entry that is extracted, changing template every message | 51.6 Gb/s (n = 1) | 16 of 16 at 68.8 Gb/s, 20 and 20 | 10 cycles |
| parents with two nested entries that are extracted, changing template every message | 85.9 Gb/s (n = 5) | 16 of 16 at 88.4 Gb/s, 10 and 10 | 14 cycles |

Rates below an idle cycle after every beat were not run, so where n = 1 holds the limit lies between 51.6 and
68.8 Gb/s, and the layouts dropped at n = 1 may hold at some lower rate. The idle-feed figures come from packets
of three messages on feed A alone, at eight seeds.

Figures that rest on the SRAM macros (their clock-to-output, setup and hold, and the power of 0.9 mW each) are
estimates, because the macros have typical timing views only; sign-off derates them by 10%.

## RTL freeze

The RTL was frozen at commit f184d01. Since then these changes have reached `rtl/`. The state bank's entry
assertion holds only from the end of the first reset, because it fired from a random start in simulation; it is
built only in simulation. For release 1.3, `ctrl_regs` takes `ID[7:0]`, the metal revision, from eight tie cells
that it instantiates, because synthesis folded the constant into the read logic, where no change to the metal
layers alone could reach it. For release 1.5, the entry queue keeps room for `4 * EXTRACTORS` entries, on the
failing `queue_fill` test; revision 0x01's `IRQ_STATUS[2]` and `IRQ_ENABLE[2]` come in from `eco/rev01`'s patch;
`ID[7:0]` reads the ties through the base revision's mask (0x02); and a comment of the walker gives the realign
buffer's eight beats. The netlist is proved equal to the RTL. The outline is a die of 247.104 x 177.66 um with a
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
| the walker's `verified` invariant in `S_ENT`, and mutants 26 and 101 against the walker at its ports | `make prove-mutants` | the invariant asked of `S_GHDR`; mutant 29, which the bench kills; mutant 26 with the walkers' positions asked equal in `S_DROP` too |
| the abstract routed from a trial top level: every signal pin to a port, no router violation, no open net | `make trial-top` | the rewrite given another design's DEF; a cut net; a wire laid over another net's pin; the writer's own abstract (20 M5 spacing violations in run 123) |
| each timing model against the block's flat timing, per port group, mode and corner (10 ps) | `make views-compare` | the fast model read as the slow one |
| the resolved hand-off constraints against the project's (3.5 ps) | `make views-sdc-compare` | the shift constraints read as the functional ones |
| metal-only ECO: every line of the description read, old wiring of the nets routed again only on the ECO layers, one driver a net, no router violation, slack, slew and capacitance of the routed nets | `make layout-metal-eco` | a description with an unknown action; the revision change with the ECO layers cut to M1, V1 and M2 |
| the worst setup and hold paths of a sign-off run, and those through given cells | `make worst-paths` | a setup report cut inside a path; one with a line of a path missing |
| the offered rate that each layout class sustains without a drop over sixteen seeds, and its latency, at twelve rates and after an idle feed; each class's rate against the one that the interface specification gives | `make bench-rates` | an unknown layout of each table; a result line cut short in each; a seed's log missing; one seed of two dropping; a seed that lost entries with `DROPPED` at 0; a class given line rate that drops at every rate |

`make extractor-trial` synthesizes the RTL at one and three extractors a feed and runs the header-dense and
workload runs at each count; it fails where synthesis, a count or a verdict is missing.

`make metal-eco-trial ECO_CHANGE=revision` applies a change's RTL patch from `tests/eco/` to a copy of the RTL,
synthesizes it into `build/eco/`, and applies the change's description to the routed release with `make
layout-metal-eco`; `make signoff-metal-eco` signs the result off against the release. The trial revision passed both on release 1.5's layout (run 126). The trial of a
command-done interrupt bit (`ECO_CHANGE=irq_done`) names nets of release 1.3's database and runs at dd251d8; with
the revision trial it passed frozen, equiv, routing, slack and electrical on release 1.3's layout (runs 96 to 99,
[runs/31_metal_eco_trial.rst](runs/31_metal_eco_trial.rst)). Neither is part of a release.

`make trial-top-drc` streams the routed trial top with the block's GDS in place of its abstract and runs the
kit's DRC deck on the band where top metal meets block metal; it fails on a marker that neither the block alone
nor the top's routes alone has, and `make trial-top-drc-bad` shows it failing on a top wire 12 nm from its pin, a
stream that loses its vias and a report cut off halfway (run 41, [runs/18_trial_top.rst](runs/18_trial_top.rst)).
It is not part of `make checks` or of the release run, and it was not run on release 1.5's layout. On release
1.3's layout it passed at both pin shifts (run 100); on run 68's layout, before the abstract guarded the tracks beside block metal, it failed on two M4.S.5
markers (run 88, [runs/32_spares_and_repairs.rst](runs/32_spares_and_repairs.rst)).

Port-register skew and the port budgets are judged by the sign-off command's clocks and sdc checks, so the
project has no check of its own for them. The insertion delay is reported, with no limit: in run 121 the clk
registers are clocked 348.5 to 413.4 ps after the port at SS (late) and 169.6 to 201.7 ps at FF (early); the
integration notes give every corner and the hclk registers.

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
reach every pin; a trial top level routed all 1,911 signal pins to ports with no router violation and no open net
at both pin shifts on release 1.5's abstract, where the abstract writer's own LEF gives 20 M5 spacing violations
(run 123, [runs/18_trial_top.rst](runs/18_trial_top.rst)). The abstract also obstructs the first and last 44 nm
of the tracks beside block metal that lies inside a pin's cut, on M4 and M5, where the kit's deck asks adjacent
wires to run side by side for 44 nm or not at all. Each timing model is written in a session with its corner alone
and without a driving cell, and agrees with the block's flat timing within 1.0 ps for every port group once the top
applies the block's derates, which the models' clock-to-output arcs do not carry; the resolved constraints agree
with the project's within 2.0 ps (run 123). The resets carry no arc. A metal-only change of the block keeps its
outline, pins and supply layers; its GDS, DEF, netlists and timing models are written anew.

The views in `views/` are release 1.5's. Revision 0x01's LEF and six timing models, on release 1.3's layout, are
in [views/rev01/](views/rev01/README.rst) for release 1.4. Release 1.3.1's views are those in `views/` at 42f5a2a,
release 1.3's those at dd251d8, release 1.2's those at b1bbaba and release 1.1's those at 023753e. Release 1.0 was
commit eadd658, judged by run 23; its views were the LEF whose obstructions cover the pins and three functional
models in which the resets still carry setup and hold arcs, on the layout with +3.0 ps of hold at FF.

## Open items

`signoff/pending` holds one row, the latency goal `bench_latency_cycles` (15 cycles against at most 13), so
sign-off ends in SIGNOFF OPEN and the block is not signed off on that goal. No row stands for a fault of the
command itself. The items below are the project's own.

- The sign-off draw leaves survivors 3, 9, 26, 28 and 101 on release 1.5's RTL (run 120), and runs 136 and 145 leave
  110 (control) besides, which the check's own proof of equivalence decided in runs 124, 132 and 153 and not in
  136 and 145; its
  proofs vary from run to run in the same way for 28 and 102. Mutant 110 drops the short-template test of `S_ENT`
  from the logic of `parent_left_count_n` alone, a register that is reloaded before it is read again. The
  equivalence checker leaves it undecided at the walker's ports (474 s), and the walker miter of `make
  prove-mutants` proves it by k-induction with the invariants that it asserts for 26 (run 137). Mutants 3 and 9 are
  proved equivalent to the RTL from reset for the whole design, and 28 and 101 at the walker's ports, which holds
  for the whole design because the walker is the only change (`make equiv-mutants`, `make equiv-mutants-walker`,
  run 125; runs 24 to 24c, [runs/12_mutant_proofs.rst](runs/12_mutant_proofs.rst)). Mutant 101 (control) inverts
  the unknown-template test of `S_ENT` for `verified_n` alone; the walker miter of `make prove-mutants` also proves
  it by k-induction, with `verified` equal in both walkers in every cycle, beside the invariant, proved from reset
  with every input free, that `verified` is 1 in `S_ENT`. Mutant 26 is proved at the walker's ports by k-induction,
  with relational invariants between the two walkers asserted and proved beside the outputs (`make
  prove-mutants`, runs 39 and 125). That miter compares the schema RAM's address only under its enable, the schema
  read data only in the cycle that answers the host, and the issue outputs only under their valid signals, and that
  qualification rests on a reading of the RTL around the walker, not on a proof. A miter one level up, at the feed
  front with the schema RAM's model and every output compared, passes its base case but has no answer in its
  induction step within 1,800 s, so `make prove-mutant-feed` fails and is a listed miss (run 42). `make
  prove-mutants` is part of `make checks`. `make equiv-mutants-walker` still fails on mutant 26, which the
  equivalence checker leaves undecided (762 s in run 125), and `make equiv-mutants` was not run on 26, 28 and 101;
  neither is part of `make checks`. The test of a group header read from a lost beat catches mutant 19 at every
  packet length, but relies on the walker taking one short message a cycle.
- The `whole_overflow` test at the end of the `backpressure` run expects a packet held at its first entry to be
  dropped exactly when its second beat and the eight beats after it are in. That the walker holds there rests on
  twenty records filling the output queue, the sequencer and the entry queue with the record port stalled, which
  the RTL's queue depths give and the interface specification does not; every trial's records and drops agree
  with it. Which of its runs of short messages ahead bring the walker to the packet in the cycle that its last
  beat arrives (44 of 176 trials, never for 3-beat packets) was seen only with a print in a copy of the walker
  (run 157); the ports do not show it.
- For packets that fall behind, the testbench checks the MESSAGES and UNKNOWN counters only within bounds. The
  interface specification states the rule (a message counts when its header was taken before the drop) and why
  the count is not determined at the ports: where the drop falls depends on the walker's pace, which it does not
  give cycle by cycle.
- Line rate and the 13-cycle latency are missed for the layouts of the second table under Targets and results.
  The walker sets both: a message takes at least two walker cycles, a group with no entries one, and a template
  change three to seven schema reads on the feed's one schema port, one a cycle, with only a packet's first
  template word read ahead. In the latency run's packets that reach 15 cycles the schema port reads in every cycle
  from the first template ID to the late entry, so no walker on that port can bring them under 14 or 15. A walker
  that keeps the template before in a second set of words and reads the next group's word a ahead of the group
  before's word b (run 134, [runs/40_walker_attempt.patch](runs/40_walker_attempt.patch)) brought changes to
  two-group templates to 13 or 14 cycles and cut the records over 13 cycles from 240 to 125 at seeds 1 to 4, but
  changes to three-group templates stayed at 15; it was not taken, since it misses the goal and its walker's
  slack estimate at synthesis fell from -281 to -335 ps before repair. Meeting the goal needs more schema
  bandwidth: a wider or second schema port, which the fixed set of 18 macros does not allow, or every template
  held in flops. A walker with such a copy (172 bits a slot, 5,504 flops a feed, written a cycle after each host
  schema write and refilled from the schema memory in 226 cycles after each core reset, inside the table sweep)
  gives 11 cycles in the `latency` run with no record over 13 at seeds 1 to 4, `feed_gbps` 103.12, all twelve
  bench runs passing, and in the rates runs each layout that changes template at the rate of its one-template
  form: line rate, and 91.7 Gb/s for single-entry messages, the slowest shapes of nested parents included (runs
  139 and 152, [runs/41_template_copy.patch](runs/41_template_copy.patch)). At synthesis it takes 111,190 cells, 34,010 flops
  and 1,900 clock gates against 92,679, 22,994 and 1,187, standard cells of 16,741 against 12,699 um2, which
  would fill the frozen core to about 61.6% at the floorplan, and an estimate met with 0 ps to spare. It breaks
  the walker proofs of `make prove-mutants`, `make equiv-mutants-walker` and `make check-branches`, whose miters
  and assertions name the loader that it removes. The testbench cannot see the refill, since the copy's flops keep
  their values through a core reset in simulation; a probe outside the repository checked it. It was not taken:
  it needs a layout run in the fixed outline, new proofs and a sign-off.
  The `latency` run's figure is the largest latency of every record that it measures, so sign-off fails the
  latency goal (15 cycles against 13) and the goal stands in `signoff/pending`. The workload holds only layouts
  that are delivered in full, so `feed_gbps` cannot see the others, which `make bench-rates` runs outside the
  sign-off bench. Rates below an idle cycle after every beat, `EXTRACTORS` of 1 and 3, output back-pressure and
  skews of the two copies above 63 cycles were not run there, and the 18 and 19 cycles of longer packets of such
  messages were seen only in a copy of the testbench with probes, outside the repository. In the rates runs the
  sixteen seeds change the instruments, the field values, each feed's idle phase and feed B's start, yet at every
  point either every seed dropped or none did. Each class's slowest shape is argued from the walker's
  cycles (the fewest entries and nested entries, no root block, the 3-byte group header, which packs more headers
  into a beat), not searched for. Runs 142, 149 and 150 (copies of the testbench outside the repository) support
  it in part: moving the full group of `empty_groups` or the one entry of `empty_one` to another group changed no
  rate; single-entry messages of one template held 95.2 Gb/s with 4-byte group headers against 91.7; and giving
  every template of the run 3-byte group headers, which run 143 had drawn at random, lowered parents with two
  nested entries that change template from line rate to 100.0 Gb/s (not extracted) and from 88.4 to 85.9 Gb/s
  (extracted). The rates classes send 4-byte group headers only in the parents of `nested` and of one template of
  `nested_change_idle`. A feed's loss is judged by its `ENTRIES` counter against the entries sent, since a packet's whole delivery cannot be told at the ports when the
  other copy fills in, and that judgement assumes that records leave in the order the design took them. The
  idle-feed classes send on feed A alone.
  The simulator of `make bench-rates` and the sign-off command's build draw different traffic from one seed in the
  `latency` run (11 and 12 cycles at changes to one-group templates), probably because the order in which a call's arguments are evaluated is not
  fixed. One header-dense seed (3) with two busy instruments in one bank drops packets, as the one-lookup-a-cycle
  bank limit allows.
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
  that `verified` is 1 in `S_ENT` also proves the `!verified` arms of `S_ENT` (lines 671 to 679) unreachable; the other
  assertions are not proved. The bench passes with the successor loss switched off; only the reach count of that check fails.
- The state bank's entry assertion, like every assertion, is in the RTL only; netlists carry none.
- Hand-off views: the trial top is a best case (one short route a pin, no other top logic). The kit's DRC deck
  on the trial top merged with the block's GDS judges only a band from the die edge to 2 um inside the block, no
  cell rows, and no antenna or LVS check ran on the merged layout (run 100 on release 1.3's GDS; run 41 on release
  1.1's; release 1.2's and release 1.5's were not tried). The top's own routes break the deck's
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
  (run 107); it is not released, and power and the rest of sign-off did not run on it. Release 1.5 has new base
  layers but keeps release 1.3's flow unchanged, since its round changes only what the entry queue's mend needs, so
  the setting stays the candidate for a later release; on release 1.5 the stage's last session read 19.86 ps where
  sign-off reads 17.7 ps (runs 117 and 118). The difference was not measured class by class.
- The layout tool reads the hold of the outputs far lower than sign-off: on release 1.5, +29.4 ps on `rec_data[1]`
  and +27.4 ps on `scan_out[1]` at FF against sign-off's +60.6 and +58.5 ps, on the same parasitics (runs 123 and
  118). For an output's hold it takes the reference register's late clock arrival, where sign-off's timer takes one
  arrival for both checks, and the sign-off command's SDC procedure `at_mean_arrival` picks another register in each
  tool (run 103). The ECO stage therefore repairs output hold against a pessimistic figure, and the integration
  notes' output figures are pessimistic. The layout tool also reads less setup on the outputs (+235.9 ps on
  `rec_data[228]` at SS against +280.3 ps), which was not looked into.
- The repairs before routing still pad a little: on release 1.3's layout (not measured on release 1.5's), 17 of
  the 1,707 hold cells inserted after the clock tree on the layout of run 92 would not be needed on its routed wires, as sign-off extracts them, to keep 19 ps (81 on the
  layout tool's extraction), and 650 runs of two hold cells in series remain after the merge (`make layout-census`,
  run 103); why each stays was not read.
- The 4,039 inverters on flop outputs stay (run 123): at the kept register polarity synthesis could fold 14 of them, and no
  synthesis setting did better than the spread of its draws (run 44,
  [runs/25_flop_inverters.rst](runs/25_flop_inverters.rst)).
- The repair buffers stay over the aim of 7,000: 8,059 on release 1.5 (`make layout-size`, run 123) and 8,246 on
  release 1.3. By the census on release 1.3's routed layout (estimated wires, not repeated on release 1.5), 3,442 of
  them hold a slew or capacitance limit and 1,571 the setup aim, and 3,223 are needed for neither. Most of
  the difference from the 7,051 of run 68 is placement's own buffers, whose trees took in inverters of the netlist
  so that no later repair can take them out; keeping them out of placement (`GPL_KEEP_OVERFLOW = 0`) moved the
  placement, the clock tree grew from 1,771 to 1,955 cells and clock power rose to 10.88 mW (run 80), over the
  10.1 mW allowed. A second clean-out after global routing was not tried.
- The flow repairs hold at the slow and the fast corner only; the typical corner is read by sign-off.
- Without the clock reconvergence credit, as a top that reads the timing models sees it, the layout tool reads the
  outputs' hold at FF lower still (run 103 read +16.9 ps on release 1.3's `scan_out[2]`; the integration notes give
  release 1.5's figures), where release 1.2's `scan_out` kept +14.7 ps; the item above makes these figures
  pessimistic.
- The ECO stage repairs what its own routes left under the margin for up to three rounds and then stops; a layout
  that still missed after three would show it only in the stage's report and at sign-off.
- The metal-only ECO stage makes no timing repair of its own, with wires or otherwise; it reports and fails on a
  miss, and none was needed in the trial. A description names the nets of one release's routed database, so it must
  be read again against each rebuilt release: the interrupt's had two nets renamed on run 68's layout, whose first
  try failed the stage's slew check, and the final layout has run 64's names again. Revision 0x01 is the first
  change that every check of the sign-off command ran on (run 113). A spare register that a change takes is not
  scanned, and a tapped clock leaf net is routed again whole. On release 1.5's layout three of the eight revision
  high ties (bits 0, 1 and 6) had every M2 track over their pin covered by held wires of other nets, and none of the
  spares' pins had, by the router's access step on all of them at once (run 126). The stage now routes again every
  held net within 0.05 um of a pin that the change connects, where one free track would do; a blocker with wiring
  outside the ECO layers or farther away still stops it, which no input has shown; and the pins that it frees
  are found by the spares' and ties' instance names.
- Release 1.4's own items (its spare reach of 31.4 um, its two unscanned registers, the port reference register
  that moved with them) hold for that release and are listed in this README at ceb13d6. In release 1.5 both
  registers are scan flops of the base layers.
- The dropped-request tests: the same-cycle test of a clear and a drop finds the timing with `RQ_POP` writes and
  assumes that an `RQ_POP` write and an `IRQ_STATUS` write presented alike act in the same cycle, which the RTL
  does and the interface specification does not state. Where pops run during traffic (`workload`, `fabric_reset`)
  the bench's model checks `RQ_DROPPED` only within a range and does not check bit 2. That two drops in one cycle
  count twice and set the bit once is shown only through a total of four. The bench's limits for `ahb_irq` (8
  `hclk` cycles; 4 `clk` and 4 `hclk` cycles after a drop) are looser than the interface specification's third or
  fourth `hclk` edge, which no test checks exactly. The model cases hold the ID of revision 0x00, and the bench
  takes `ID[7:0]` from its own revision there. `IRQ_STATUS[1]` is set in no run. The model's part for the
  recovery queue level and the interrupt bits lives in the bench, beside the locked reference model.
- The `queue_fill` test: its case of ten instruments in one bank fails on the old room only with the instruments
  installed, its case of `rec_ready` high one cycle in four catches the old room in two to five of its eight
  trials, depending on the seed, and its demand that every trial cut a packet rests on the design's queue depths,
  not on the specification. Only `EXTRACTORS` = 2 is tested, since the bench may not override parameters. The
  entry queue has no margin left: at `4 * EXTRACTORS` it fills exactly its 16 places, so a register more on the
  issue path, or a fourth extractor (its push count has two bits), would overrun it again. The other room and
  credit flags were counted against the RTL's registers by reading it, with simulations outside the repository
  that were not kept.
- The interface specification's access times count clean synchronizer samples. For a write to `CMD` while
  records keep its state bank busy it gives up to eleven wait states: the specification (section Control and
  crossings) derives at most three cycles of waiting for the bank from the RTL, and the layout's crossing delays
  can add the eleventh. A directed test in a copy of the testbench, outside the repository and not kept, saw ten
  at most in 49,590 writes to `CMD` over 350 seeds with four to forty instruments in one bank (run 131); no
  simulation takes the crossing delays, so eleven was not seen. In that test's runs with `CMD` opcode 3 (clear
  flags) in traffic the reference model reported 616 errors, all on the recovery bit. The two that were traced
  were the model's, not the design's: a clear that no record matches is taken to act after every record seen so
  far, and a gap record of the same instrument that the design placed after the clear set the bit again. The
  others were not traced. The `commands` run's clear in traffic rests on the same placement. The bench holds `hresetn` high for at least 25 `hclk` cycles between fabric resets, so
  the specification's least high period of four cycles is not tested.
- `make worst-paths` reads the paths that sign-off reports, which list output pins only, so a wire's delay counts in
  the cell that it drives; a report with whole paths removed still parses. Its session for the paths through given
  cells reads the netlist, constraints and one SPEF of the run and finds 3,123 drivers without parasitics that
  sign-off's own session annotates; it fails if one of them is on a path that it reports, and none was (run 109, on
  release 1.4's change).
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
| `make signoff` | `make`, then the whole sign-off run and the project's own checks and bad inputs; `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`, `SIGNOFF_RELEASE=1` adds the release bars, each in a run of its own | about 90 minutes |
| `make views` | GDS, LEF, a timing model per mode and corner, SPEF, netlists, the resolved SDC of each mode, the cell list and its per-Vt counts; the LEF and the timing models are committed in `views/` | about two minutes |
| `make integration-figures` | the integration notes' figures of the views, clock arrival, port timing, scan shift of `mdd.v` and pin map; `make checks` gives the trial top, spares, cell classes and model comparison, and sign-off power and IR drop | about five minutes |
| `make views-compare`, `make views-sdc-compare` | the timing models against the block flat per port group, and the resolved constraints against the project's, at every corner | about one minute each |
| `make trial-top` | the abstract placed in a trial top level and routed to ports, with its check | under two minutes |
| `make trial-top-drc` | the routed trial top streamed with the block's GDS, and the kit's DRC deck on the band where the two meet | under two minutes |
| `make extractor-trial` | synthesis and the header-dense and workload runs at one and three extractors a feed | about 5 minutes |
| `make layout-extract` | the final layout's parasitics from its DEF, as sign-off extracts them (part of `make`) | about a minute |
| `make layout-size` | placed instances of the routed DEF by class | under a minute |
| `make bench-rates` | the rates test of each layout class at twelve offered rates and sixteen seeds, and the classes after an idle feed at eight seeds, in two tables under `build/rates`; fails where a class holds another rate than the one given | about 8 minutes at -j 12 |
| `make layout-census` | hold cells of the final layout by the stage that inserted them and by endpoint class, with what leaves each class short, repair buffers by the repair that made them, and scan neighbours by clock net | about a minute |
| `make model` | the Murphi models of the feed protocol and the sequencer pipeline | about 22 minutes |
| `make model-long` | the pipeline progress run at the output queue of eight without the index swap | about 10 minutes |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the
specification, the interface, the integration notes and the design review. Runs that decided something are
recorded in [runs/](runs/).
