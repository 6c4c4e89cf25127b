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
