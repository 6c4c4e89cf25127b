run,date,netlist,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,grt_overflow,drc,cells,cell_area_um2,clock_slew,note
1,2026-12-24,synth 92775 cells,3_3_place_gp,,,,,,,,,"layout-ci fails: 35 unconstrained endpoints (scan ports, chain heads, reset synchronizers)"
2,2026-12-24,synth 92775 cells,3_3_place_gp,,,,,,,,,"layout-ci passes with the scan port constraints; signoff --early PARTIAL, 5 passed"
3,2026-12-24,synth 92775 cells,7_eco,42.6,0,2.8,5479 adjusted / 0 full,0,117301,17011,"1162 pins over 60 ps at SS, 654 at TT","first full run on the real netlist, old tree settings"
4,2026-12-24,synth 92775 cells,7_eco,,,,,0,,,"1176 pins over 60 ps at SS, 616 at TT","clock slew limit in the constraints, BUFx24 SRAM drivers; tree buffers still barred from the north band"
5,2026-12-24,synth 93091 cells,7_eco,45.0,0,6.0,,0,111779,16452,"9 pins over 60 ps at SS, worst 90.0 at an SRAM driver input","regions released after global placement; skew 103 to 37 ps"
6,2026-12-24,synth 93091 cells,7_eco,35.6,0,6.0,,0,111423,16435,"3 pins over 60 ps at SS, worst 88.6","clock drivers sized for 48 ps after the tree and 54 ps in the ECO"
7,2026-12-24,synth 93091 cells,7_eco,56.4,0,6.1,942 adjusted / 0 full,0,110865,16420,"pass: worst 57.1 ps SS, 47.4 TT, 43.5 FF","SRAM clock branches fed midway; SRAM input hold +38.1 ps at FF, lead 48.9 ps"
7,2026-12-24,synth 93091 cells,signoff probe power and ir,,,,,,110865,16420,,"feed points on bump pads only: IR VDD 12.37%, VSS 15.82%; on bump-row straps at 40 um: 1.26% (81 mW, test=model_cases activity)"
7,2026-12-24,synth 93091 cells,signoff full (stopped at 45 min),,,,,,110865,16420,,"slack 36/36, ir, power, equiv, lvs, routing pass; structure (ahb_htrans[0]), crossings (shift reset entry), electrical (scan_en SE slew 482 ps at SS), rtl (older netlist), bench/coverage/mutants/gatesim (workload on the RTL of the time) fail"
8,2026-12-24,synth 92089 cells,7_eco,71.3,0,4.5,4475 adjusted / 0 full,0,111866,16405,"pass: worst 53.3 ps SS, 45.8 TT, 45.0 FF","RTL with the write-through buffer and the walker fixes; six threads; the layout judged by the whole sign-off run"
9,2026-12-24,synth 92089 cells,7_eco,80.3,0,4.9,,0,111866,16405,"pass: worst 53.3 ps SS","clean checkout of commit 560d0ea with make signoff: 7_eco.def equal, byte for byte, to a second build; sign-off FAIL on drc and lvs (make built no GDS) and record (no runs/signoff.csv), mutants 25 of 30 open"
10,2026-12-24,synth 92089 cells,7_eco,,,5.8,,0,111891,,,"HOLD_SLACK_MARGIN 25 ps in place of 15: flow hold 5.76 ps against 5.80, 231 hold buffers in the last pass; not kept"
11,2026-12-24,synth 91718 cells,7_eco,41.3,0,6.5,,0,110696,16256,"FAIL: 3 pins over 60 ps at SS, worst 65.4 ps at clkbuf_2_1_0_clk/A","walker S_ROOT fix; two SRAM feeds raised onto the 97.5 um net clknet_1_0_0_clk behind a BUFx24"
12,2026-12-24,synth 91718 cells,7_eco,37.9,0,-0.6,,0,,,"FAIL: 4 pins over 60 ps at SS, worst 71.3 ps","run 11 with the 49 upper tree nets at twice the width and spacing: the wire capacitance grew more than its resistance fell; not kept"
13,2026-12-24,synth 91718 cells,7_eco,56.5,0,6.5,,0,,,"pass: worst 57.5 ps SS, 52.8 TT, 52.4 FF","run 11 with a copy of each tree buffer that drives SRAM branches beside its own loads (6 copies); SRAM lead 50.0 ps at FF"
14,2026-12-24,synth 92529 cells,7_eco,124.5,0,4.6,,0,111363,,"FAIL: 3 pins over 60 ps at SS, worst 62.9 ps at clkbuf_leaf_0_u_sequencer_g_bank_7__u_bank__0043_/A","final RTL (walker and sequencer fixes) with the tap copies; three gated nets of bank 7 behind an ICGx8DC span 114 um; SRAM lead 45.9 ps at FF"
15,2026-12-24,synth 92529 cells,7_eco,124.5,0,4.6,,0,111369,,"pass: worst 52.8 ps SS, 44.0 TT, 41.9 FF","run 14 with the clock drive repair on the extracted wires in the ECO stage: three repeaters; 0 router violations"
16,2026-12-24,synth 92529 cells,7_eco,,,,,0,111369,,"pass: worst 52.8 ps SS","clean checkout of commit d0b7c72 with make signoff SIGNOFF_RECORD=1, layout equal byte for byte to run 15; sign-off electrical FAIL: 38 SE pins over 320 ps at SS, worst 347 ps (scan_en held by case analysis, so unrepaired); stopped after rtl, with every other check that had reported passing"
17,2026-12-24,synth 92511 cells,7_eco,139.0,0,3.0,,0,111410,16227,"pass: worst 52.8 ps SS, 44.0 TT, 41.9 FF","clean checkout of commit 317d0f7 (scan_en repair), make signoff SIGNOFF_RECORD=1: SIGNOFF FAIL on gatesim only (synthesized netlist from seed 2: the testbench checked hreadyout from the fourth hclk edge of hresetn against the specification's sixth); 27 checks passed; IR 1.56%, 99.2 mW; project checks and bad inputs pass"
18,2026-12-24,synth 92511 cells,7_eco,139.0,0,3.0,,0,111410,16227,"pass: worst 52.8 ps SS, 44.0 TT, 41.9 FF","clean checkout of commit 8547222, make signoff SIGNOFF_RECORD=1: SIGNOFF PASS (28 passed, 6 not applicable), project checks and bad inputs pass; layout equal byte for byte to run 17; IR 1.56%, 99.2 mW"
19,2026-12-24,synth 92511 cells,7_eco,,,,,,111410,,,"make synth layout-gds views of commit 6354548 on a new machine: 7_eco.def equal byte for byte to runs 17 and 18 (SHA-256 d4a91e9e...); make layout-size: 111,410 placed instances without 3,003 taps, 18 macros and 124,585 decap and fill cells"
20,2026-12-24,synth 80251 cells (1 extractor a feed),synth,,,,,,,18156,,"make extractor-trial: 22,006 flops; header_dense BENCH FAIL, 18 of 110 packets dropped on each feed (14,400 of 15,840 records); workload BENCH PASS at 103.14 Gb/s"
21,2026-12-24,synth 114232 cells (3 extractors a feed),synth,,,,,,,21320,,"make extractor-trial: 23,978 flops; header_dense and workload BENCH PASS, 103.14 Gb/s; two extractors a feed stay"
22,2026-12-24,synth 92511 cells,7_eco,139.0,0,3.0,,,111410,,,"signoff --only slack on the layout of run 19: hold +16.8 SS, +7.1 TT, +3.0 FF in func and shift; worst FF paths: scan_in[2] into a chain head SI at +3.0, ahb_haddr[2..5] at +5.4 to +6.1, clk queue shifts from +7.7; no flow change"
23,2026-12-24,synth 92511 cells,7_eco,139.0,0,3.0,,0,111410,16227,"pass: worst 52.8 ps SS, 44.0 TT, 41.9 FF","clean checkout of commit eadd658, make signoff SIGNOFF_RELEASE=1: SIGNOFF PASS with the release bars (31 passed, 3 not applicable) in 6,042 s; faults 3 of 3, rebuilt 4 of 4, record 17 of 17; project checks and bad inputs pass; layout equal byte for byte to run 18; release 1.0"
24,2026-12-24,synth of mutant 0,equiv,,,,,,,,,"make equiv-mutants-bad on commit c2942a1: mutant 0 not equivalent at ahb_hreadyout after 511 s, target passes in 634 s (runs/12_mutant_proofs.rst)"
24a,2026-12-24,synth of each survivor,equiv,,,,,,,,,"make equiv-mutants, 900 s a mutant, 3 threads: mutants 3 (62 s) and 9 (51 s) proved equivalent from reset; 26 (901 s), 28 (856 s) and 109 (894 s) no answer; target FAIL in 3203 s"
24b,2026-12-24,msg_walker of mutants 26 and 28,equiv,,,,,,,,,"make equiv-mutants-walker WALKER_MUTANTS=""26 28"", 420 s a mutant: mutant 28 proved equivalent at the walker's ports in 140 s; 26 no answer in 414 s; target FAIL in 565 s; a scratch run of 109 had no answer in 594 s"
24c,2026-12-24,msg_walker of mutants 19 and 29,equiv,,,,,,,,,"walker bad inputs, 420 s: mutant 19 no answer in 414 s; make equiv-mutants-walker-bad with mutant 29 not equivalent at busy after 48 s, target passes"
25,2026-12-24,RTL,bench,,,,,,,,,"signoff --only design,bench,coverage on commit 97f26b0: 12 of 12 runs pass, branches 555 of 562 (98.754%, from 550 on a8c3b70), lines 1,374 of 1,388; make check-branches passes all 12 runs with the branch assertions, make check-branches-bad fails on each of 6 forced faults"
26,2026-12-24,rtl,bench,,,,,,,,,"counterexamples test, eight model counterexample scenarios in the bank run (+then): signoff --only design,bench,coverage,mutants PASS (bench 16 of 16, lines 98.7%, branches 97.9%, mutants 26 of 30 and 19 of 20); make check-scenarios counts 9, 36, 7, 9, 36, 6, 2, 1; check-scenarios-bad fails on all eight; each wrong model rule in an RTL copy fails the test"
27,2026-12-24,pipeline model,model,,,,,,,,,"make model at the RTL's output queue of eight with both addresses on each feed: longest wait 3 counted cycles against the specification's 4; pipeline_progress_size PASS with WAIT_LIMIT 3 (index swap) 6,221,916 states 284 s; unreduced 12,443,814 states 652 s at 4 and 621 s at 3 (609 s by make model-long); WAIT_LIMIT 2 stops on issue starved; make model 22 of 22 pass"
28,2026-12-24,synth 92511 cells,7_eco,,,,,0,,,,"make views and make trial-top on the layout of run 19: the rewritten abstract (M1 to M7 obstructed less a cut around each signal pin) routed to 1911 top ports with 0 router violations, 0 open nets and no top metal on the block's metal of another net, ports on their tracks and moved 0.192 um; the writer's own abstract left 15 and 16 M5 spacing violations; trial-top-bad fails on its four bad inputs"
29,2026-12-24,synth 92511 cells,7_eco,,,,,,111410,,,"make views-compare on the layout of run 19: six timing models against the flat block per port group, largest difference 8.5 ps (cap_ inputs setup, model pessimistic), tolerance 10 ps, PASS, with the top applying the block's derates and the port groups timed without the reference-pin clock credit; make views-sdc-compare: hand-off against project constraints within 3.2 ps, tolerance 3.5 ps, PASS, 23.4 ps on rec_ outputs with the credit kept; bad inputs fail"
30,2026-12-24,synth 92511 cells,7_eco,,,,,,111410,16227,,"make views layout-clock-arrival layout-port-timing pinmap checks-bad on the layout of runs 18 and 23, no layout change: mdd.v 111,428 instances without 127,588 taps, decap and fill, mdd_physical.v 239,016; Vt counts from 7_eco.odb LVT 6,964, RVT 100,770, SLVT 3,676 (3.3%); clk insertion 165.6 to 419.6 ps over FF to SS, hclk 38.8 to 91.0 ps; worst port hold at FF +4.6 ps at scan_in[2], +6.6 ps at ahb_haddr[2] in the layout tool; SRAM lead 45.9 ps at FF"
31,2026-12-24,synth 92511 cells,7_eco,116.5,0,16.1,,0,120779,16785,,"hold margin given as 15 (ps, the constraints' unit) in place of 0.015; layout from the floorplan in 7 min 55 s, 7_eco.def SHA-256 15853a5e... in two builds; signoff --only slack,electrical: hold +16.1 FF, +26.8 TT, +39.0 SS in func and shift, no FF hold endpoint under 15 ps, setup +116.5 SS (shift +952.9), electrical 13 of 13; 17,108 hold buffers"
32,2026-12-24,synth 92511 cells,7_eco,,,,,,120779,16785,,"make integration-figures views-compare views-sdc-compare trial-top on the layout of run 31, no layout change: mdd.v 120,797 instances without 129,418 taps, decap and fill, mdd_physical.v 250,215; Vt counts LVT 6,789, RVT 110,008, SLVT 3,982 (3.3%); clk insertion 169.2 to 422.2 ps over FF to SS, hclk 38.7 to 90.9 ps; SRAM lead 48.3 ps at FF; worst port hold at FF +18.7 ps at ahb_haddr[8] in the layout tool; models within 8.6 ps of the flat block, tolerance 10 ps, PASS; hand-off constraints within 0.6 ps of the project's, PASS; trial top 0 router violations and 0 open nets in both routes; doc/pinmap.csv unchanged"
33,2026-12-24,synth 92511 cells,7_eco,,,,,,120779,16785,,"make checks on the layout of run 31: equiv, check-scan, check-xprop, check-scenarios, check-branches, check-cells-all (0 off-list instances, SLVT 3.3% in 7_eco.def), layout-ci, layout-check, layout-clock-slew, layout-clock-arrival, layout-port-timing, layout-size, trial-top, views-compare, views-sdc-compare and checks-bad (every bad input fails as it should): checks PASS in 17 min"
34,2026-12-24,synth 92511 cells,7_eco,,,,,,120779,16785,,"make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 in a clean checkout of 669b16e: build and every project check and bad input PASS, 7_eco.def SHA-256 15853a5e... as in run 31; the sign-off command refused the record and release options together, so make signoff now stops on the pair (Whole sign-off of the layout with the hold margin in ps, run 34)"
35,2026-12-24,msg_walker RTL,formal,,,,,,,,,"make prove-mutants with SymbiYosys and ABC pdr on msg_walker from reset, inputs free: verified is 1 in S_ENT, proved in 15 s, so mutant 109 is equivalent; mutant 26 against the RTL with ram_addr compared under ram_ce and the issue data under issue_valid, no answer in 1,800 s, target FAIL; bmc3 and Yices searches found no difference in cycles 0 to 4; make prove-mutants-bad: S_GHDR invariant and mutant 29 both fail (Equivalence runs on the mutant survivors, run 35)"
36,2026-12-24,synth 92511 cells,7_eco,116.5,0,16.1,,0,120779,16785,,"signoff run --only design,size,placement,routing,slack,power --record on the build of run 34, 29 min: 6 of 6 PASS; runs/signoff.csv renewed (cell area 16,785.5 um2, hold +16.1 ps, setup +116.5 ps, power 99.4 mW, wire 1.258 m)"
37,2026-12-24,synth 92511 cells,7_eco,,,,,,120779,16785,,"make signoff-full SIGNOFF_RELEASE=1 on the build of run 34 at a13d281: cut off by a stop of the machine after the lvs check, no verdict"
38,2026-12-24,synth 92511 cells,7_eco,116.5,0,16.1,,0,120779,16785,pass: worst 53.0 ps SS,"make signoff SIGNOFF_RELEASE=1 in a clean checkout of ff55d89: 7_eco.def SHA-256 15853a5e..., SIGNOFF PASS with the release bars (31 passed, 4,329 s at -j 4, record 17 of 17), power 99.4 mW, IR drop 1.55% (10.8 mV), coverage 99.0/98.8%, mutants 26 of 30 and 19 of 20, faults 3 of 3, rebuilt 7 of 7; checks PASS in 492 s (Whole sign-off of the layout with the hold margin in ps, run 38)"
39,2026-12-24,msg_walker RTL,formal,,,,,,,,,"make prove-mutants with the miter of run 35 and relational invariants asserted beside its outputs, yosys-smtbmc with Yices at depth 3: verified in S_ENT proved in 10 s, mutant 26 proved by k-induction in 139 s, target PASS in 2 min 31 s, so mutant 26 is equivalent under the miter's output qualification; make prove-mutants-bad: S_GHDR invariant, mutant 29 (cycle 2 at busy) and mutant 26 with the positions asked equal in S_DROP (cycle 6 at same_position) all fail, 2 min 30 s (Equivalence runs on the mutant survivors, run 39)"
40,2026-12-25,synth 92511 cells,7_eco,116.5,0,16.1,,0,120779,16785,pass: worst 53.0 ps SS,"make signoff SIGNOFF_RELEASE=1 in a clean checkout of 023753e (release 1.1): 7_eco.def SHA-256 15853a5e..., SIGNOFF PASS with the release bars (31 passed, 4,450 s at -j 4, record 17 of 17), figures equal to run 38: power 99.4 mW, IR drop 1.55% (10.8 mV), coverage 99.0/98.8%, mutants 26 of 30 and 19 of 20, faults 3 of 3, rebuilt 7 of 7; checks PASS in 851 s with prove-mutants and its three bad inputs (Whole sign-off of the layout with the hold margin in ps, run 40)"
41,2026-12-24,synth 92511 cells,7_eco,,,,,,,,,"make trial-top-drc on a fresh build (7_eco.def SHA-256 15853a5e..., views/mdd.lef unchanged): both trial tops streamed with build/views/mdd.gds in place of the abstract (1,248 and 5,062 vias checked), the kit's asap7.lydrc on a band from the die edge to 2 um inside the block, M1 to M9: 2,372 and 4,158 markers merged, 1,868 with the block alone, 504 and 2,290 with the top's routes alone (M4.S.5, M5.S.5, V5.M6.AUX.2), 0 in neither, PASS in 98 s; make trial-top-drc-bad fails on a wire 12 nm from its pin (4 markers on M5.S.1 and M5.S.5), lost vias and a report cut off; a 4 um band with the cell rows did not finish in 31 min (Run 41: the kit's deck on the block merged with the trial top)"
42,2026-12-25,feed_front RTL,formal,,,,,,,,,"make prove-mutant-feed: unchanged feed_front beside the one with walker mutant 26, every input free, one cycle of reset, schema RAM model (tb/models fakeram7_256x32) shared by both copies, run 39's walker invariants plus feed_in and extractor equalities, yosys-smtbmc with Yices at depth 3: base case pass in 6 s, induction undecided at the 1,800 s limit, target FAIL in 30 min 3 s, so mutant 26 stays unproved at the feed front; scratch runs: own realign buffers give an induction counterexample (same_message, same_words), a free read word in place of the macro one at depth 3 and 5 (same_left, same_parent, same_position, 52 s and 58 s), feed_in shared whole undecided at 1,800 s; make prove-mutant-feed-bad: mutant 29 fails at depth 6 in cycle 3 (walker_events, same_progress), 43 s; make prove-mutants unchanged PASS in 2 min 38 s (Run 42: mutant 26 at the feed front)"
43,2026-12-25,synth 92511 cells,7_eco,111.4,0,17.1,,0,120779,16785,,"make layout-census on a fresh build of the release 1.1 layout (7_eco.def SHA-256 15853a5e..., equal to runs 31 and 40), each mode at each corner alone on the extracted wires: 17,108 hold cells, 14,553 in front of SI pins (85%); by stage 8,308 after the tree, 84 shift pass, 3,800 after global routing, 2,506 and 2,410 in the ECO passes; 3,420 of the post-tree cells not needed by the routed paths; 18,852 of 22,992 scan neighbours on two clock nets; runs of 2, 3 and 4 cells hold 9,315 cells; repair buffers 8,961 (6,343 from timing-driven placement); make layout-timing reads setup 111.4 ps at SS and hold 17.1 ps at FF (Run 43: hold cells and repair buffers of release 1.1)"
44,2026-12-25,synth 92511 cells,syn,,,,,,,,,"scripts/flop_inverters.py on the synthesized and the routed release 1.1 netlists: 4,750 and 4,297 inverters on flop QN, 14 and 19 removable at the kept register polarity; synthesis settings (seeds, two pricing figures, area goal, polarity off) move the count within the spread of the draws, so the synthesis script stays (Run 44: inverters on flop outputs)"
45,2026-12-25,synth 92511 cells,7_eco,57.4,0,17.0,,0,118853,16634,,"scratch build at four threads (another placement draw): hold margin 0 before routing, 15 ps in the ECO with the repair's padding: 14,978 hold cells; make layout-timing and make layout-census (Runs 45 to 54: hold repair where the routed block needs it)"
46,2026-12-25,synth 92511 cells,7_eco,62.5,0,10.7,,0,115007,16510,,"run 45 with GPL_KEEP_OVERFLOW = 0 at four threads: 13,032 hold cells, 6,776 repair buffers against 9,186; not taken, since it moves the placement (Runs 45 to 54)"
47,2026-12-25,synth 92511 cells,7_eco,95.9,0,0.4,,0,113286,16350,,"six threads from release 1.1's placement: margin -0.01 ps before routing, ECO margin as hold uncertainty, runs of hold cells merged: 9,593 hold cells; the shift pass rerouted input571's net straight and cut cap_in[67] to west_q[67] from +22.5 to +0.4 ps at FF (Runs 45 to 54)"
48,2026-12-25,synth 92511 cells,7_eco,145.5,0,15.8,,0,107300,16098,,"run 47 with the scan order by clock leaf, repair rounds after routing, a third ECO pass and a 125 ps setup aim: 2,303 hold cells, SLVT 5.4%, 0 router violations, 7_eco.def SHA-256 68bb0e91... (Runs 45 to 54)"
49,2026-12-25,synth 92511 cells,7_eco,56.5,0,17.5,,0,109807,,,"two builds of release 1.1's flow, with and without the scan order by clock leaf: 20,621 of 22,976 neighbour pairs on one leaf instead of 4,124, 5,034 hold buffers instead of 17,108, make check-scan PASS (Scan chains ordered by clock leaf)"
50,2026-12-25,synth 92511 cells,7_eco,,,,,,,,,"signoff --only slack,electrical,power,clocks on run 48's layout, stopped after 30 minutes once run 51 replaced that layout; no figures (Runs 45 to 54)"
51,2026-12-25,synth 92511 cells,7_eco,176.9,0,15.8,,0,105691,15881,,"the committed flow from the floorplan: the 125 ps aim reached the floorplan stage's repair, which reads no cell list, and 22,307 xp33 instances reached the routed layout; make check-cells-all FAIL, layout withdrawn (Runs 45 to 54)"
52,2026-12-25,synth 92511 cells,7_eco,,,,,,,,,"signoff --record --only ... on run 51's layout, stopped after placement 4/4, electrical 13/13 and slack 36/36 passed, once the off-list cells were found; runs/signoff.csv not written (Runs 45 to 54)"
53,2026-12-25,synth 92511 cells,7_eco,,,,,,,,,"release 1.1 built again from a clean clone at commit 023753e: make build in 6 min 28 s, 7_eco.def SHA-256 15853a5e... as in runs 31 and 40, views PASS"
54,2026-12-25,synth 92511 cells,7_eco,145.5,0,15.8,,0,107300,16098,,"the committed flow from the floorplan with the floorplan repair kept to the cell list at zero margin: make build in 6 min 19 s, 7_eco.def SHA-256 68bb0e91... equal to run 48, make check-cells-all PASS on every netlist and DEF, SLVT 5.4%, 2,303 hold cells (Runs 45 to 54)"
55,2026-12-25,synth 92511 cells,7_eco,,,,,,,,,"signoff --record --only ... on run 54's layout, stopped after placement, electrical, slack, power (101.94 mW against 99.37), routing and ir had passed, once make views-compare failed on that layout (cap_in setup at SS 16.5 ps off the flat block); runs/signoff.csv not written (Runs 55 to 60: the north band's ports)"
56,2026-12-25,synth 92511 cells,7_eco,137.7,0,15.8,,0,106947,15979,,"scratch build with the north band's port buffers and record port registers in the regions beside their pins: 0 of 552 cap_in buffers south of the band (345 in run 54), 384 of 384 record port registers in the band, make views-compare PASS at 2.5 ps, SRAM lead 50.0 ps at FF, 2,812 hold cells (Runs 55 to 60)"
57,2026-12-25,synth 92511 cells,7_eco,,,,,,,,,"signoff --only power on release 1.1 built again (run 53): 99.37 mW, clock 10.10 mW, equal to run 40; instance table kept for the comparison by cell class (Runs 55 to 60)"
58,2026-12-25,synth 92511 cells,7_eco,137.7,0,15.8,,0,106947,15979,,"run 56's flow from committed files: 7_eco.def SHA-256 25e97d9e... equal to run 56, make check-cells-all PASS, signoff --only power 97.67 mW (Runs 55 to 60)"
59,2026-12-25,synth 92511 cells,7_eco,147.4,0,14.8,,,,,,"signoff --only slack,electrical on run 58's layout: both pass, setup +147.4 ps at SS, hold +14.83 ps at FF from u_sequencer.issue_entry_q[212] to read_entry_q[212] where the layout tool's worst was +15.84 ps, so under the 15 ps that sign-off must read (Runs 55 to 60)"
60,2026-12-25,synth 92511 cells,7_eco,137.8,0,17.8,,0,107381,16006,,"the flow with ECO_HOLD_MARGIN = 17 from committed files, make build in 5 min 36 s: 7_eco.def SHA-256 7296c9c9..., 3,246 hold cells, SLVT 5.4%, 16 chains of 1,425 to 1,443 flops with 20,635 of 22,976 neighbour pairs on one clock net, make check-cells-all PASS, 0 router violations; make layout-timing reads setup +137.8 ps at SS and hold +17.8 ps at FF (Runs 55 to 60)"
61,2026-12-25,synth 92511 cells,7_eco,147.5,0,16.8,,0,107381,16006,,"signoff --record --only placement,routing,slack,power,ir,exceptions,constrained,electrical,clocks on run 60's layout, 2,760 s: all 9 pass; setup +147.5 ps at SS, hold +36.9 / +25.5 / +16.8 ps at SS / TT / FF in both modes, output hold +44.6 ps at FF (scan_out[1]), power 97.69 mW (clock 9.98, SRAMs 57.65, leakage 2.39), IR drop 1.27% VSS (8.9 mV), 1.11% VDD, 0 router violations, wire 1.138 m; runs/signoff.csv renewed (Runs 55 to 60: the north band's ports)"
63,2026-12-25,synth 92511 cells,7_eco,,,,,,,,,"make checks on run 60's build (7_eco.def SHA-256 7296c9c9...): every project check passes and every bad input fails as it should, checks PASS in 9 min 47 s"
62,2026-12-25,synth 92511 cells,7_eco,147.5,0,16.8,,0,107381,16006,,"make signoff SIGNOFF_RELEASE=1 in a clean clone of b1bbaba (release 1.2) with an empty build folder, 68 min 14 s: 7_eco.def SHA-256 7296c9c9... equal to run 60, SIGNOFF PASS with the release bars (31 passed, 3 not applicable, 3,235 s at -j 4, record 17 of 17), mutants 27 of 30 and 20 of 20, faults 3 of 3, rebuilt 7 of 7; checks PASS in 531 s (Run 62: whole sign-off of release 1.2)"
70,2026-12-25,synth 92511 cells,metal eco,,,,,0,,,,"make layout-metal-eco on a copy of release 1.2 with ten spare groups laid by tests/eco/scratch_spares.tcl, a register and a gate: 5 nets routed again, 0 router violations; signoff --only frozen with M1 to M5 under [frozen] layers reported every new via as a change, so that list names the layers that must stay (Runs 70 to 79, on ee3dc5b with the stage)"
71,2026-12-25,synth 92511 cells,metal eco,137.8,,17.8,,0,,,,"the command-done interrupt on release 1.2's nets with the scratch spares: stopped first on a tapped net with M6 wiring while the ECO layers were M1 to M5; with M1 to M7, 6 end-of-line violations at adjacent inputs of AOI22xp5 and OAI22xp5 spares, cleared by routing again the 7 held nets within 0.2 um of them; 40 nets routed again (Runs 70 to 79)"
72,2026-12-25,synth 92511 cells,metal eco,,,,,,,,,"signoff --only frozen,equiv on run 71's layout against the netlist of the patched RTL: both pass, 207 s (Runs 70 to 79)"
73,2026-12-25,synth 92511 cells,metal eco,147.5,,16.9,,0,,,,"signoff --only routing,slack,electrical on run 71's layout: routing and slack pass, electrical fails with 4 pins over the slew limit, worst spare_000_aoi220/A2 0.4287 ns (at most 0.32), on wires between spares 40 to 60 um apart; the stage now fails on slew and capacitance (Runs 70 to 79)"
74,2026-12-25,synth 92842 cells,metal eco,155.5,,17.8,,0,,,,"make metal-eco-trial ECO_CHANGE=revision on release 1.3 (136931b with the stage): bit 0 of the revision moved to its high tie, 1 net routed again, 0 router violations, 1 min 39 s with synthesis, revision.def SHA-256 b2790f4e... (Runs 70 to 79)"
75,2026-12-25,synth 92842 cells,metal eco,167.7,,15.3,,0,,,,"signoff --only frozen,equiv,routing,slack,electrical on run 74's layout against release 1.3's routed DEF: all 5 pass in 12 min 37 s, nets_rerouted 1, M8, M9 and V7 to V9 unchanged (Runs 70 to 79)"
76,2026-12-25,synth 91843 cells,metal eco,155.5,,17.8,,0,,,,"make metal-eco-trial ECO_CHANGE=irq_done on release 1.3: IRQ_STATUS[2] and IRQ_ENABLE[2] on 2 spare flops and 13 spare gates of groups 152 and 153, 30 nets routed again, 0 router violations, through them setup +284.4 ps at SS and hold +35.0 ps at FF, 1 min 30 s with synthesis, irq_done.def SHA-256 1f93aacb... (Runs 70 to 79)"
77,2026-12-25,synth 91843 cells,metal eco,167.7,,15.4,,0,,,,"signoff --only frozen,equiv,routing,slack,electrical on run 76's layout: all 5 pass in 12 min 33 s, 22,994 registers proved, nets_rerouted 30 (Runs 70 to 79)"
78,2026-12-25,,,,,,,,,,,"make metal-eco-bad: a description with an unknown action and the revision change with the ECO layers cut to M1, V1 and M2 fail as they should (Runs 70 to 79)"
79,2026-12-25,synth 91843 cells,metal eco,,,,,,,,,"signoff --only drc,lvs,antenna on run 76's layout, 15 min 25 s: lvs passes (metal and vias traced to the cells' pins), drc passes with the GDS equal to the database and the deck on 90 of the die's 450 windows drawn at random (whether one held the ECO's spares was not checked), antenna not applicable on the kit (Runs 70 to 79)"
64,2026-12-25,synth 92364 cells,7_eco,155.5,0,16.0,,0,107896,16019,,"the first layout with spares and the revision ties (136931b), make build in 6 min 15 s: make layout-spares PASS (3,144 cells unchanged over 9 stages), 3,312 hold cells, 9,619 repair cells, check-scan, layout-check, trial-top and trial-top-drc pass (Runs 64 to 69)"
65,2026-12-25,synth 92364 cells,7_eco,167.7,0,15.3,,,,,,"signoff --only structure,equiv,crossings,slack,electrical,placement on run 64's layout: all 6 pass with no entry for the spares; hold +15.3 ps at FF on a scan path into u_ctrl_regs.u_recovery_queue.entry_q[40] (Runs 64 to 69)"
66,2026-12-25,synth 92364 cells,7_eco,,,,,,,,,"signoff --only power on run 64's layout: 97.38 mW, of which the 3,144 spare cells 0.28 uW (Runs 64 to 69)"
67,2026-12-25,synth 92511 cells,7_eco,,,,,0,107381,16006,,"release 1.2 rebuilt: git checkout b1bbaba and make build in a clean clone, 6 min 12 s; 7_eco.def SHA-256 7296c9c9... equal to run 60 (Runs 64 to 69)"
68,2026-12-25,synth 92364 cells,7_eco,136.6,0,17.8,,0,106262,16022,,"release 1.3's layout (4176c4b: spares, GPL_KEEP_OVERFLOW = 0, idle repair buffers out after the tree), make build in 6 min 16 s: 7_eco.def SHA-256 2250de73..., 3,601 hold cells, 7,051 repair cells (census), spares 3,144 cells of 349.0 um2 unchanged over 9 stages, SLVT 5.0% (Runs 64 to 69)"
69,2026-12-25,synth 92364 cells,7_eco,149.5,0,16.7,,,,,,"signoff --only slack,electrical on run 68's layout: both pass, setup +149.5 ps at SS, hold +16.7 ps at FF (Runs 64 to 69)"
81,2026-12-25,synth 92364 cells,7_eco,,,,,,,,,"make checks on run 68's build: every project check passes and every bad input fails as it should, check-spares-bad and metal-eco-bad among them; checks PASS in 34 min 25 s on a machine loaded by runs 80 and 83 (Runs 64 to 69)"
82,2026-12-25,synth 92364 cells,7_eco,166.9,0,17.7,,0,106316,16042,,"the release 1.3 flow with LAYOUT_SPARE_PITCH = 0 (no spare groups, the revision's ties kept) in a scratch folder, to measure what the spares cost: 3,257 hold cells, 7,158 repair cells (placed classes); make layout-timing setup +166.9 ps at SS, hold +17.7 ps at FF (Runs 64 to 69)"
83,2026-12-25,synth 92364 cells,7_eco,175.0,0,15.9,,,,,,"signoff --only slack,power on run 82's layout: both pass, setup +175.0 ps at SS, hold +15.9 ps at FF, power 98.23 mW (Runs 64 to 69)"
84,2026-12-25,synth 92364 cells,metal eco,136.6,,17.8,,0,,,,"make metal-eco-trial ECO_CHANGE=revision on release 1.3's layout (run 68): 1 net routed again, 0 router violations, 1 min 34 s (Runs 70 to 79 and 84 to 87)"
85,2026-12-25,synth 92364 cells,metal eco,149.5,,16.7,,0,,,,"signoff --only frozen,equiv,routing,slack,electrical on run 84's layout against run 68's routed DEF: all 5 pass in 17 min 20 s at -j 3, 1 cell added and 1 removed in the netlist, 0 moved or resized, 1 net rerouted (Runs 70 to 79 and 84 to 87)"
86,2026-12-25,synth 92364 cells,metal eco,136.6,,17.8,,0,,,,"make metal-eco-trial ECO_CHANGE=irq_done on run 68's layout with two nets of the description renamed for its repair trees: 2 spare flops and 13 spare gates of groups 151 to 153, 31 nets routed again, 0 router violations, through them setup +262.7 ps at SS and hold +41.8 ps at FF; the first try, with one net not renamed, failed the stage's slew check (7 pins, worst 629 ps) (Runs 70 to 79 and 84 to 87)"
87,2026-12-25,synth 92364 cells,metal eco,149.5,,16.7,,0,,,,"signoff --only frozen,equiv,routing,slack,electrical on run 86's layout: all 5 pass in 15 min 3 s, 2 cells added, 0 moved or resized, 31 nets rerouted (Runs 70 to 79 and 84 to 87)"
88,2026-12-25,synth 92364 cells,7_eco,,,,,,,,,"make trial-top-drc on run 68's GDS: the first pin shift passes, the second FAILs with 2 M4.S.5 markers where a top M4 stub beside cap_in[275] and a block wire on the adjacent track overlap by 12 nm; make trial-top-drc-bad passes (Runs 64 to 69)"
80,2026-12-25,synth 92364 cells,7_eco,149.5,0,16.7,,0,106262,16022,,"signoff --record --only size,placement,routing,slack,power,ir,exceptions,constrained,electrical,clocks,sdc on run 68's layout, 48 min 38 s: all 11 pass, power 98.01 mW but clock power 10.88 mW, over the 10.1 mW of release 1.3; its record was not committed (Runs 64 to 69 and 80 to 93)"
89,2026-12-25,synth 92364 cells,7_eco,175.3,0,16.0,,0,106454,16012,,"the release 1.3 flow with placement's own buffers kept again, make build in 5 min 19 s: 3,233 hold cells, 8,246 repair cells, clock tree 1,783 cells; both trial changes of the ECO stage ran with their first descriptions; trial-top and trial-top-drc pass at both shifts (Runs 64 to 69 and 80 to 93)"
90,2026-12-25,synth 92364 cells,7_eco,174.6,0,13.8,,,,,,"signoff --only power,slack,electrical on run 89's layout: all pass, power 97.65 mW, clock power 9.97 mW, but hold +13.8 ps at FF from feed_a_tdata[26] into its port register, where the ECO aimed at 17 ps (Runs 64 to 69 and 80 to 93)"
91,2026-12-25,synth 92364 cells,7_eco,166.3,0,19.0,,0,107451,16074,,"run 89's flow with ECO_HOLD_MARGIN = 20, make build in 5 min 10 s: 4,230 hold cells, over the 4,000 of release 1.3 (Runs 64 to 69 and 80 to 93)"
92,2026-12-25,synth 92364 cells,7_eco,177.9,0,17.9,,0,106883,16039,,"release 1.3's layout (db0eeae) with ECO_HOLD_MARGIN = 19, make build in 5 min 15 s: 7_eco.def SHA-256 301ff0f9..., 3,662 hold cells, 8,246 repair cells (census: 3,442 for a limit, 1,571 for setup, 3,223 for neither), 3,144 spares unchanged over 9 stages, farthest standard cell 14.6 to 15.9 um from a spare of each function, SLVT 5.0% (Runs 64 to 69 and 80 to 93)"
93,2026-12-25,synth 92364 cells,7_eco,186.8,0,17.3,,,,,,"signoff --only power,slack,electrical on run 92's layout: all pass, setup +186.8 ps at SS, hold +42.3 / +27.0 / +17.3 ps at SS / TT / FF, output hold +49.2 ps at FF, power 97.67 mW, clock power 9.97 mW (Runs 64 to 69 and 80 to 93)"
95,2026-12-25,synth 92364 cells,7_eco,,,,,,,,,"make checks on run 92's build: every project check passes and every bad input fails as it should, checks PASS in 13 min 3 s; SRAM lead 42.6 ps at FF, 16 chains of 1,431 to 1,443 flops, models within 2.5 ps and constraints within 0.7 ps of the flat block (Runs 64 to 69 and 80 to 93)"
96,2026-12-25,synth 92364 cells,metal eco,177.9,,19.8,,0,,,,"make metal-eco-trial ECO_CHANGE=revision on release 1.3's layout (run 92): 1 net routed again, 0 router violations, 1 min 41 s (Runs 70 to 79, 84 to 87 and 96 to 99)"
97,2026-12-25,synth 92364 cells,metal eco,186.8,,17.3,,0,,,,"signoff --only frozen,equiv,routing,slack,electrical on run 96's layout against run 92's routed DEF: all 5 pass in 17 min 16 s at -j 3, 1 cell added and 1 removed in the netlist, 0 moved or resized, 1 net rerouted (Runs 70 to 79, 84 to 87 and 96 to 99)"
98,2026-12-25,synth 92364 cells,metal eco,177.9,,19.1,,0,,,,"make metal-eco-trial ECO_CHANGE=irq_done on run 92's layout with the first description: 2 spare flops and 13 spare gates of groups 152 and 153, at most 14.3 um from their pins, 30 nets routed again, 0 router violations, through them setup +292.0 ps at SS and hold +36.2 ps at FF, 1 min 36 s (Runs 70 to 79, 84 to 87 and 96 to 99)"
100,2026-12-25,synth 92364 cells,7_eco,,,,,,,,,"make trial-top-drc on run 92's GDS with the guarded abstract: PASS at both pin shifts, 0 markers that neither the block nor the top's routes have alone (Runs 64 to 69 and 80 to 93)"
99,2026-12-25,synth 92364 cells,metal eco,186.8,,17.9,,0,,,,"signoff --only frozen,equiv,routing,slack,electrical on run 98's layout: all 5 pass in 16 min 43 s at -j 3, 2 cells added, 0 moved or resized, 30 nets rerouted (Runs 70 to 79, 84 to 87 and 96 to 99)"
94,2026-12-25,synth 92364 cells,7_eco,186.8,0,17.3,,0,106883,16039,,"signoff --record --only size,placement,routing,slack,power,ir,exceptions,constrained,electrical,clocks,sdc on run 92's layout, 55 min 9 s: all 11 pass; setup +186.8 ps at SS, hold +42.3 / +27.0 / +17.3 ps at SS / TT / FF in both modes, power 97.67 mW (clock 9.97, SRAMs 57.65, leakage 2.39), IR drop 1.29% VSS (9.1 mV), 1.11% VDD, wire 1.156 m; the audits of constrained, clocks, exceptions and sdc took 3,304 s; runs/signoff.csv renewed (Runs 64 to 69 and 80 to 93)"
102,2026-12-25,synth 92364 cells,3_3_place_gp,,,,,,,,,".ci/run with an empty HOME in a clean clone of dd251d8 (release 1.3), alongside run 101: synth, signoff-ci, check-scenarios, layout-ci, equiv, signoff-early and check-floorplan pass, ci: PASS in 14 min 50 s (Run 101: whole sign-off of release 1.3)"
101,2026-12-25,synth 92364 cells,7_eco,186.8,0,17.3,,0,106883,16039,,"make signoff SIGNOFF_RELEASE=1 in a clean clone of dd251d8 (release 1.3) with an empty build folder, 88 min 47 s: 7_eco.def SHA-256 301ff0f9... equal to run 92, SIGNOFF PASS with the release bars (31 passed, 3 not applicable, 3,986 s at -j 4, record 17 of 17), mutants 26 of 30 and 19 of 20, faults 3 of 3, rebuilt 7 of 7, func and shift audits at SS 43 and 46 min under patience 3; checks PASS in 932 s (Run 101: whole sign-off of release 1.3)"
103,2026-12-25,synth 92364 cells,7_eco,183.4,,17.1,,,,,,"release 1.3's layout (run 92) with its parasitics from OpenROAD's extraction of 7_eco.def, equal to sign-off's SPEF but for the date line, where the layout tool's read 5.3% more capacitance and 1.2% less resistance: make layout-extract, integration-figures, views-compare (3.5 ps), views-sdc-compare (0.9 ps), layout-timing, layout-census, layout-clock-slew all pass; port hold at FF +17.1 ps on feed_a_tdata[125] against sign-off's +17.3; setup at SS +183.4 ps; SRAM lead at FF 43.0 ps; the layout tool reads scan_out[2] hold +24.9 ps against sign-off's +49.2 (Run 103: the final layout's parasitics)"
104,2026-12-25,synth 92364 cells,7_eco,186.8,0,17.3,,0,106883,16039,,"make signoff SIGNOFF_RELEASE=1 in a clean clone of 42f5a2a (release 1.3.1) with an empty build folder, 75 min 0 s: 7_eco.def SHA-256 301ff0f9... equal to runs 92 and 101, 7_eco.spef from the sign-off extraction, SIGNOFF PASS with the release bars (31 passed, 3 not applicable, 3,475 s at -j 4, rebuilt 7 of 7 with the new timing models, record 17 of 17), mutants 26 of 30 and 19 of 20, faults 3 of 3, func and shift audits at SS 42 and 36 min; checks PASS in 647 s with check-extract-bad (Run 104: whole sign-off of release 1.3.1)"
105,2026-12-25,synth 92364 cells,3_3_place_gp,,,,,,,,,".ci/run with an empty HOME in a clean clone of 42f5a2a (release 1.3.1), alongside run 104: synth, signoff-ci, check-scenarios, layout-ci, equiv, signoff-early and check-floorplan pass, ci: PASS in 12 min 36 s (Run 104: whole sign-off of release 1.3.1)"
106,2026-12-25,synth 92364 cells,7_eco,,,,,,,,,"make layout-eco from 6_final.odb with the ECO extraction option at its default (layout): the three ECO passes in 127 s, routed DEF SHA-256 301ff0f9... equal to release 1.3's (Run 103: the final layout's parasitics)"
107,2026-12-25,synth 92364 cells,7_eco,172.7,,17.9,,,106629,16023,,"scratch build: the ECO passes from 6_final.odb with ECO_EXTRACTOR = signoff and a hold aim of 17 ps, 630 s; signoff --only slack,electrical both pass in 403 s: setup +172.7 ps at SS, hold +37.5 / +25.6 / +17.9 ps at SS / TT / FF, output hold +49.2 ps; 3,410 hold cells; not released (Run 103: the final layout's parasitics)"
108,2026-12-25,synth 92131 cells (revision 0x01),rev01,306.4,,35.2,,,,,,"make change-layout: revision 0x01's description applied to release 1.3's routed database, 17 spares and the high tie of ID[0] taken, 36 nets routed again on M1 to M7 in 2 min 22 s; the stage now judges on OpenROAD's extraction of the DEF (through the rerouted nets setup +306.4 ps at SS, hold +35.2 ps at FF; the layout tool's extraction +291.5 and +37.7) (Runs 108 to 115: revision 0x01)"
109,2026-12-25,synth 92131 cells (revision 0x01),rev01,184.3,,18.1,,0,,,,"signoff --only lock,frozen,equiv,rtl,routing,slack,electrical on signoff/mdd_rev01.toml: all pass in 19 min 51 s (Runs 108 to 115: revision 0x01)"
110,2026-12-25,synth 92131 cells (revision 0x01),rev01,,,,,,,,,"signoff --only design,bench,coverage with the change's testbench patch and twelve runs: bench 16 of 16, coverage 3 of 3, 103.14 Gb/s and 11 cycles, 1 min 8 s (Runs 108 to 115: revision 0x01)"
111,2026-12-25,synth 92131 cells (revision 0x01),rev01,,,,,,,,,"signoff --only mutants,gatesim: gatesim 24 of 24, mutants 26 of 30 and 18 of 20, the one mutant on the new logic caught, 18 min 56 s (Runs 108 to 115: revision 0x01)"
112,2026-12-25,synth 92131 cells (revision 0x01),rev01,,,,,,,,53.6,"make change-views (1 min 34 s), change-checks, change-views-checks and the change's bad inputs (4 min 46 s): all pass; models within 3.5 ps, constraints within 1.3 ps, 20 spare cells and ties taken, SRAM lead 43.0 ps, scan_out[2] hold at FF +38.1 ps in the layout tool (+24.9 in release 1.3.1) (Runs 108 to 115: revision 0x01)"
113,2026-12-26,synth 92131 cells (revision 0x01),rev01,184.3,,18.1,,0,,,,"make signoff-change SIGNOFF_RECORD=1: SIGNOFF PASS mdd-rev01, 31 passed, N/A antenna, levels, record; goals 8 of 8, fault caught by equiv; 15 figures written to runs/signoff.csv; 71 min 54 s at -j 4 (Runs 108 to 115: revision 0x01)"
114,2026-12-26,synth 92346 cells,3_3_place_gp,,,,,,,,,".ci/run with an empty HOME in a clean clone of c0e6f83, with change-ci: ci: PASS in 16 min 28 s (Runs 108 to 115: revision 0x01)"
115,2026-12-26,synth 92346 cells; revision 0x01 synth 92131 cells,7_eco and rev01,184.3,,18.1,,0,106883,16039,53.6,"make signoff SIGNOFF_RELEASE=1 in a clean clone of ceb13d6 with an empty build folder, 158 min 38 s: 7_eco.def SHA-256 301ff0f9... (release 1.3) and rev01.def c11a5ea5... (run 108); release 1.3 SIGNOFF PASS with the release bars (31 passed, 3,857 s at -j 4, record 17 of 17), checks PASS in 690 s; revision 0x01 SIGNOFF PASS with the release bars (32 passed, 3,925 s, record 17 of 17, goals 8 of 8, fault caught), change checks PASS in 322 s; worst new path +392.4 ps setup, +34.8 ps hold (Run 115: release 1.4)"
116,2026-12-26,synth 92346 cells,3_3_place_gp,,,,,,,,,".ci/run with an empty HOME in a clean clone of 26ece66 (the README and records of release 1.4), with change-ci: ci: PASS in 13 min 41 s (Run 115: release 1.4)"
117,2026-12-26,synth 92661 cells,7_eco,169.5,,17.7,148,0,106654,15946,53.5,"make build of release 1.5 (entry queue room 4 * EXTRACTORS, revision 0x01's logic in the RTL, ID 0x4D44_0102) on the floorplan and flow of release 1.3, 15 min at 6 threads: ECO hold 19.86 ps in the layout tool after round 0, 0 router violations, 7_eco.def SHA-256 230dbb3c...; a second make build after a comment change rebuilt the same netlist and DEF in 1 min 45 s; figures from sign-off run 118 and make checks run 123 (Runs 117 to 128: release 1.5)"
118,2026-12-26,synth 92661 cells,7_eco,169.5,,17.7,,0,,,,"signoff --only of the logic, layout and timing checks on run 117's layout: 18 passed (slack, electrical, clocks, sdc, constrained, exceptions, routing, rtl, equiv and the rest); power and ir could not run, since the workload run of that commit's testbench still expected ID 0x4D44_0100; setup +169.5 ps at SS, hold +40.1 / +27.9 / +17.7 ps at SS / TT / FF; 41 min at -j 4 (Runs 117 to 128: release 1.5)"
119,2026-12-26,synth 92661 cells,,,,,,,,,,"signoff --only lock,design,bench,coverage on release 1.5's testbench (revision 0x01's checks, queue_fill, the new feed_gbps and latency traffic): 16 of 16 bench items, coverage 3 of 3, feed_gbps 103.12, latency_cycles 12, 49 s (Runs 117 to 128: release 1.5)"
120,2026-12-26,synth 92661 cells,,,,,,,,,,"signoff --only mutants: 26 of 30 and 19 of 20 in control (102 and 110 proved equivalent), survivors 3, 9, 26, 28 and 101, 446 s (Runs 117 to 128: release 1.5)"
121,2026-12-26,synth 92661 cells,7_eco,,,,,,,,,"make integration-figures on run 117's layout: views, clock arrival, port timing, scan shift of mdd.v and the pin map (unchanged) (Runs 117 to 128: release 1.5)"
122,2026-12-26,synth 92661 cells,,,,,,,,,,"make -j 4 bench-rates at 39c2295: 168 runs of fourteen layouts at twelve rates and 32 runs of four classes after idle time, all passing, 35 s (Run 122: throughput and latency by layout class)"
123,2026-12-26,synth 92661 cells,7_eco,,,,,,,,53.5,"make checks on run 117's layout: every check passed, and checks-bad failed only in worst-paths-bad, which reads a whole sign-off run that had not been made; SRAM lead 48.7 ps, spares 3,144 unchanged over nine stages, farthest cell 16.2 um from a spare, models within 1.0 ps, constraints within 2.0 ps (Runs 117 to 128: release 1.5)"
124,2026-12-26,synth 92661 cells,7_eco,169.5,,17.7,,0,,16295,,"make signoff-full SIGNOFF_RECORD=1 on run 117's layout: SIGNOFF PASS mdd, 30 passed, N/A frozen, antenna, levels, record; 97.04 mW, IR 1.19% on VSS, clock power 9.93 mW; bench 16 of 16, feed_gbps 103.12, latency_cycles 12, coverage 99.0% / 98.8%, mutants 26 of 30 and 19 of 20, gatesim 24 of 24, faults 3 of 3, DRC and LVS pass; 15 figures written to runs/signoff.csv; 56 min at -j 4 (Runs 117 to 128: release 1.5)"
125,2026-12-26,synth 92661 cells,,,,,,,,,,"mutant proofs on release 1.5's RTL: make equiv-mutants MUTANTS='3 9' PASS (both equivalent from reset, 166 s); make equiv-mutants-walker: 28 and 101 equivalent, 26 undecided after 762 s (FAIL, 902 s); make prove-mutants PASS with 26 and 101 by k-induction (203 s); prove-mutants-bad and equiv-mutants-walker-bad fail as they should (Runs 117 to 128: release 1.5)"
126,2026-12-26,synth 92661 cells (trial revision),revision,170.3,,17.7,,0,,,,"make metal-eco-trial ECO_CHANGE=revision on release 1.5's layout in a copy of its build: first stopped in the router with no access point for revision_tiehi_0/H (five held M2 wires over the pin); with the stage freeing held nets within 0.05 um of the change's spare and tie pins, 1 touched net and 5 freed nets routed with 0 violations; signoff-metal-eco: frozen, equiv, routing, slack and electrical pass, setup +170.3 ps, hold +17.7 ps (Runs 117 to 128: release 1.5)"
127,2026-12-26,synth 92661 cells,3_3_place_gp,,,,,,,,,".ci/run with an empty HOME in a clean clone of b8496d9: synth, signoff-ci, check-scenarios, layout-ci, equiv, signoff-early and check-floorplan pass, ci: PASS in 12 min (Runs 117 to 128: release 1.5)"
128,2026-12-26,synth 92661 cells,7_eco,169.5,,17.7,,0,106654,16295,53.5,"make signoff SIGNOFF_RELEASE=1 in a clean clone of ece2ade with an empty build folder, 72 min 24 s: 7_eco.def SHA-256 230dbb3c... (run 117), SIGNOFF PASS with the release bars (31 passed, N/A frozen, antenna, levels; record 17 of 17 against run 124; 3,229 s at -j 4), checks PASS in 724 s (Runs 117 to 128: release 1.5)"
129,2026-12-26,synth 92661 cells,3_3_place_gp,,,,,,,,,".ci/run with an empty HOME in a clean clone of 2d408b2 (the README and records of release 1.5): ci: PASS in 11 min 51 s (Runs 117 to 128: release 1.5)"
130,2026-12-26,synth 92661 cells,,,,,,,,,,"signoff --only bench,goals with the latency figure taken over every record of the latency run: bench 16 of 16, bench_latency_cycles 15 against at most 13, open under its signoff/pending row (Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD)"
131,2026-12-26,synth 92661 cells,,,,,,,,,,"directed test of writes to CMD in a copy of the testbench outside the repository, not kept: 49,590 writes over 350 seeds with 4 to 40 instruments in one bank, 8 to 10 wait states, the command's own wait at most 3 clk cycles, always on the bank's read_ok; 616 reference-model errors in the runs with opcode 3 in traffic, two traced to the model (Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD)"
132,2026-12-26,synth 92661 cells,7_eco,169.5,,17.7,,0,,16295,,"signoff run at 0e2f05e on run 117's layout: SIGNOFF FAIL, 29 passed, goals open (bench_latency_cycles 15), record failed on bench_latency_cycles (15 recorded as 12); mutants 27 of 30 and 19 of 20 (Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD)"
133,2026-12-26,synth 92661 cells,,,,,,,,,,"make -j 6 bench-rates at 99b96b8: A and B copies on both feeds, 1,824 runs of nineteen layouts at twelve rates and seeds 1 to 8, and 32 runs after idle time, all passing, 3 min 56 s (Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD)"
134,2026-12-26,synth 92824 cells (walker attempt),,,,,,,,,,"walker attempt in simulation (second set of template words, word a of the next group read first; runs/40_walker_attempt.patch): latency_cycles 15 at seeds 1 to 4, changes to two-group templates 13 to 14, records over 13 cycles 240 to 125, feed_gbps 103.12; prove-mutants fails on 26 and 101; not taken (Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD)"
135,2026-12-26,synth 92661 cells,7_eco,,,,,,,,,"make checks at d6119a0 on run 117's layout: every check passed and every bad input failed as it should, bench-rates-bad's new cases included, 711 s (Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD)"
136,2026-12-26,synth 92661 cells,7_eco,169.5,,17.7,,0,,16295,,"make signoff-full SIGNOFF_RECORD=1 at d6119a0 on run 117's layout: SIGNOFF OPEN mdd, 29 passed, open goals (bench_latency_cycles 15 against 13, in signoff/pending), N/A frozen, antenna, levels, record; 15 figures written, only bench_latency_cycles moved (12 to 15); 97.04 mW, IR 1.19%; mutants 26 of 30 and 18 of 20, survivors 3, 9, 26, 28, 101, 110; 3,269 s (Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD)"
137,2026-12-26,synth 92661 cells,,,,,,,,,,"mutant proofs for run 136's survivors: make equiv-mutant-walker MUTANT=28 PASS (109 s), MUTANT=110 undecided (no relation for parent_left_count, 474 s); make prove-mutants PROVE_MUTANTS=110 PASS by k-induction (77 s); make prove-mutants with 26, 101 and 110 PASS (244 s) (Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD)"
138,2026-12-26,synth 92661 cells,3_3_place_gp,,,,,,,,,".ci/run with an empty HOME in a clean clone of 7c061ce: synth, signoff-ci (lock, design, bench, coverage, mutants), check-scenarios, layout-ci, equiv, signoff-early and check-floorplan pass, ci: PASS in 12 min 12 s (Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD)"
139,2026-12-26,synth 111190 cells (template copy),,,,,,,,,,"walker attempt in simulation and synthesis, every template held in flops (runs/41_template_copy.patch): latency_cycles 11 at seeds 1 to 4, no record over 13, feed_gbps 103.12, all 48 bench runs passing, line rate for every layout that changes template; synthesis 111,190 cells, 34,010 flops, standard cells 16,741 um2 (about 61.6% of the frozen core); prove-mutants, equiv-mutants-walker and check-branches fail on it; not laid out, not taken (Run 139: every template held in flops, in simulation and synthesis)"
140,2026-12-26,synth 92661 cells,3_3_place_gp,,,,,,,,,".ci/run with an empty HOME in a clean clone of e4b6dea (the second walker attempt's records and the pending row's new reason): synth, signoff-ci (lock, design, bench, coverage, mutants), check-scenarios, layout-ci, equiv, signoff-early and check-floorplan pass, ci: PASS in 13 min 35 s (Run 139: every template held in flops, in simulation and synthesis)"
