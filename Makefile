PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CELLS_DIR = build/cells
SYN_DIR = build/syn
CHECKS_DIR = build/checks
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

all:
	$(MAKE) --no-print-directory build
	$(MAKE) --no-print-directory checks

include tools/tools.mk
include tools/checks.mk
-include flow/layout.mk
-include model/model.mk

.PHONY: extractor-trial layout-size layout-spares check-spares-bad
.PHONY: all build checks cells synth check-cells check-cells-all signoff-validate signoff-design clean-synth
.PHONY: picture ci signoff signoff-ci signoff-early signoff-full check-floorplan equiv check-xprop check-scan check-xprop-bad check-scan-bad
.PHONY: check-scenarios check-scenarios-bad check-branches check-branches-bad
.PHONY: equiv-mutant equiv-mutants equiv-mutants-bad equiv-mutant-walker equiv-mutants-walker equiv-mutants-walker-bad
.PHONY: prove-mutants prove-mutants-bad prove-mutant-feed prove-mutant-feed-bad
.PHONY: check-cells-bad check-floorplan-bad check-clock-arrival-bad check-views-bad check-port-timing-bad check-extract-bad checks-bad

# results depend on copies of their sources that change only with their content, so that a checkout laid anew
# over an old build/ restarts nothing
.PHONY: content-always
content-always: ;
$(CELLS_DIR).inputs/%: % content-always
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@
$(SYN_DIR).inputs/%: % content-always
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@

# yield-approved cell list
cells: $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/dont_use.txt: $(CELLS_DIR).inputs/scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --out $(CELLS_DIR)

# synthesis
synth: $(SYN_DIR)/mdd.v $(SYN_DIR)/mdd.sdc $(SYN_DIR)/cells_check.txt

SYNTH_SOURCES = $(RTL_FILES) design.json constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk
$(SYN_DIR)/mdd.v: $(addprefix $(SYN_DIR).inputs/,$(SYNTH_SOURCES)) $(CELLS_DIR)/dont_use.txt
	rm -rf $(SYN_DIR)
	mkdir -p $(SYN_DIR)
	$(SYNTH_RUN) $(SYN_DIR) $(CELLS_DIR) constraints/func.sdc $(SYNTH_THREADS) $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep "FLOW-040" $(SYN_DIR)/synth.log

$(SYN_DIR)/mdd.sdc: constraints/func.sdc $(SYN_DIR)/mdd.v
	cp constraints/func.sdc $@

$(SYN_DIR)/cells_check.txt: $(SYN_DIR)/mdd.v scripts/check_cells.py
	$(PYTHON) scripts/check_cells.py $< --cells $(CELLS_DIR) --max-slvt-pct 25 --units $(SYN_DIR)/units.tsv \
	  --report $@.partial
	mv $@.partial $@

# cell list on any netlist or DEF: make check-cells DESIGN=build/pnr/...def
check-cells: $(CELLS_DIR)/dont_use.txt
	$(PYTHON) scripts/check_cells.py $(or $(DESIGN),$(SYN_DIR)/mdd.v) --cells $(CELLS_DIR) --max-slvt-pct 25

# every netlist of the flow and the routed DEF
LAYOUT_NETLIST_STAGES ?= 2_floorplan 3_3_place_gp 3_place 4_cts 5_route 6_final 7_1_eco 7_2_eco 7_eco
CELL_CHECK_DESIGNS = $(SYN_DIR)/mdd.v $(foreach stage,$(LAYOUT_NETLIST_STAGES),$(LAYOUT_RESULTS)/$(stage).v) \
  $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/7_eco.def

check-cells-all: $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(CHECKS_DIR)/cell_list
	@failed=""; for design in $(CELL_CHECK_DESIGNS); do \
	  log=$(CHECKS_DIR)/cell_list/$$(basename $$design).txt; \
	  if [ ! -f $$design ]; then echo "check-cells: FAIL no $$design"; failed="$$failed $$design"; continue; fi; \
	  $(PYTHON) scripts/check_cells.py $$design --cells $(CELLS_DIR) --max-slvt-pct 25 > $$log 2>&1 \
	    || failed="$$failed $$design"; \
	  echo "check-cells: $$design: $$(grep -h 'off the list\|SLVT\|CELLS' $$log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-cells: FAIL on$$failed"; exit 1; fi; echo "check-cells: PASS"

# the same check on the bad cell netlist and on the synthesized netlist with its logic moved to SLVT
CELLS_BAD_DIR = $(CHECKS_DIR)/cells_bad

check-cells-bad: $(CELLS_DIR)/dont_use.txt $(SYN_DIR)/mdd.v
	rm -rf $(CELLS_BAD_DIR)
	mkdir -p $(CELLS_BAD_DIR)
	! $(PYTHON) scripts/check_cells.py tests/cases/offlist_cells/netlist.v --cells $(CELLS_DIR) --max-slvt-pct 25 \
	  > $(CELLS_BAD_DIR)/offlist.txt 2>&1
	grep -q "^off the list 9 instances of 6 cells" $(CELLS_BAD_DIR)/offlist.txt
	$(PYTHON) tests/cases/bad_inputs/break_netlist.py slvt --netlist $(SYN_DIR)/mdd.v --out $(CELLS_BAD_DIR)/slvt.v
	! $(PYTHON) scripts/check_cells.py $(CELLS_BAD_DIR)/slvt.v --cells $(CELLS_DIR) --max-slvt-pct 25 \
	  > $(CELLS_BAD_DIR)/slvt.txt 2>&1
	grep -q "^SLVT share .* is over 25%" $(CELLS_BAD_DIR)/slvt.txt
	grep -q "^off the list 0 instances" $(CELLS_BAD_DIR)/slvt.txt
	@echo "check-cells-bad: the off-list cells and the SLVT share fail as they should"

# extractor trial: synthesis and the header-dense and workload runs at other extractor counts, with the flow's
# settings unchanged; the trial copies the RTL and changes only the top's default
TRIAL_COUNTS ?= 1 3
TRIAL_TESTS = header_dense workload
TRIAL_DIR = build/trial
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

extractor-trial: $(CELLS_DIR)/dont_use.txt
	@rm -f $(TRIAL_DIR)/summary.txt
	@for count in $(TRIAL_COUNTS); do \
	  dir=$(TRIAL_DIR)/x$$count; rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	  sed -i "s/parameter int EXTRACTORS = 2$$/parameter int EXTRACTORS = $$count/" $$dir/rtl/mdd.sv; \
	  grep -q "parameter int EXTRACTORS = $$count$$" $$dir/rtl/mdd.sv || { echo "trial: FAIL no EXTRACTORS default in mdd"; exit 1; }; \
	  files="$(addprefix $$dir/,$(RTL_FILES))"; \
	  $(MAKE) --no-print-directory synth SYN_DIR=$$dir/syn RTL_FILES="$$files" > $$dir/synth.log 2>&1 \
	    || { tail -5 $$dir/synth.log; echo "trial: FAIL synthesis at $$count"; exit 1; }; \
	  totals=$$(awk -F'\t' '$$1 == "all" { print $$2 " cells, " $$3 " flops" }' $$dir/syn/units.tsv); \
	  test -n "$$totals" || { echo "trial: FAIL no totals in $$dir/syn/units.tsv"; exit 1; }; \
	  for test in $(TRIAL_TESTS); do \
	    $(call sim_bench,$$test,$$files $(RTL_CELL_MODELS) $(BENCH_FILES)) > $$dir/$$test.log 2>&1; \
	    verdict=$$(grep -h "^BENCH " $$dir/$$test.log | tail -n 1); \
	    test -n "$$verdict" || { echo "trial: FAIL no verdict in $$dir/$$test.log"; exit 1; }; \
	    result=$$(grep -h "^test $$test:" $$dir/$$test.log | tail -n 1); \
	    echo "extractors $$count: $$totals; $$result; $$verdict" | tee -a $(TRIAL_DIR)/summary.txt; \
	  done; \
	done

# metal-only ECO trial on the routed release: the change's RTL patch applied to a copy of the RTL, synthesized
# into its own folder, and its description applied to the release by make layout-metal-eco
ECO_CHANGE ?= revision
ECO_TRIAL_DIR = build/eco/$(ECO_CHANGE)
ECO_TRIAL_FILES = $(addprefix $(ECO_TRIAL_DIR)/,$(RTL_FILES))

.PHONY: metal-eco-trial metal-eco-synth signoff-metal-eco metal-eco-bad
metal-eco-synth: $(CELLS_DIR)/dont_use.txt
	rm -rf $(ECO_TRIAL_DIR)
	mkdir -p $(ECO_TRIAL_DIR)/rtl
	cp rtl/*.sv $(ECO_TRIAL_DIR)/rtl/
	patch -d $(ECO_TRIAL_DIR) -p1 < tests/eco/$(ECO_CHANGE).patch
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_TRIAL_DIR)/syn RTL_FILES="$(ECO_TRIAL_FILES)" \
	  > $(ECO_TRIAL_DIR)/synth.log 2>&1 || { tail -5 $(ECO_TRIAL_DIR)/synth.log; exit 1; }

metal-eco-trial: metal-eco-synth
	$(MAKE) --no-print-directory layout-metal-eco ECO=tests/eco/$(ECO_CHANGE).eco ECO_VARIANT=$(ECO_CHANGE)

# sign-off of one trial change against the release it started from
signoff-metal-eco:
	signoff run signoff/mdd_metal_eco.toml -D change=$(ECO_CHANGE) -j $(SIGNOFF_JOBS) \
	  --only frozen,equiv,routing,slack,electrical --out build/signoff-eco-$(ECO_CHANGE)

# a description with an unknown action, and the revision change with the changeable layers cut to M1 and M2, under
# which its tie net's old wiring can't be taken up
ECO_BAD_DIR = $(CHECKS_DIR)/metal_eco_bad
metal-eco-bad:
	rm -rf $(ECO_BAD_DIR)
	mkdir -p $(ECO_BAD_DIR)
	! $(PYTHON) scripts/metal_eco.py plan tests/eco/bad_description.eco --out $(ECO_BAD_DIR)/plan.tcl \
	  > $(ECO_BAD_DIR)/plan.txt 2>&1
	grep -q "^metal eco: FAIL line 3: unknown action swap" $(ECO_BAD_DIR)/plan.txt
	! $(MAKE) --no-print-directory layout-metal-eco ECO=tests/eco/revision.eco ECO_VARIANT=bad_layers \
	  ECO_LAYERS="M1 V1 M2" > $(ECO_BAD_DIR)/layers.txt 2>&1
	grep -q "^metal eco: FAIL net .* has old wiring on [MV][0-9], which the ECO may not change" $(ECO_BAD_DIR)/layers.txt
	@echo "metal-eco-bad: the bad description and the cut layers fail as they should"

# the pin map of the committed abstract, for the integration notes
.PHONY: pinmap
pinmap:
	$(PYTHON) scripts/pin_map.py --lef views/mdd.lef --out doc/pinmap.csv

# the integration notes' figures of the views, clock arrival, port timing, scan and pins; the pin map reads the
# committed abstract, so a new one must be copied into views/ first
.PHONY: integration-figures
integration-figures:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory layout-clock-arrival
	$(MAKE) --no-print-directory layout-port-timing
	$(MAKE) --no-print-directory check-scan SCAN_NETLISTS=$(VIEWS_DIR)/mdd.v
	$(MAKE) --no-print-directory pinmap

# placed instances of the final layout by class, against the specification's size
layout-size:
	@test -s $(LAYOUT_RESULTS)/7_eco.def || { echo "layout-size: FAIL no $(LAYOUT_RESULTS)/7_eco.def"; exit 1; }
	$(PYTHON) scripts/placed_classes.py $(LAYOUT_RESULTS)/7_eco.def --report $(LAYOUT_REPORTS)/placed_classes.txt \
	  --lef $(LAYOUT_LEFS)

# spare cells and the revision's ties at each stage against the floorplan that placed them, and the distance from
# every standard cell to the nearest spare of each function on the routed layout
SPARE_STAGES = 2_floorplan 3_3_place_gp 3_place 4_cts 5_route 6_final 7_1_eco 7_2_eco 7_eco
layout-spares:
	@mkdir -p $(LAYOUT_REPORTS)
	$(PYTHON) scripts/spare_census.py --distances $(foreach stage,$(SPARE_STAGES),$(LAYOUT_RESULTS)/$(stage).def) \
	  > $(LAYOUT_REPORTS)/spares.txt 2>&1; status=$$?; cat $(LAYOUT_REPORTS)/spares.txt; exit $$status

# the routed DEF with one spare taken out and another moved
SPARES_BAD_DIR = $(CHECKS_DIR)/spares_bad

check-spares-bad: $(LAYOUT_RESULTS)/7_eco.def
	rm -rf $(SPARES_BAD_DIR)
	mkdir -p $(SPARES_BAD_DIR)
	sed -e '/^ *- spare_010_nand2_0 /d' -e 's/^\( *- spare_020_dff0 [^ ]* + FIXED ( \)[0-9]*/\1999999/' \
	  $(LAYOUT_RESULTS)/7_eco.def > $(SPARES_BAD_DIR)/7_eco.def
	! $(PYTHON) scripts/spare_census.py $(LAYOUT_RESULTS)/2_floorplan.def $(SPARES_BAD_DIR)/7_eco.def \
	  > $(SPARES_BAD_DIR)/check.txt 2>&1
	grep -q "^spare census: 7_eco: spare_010_nand2_0 is gone" $(SPARES_BAD_DIR)/check.txt
	grep -q "^spare census: 7_eco: spare_020_dff0 moved" $(SPARES_BAD_DIR)/check.txt
	@echo "check-spares-bad: the lost and the moved spare fail as they should"

# sign-off configuration
signoff-validate:
	signoff validate signoff/mdd.toml

signoff-design:
	signoff run signoff/mdd.toml -j 4 --only lock,design --out build/signoff-design

clean-synth:
	rm -rf $(SYN_DIR) $(CELLS_DIR)

# $(1) command, $(2) log, $(3) the testbench's verdict word; only exit 0 with a PASS line and no FAIL line passes
check_run = mkdir -p $(dir $(2)); ( $(1) ) > $(2) 2>&1; status=$$?; grep "^$(3) " $(2) | tail -n 24; \
  if [ $$status -ne 0 ] || ! grep -q "^$(3) PASS" $(2) || grep -q "^$(3) FAIL" $(2); then \
    grep -v "^$(3) " $(2) | tail -n 5; echo "$(3): FAIL (exit $$status, log $(2))"; exit 1; fi

# kit cell models for gate-level simulation, copied for each Vt at run time
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# the RTL instantiates the metal revision's tie cells
RTL_CELL_MODELS = $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
CELL_MODELS_DIR = $(CHECKS_DIR)/cell_models
CELL_MODELS = $(CELL_MODELS_DIR)/models.f

$(CELL_MODELS):
	rm -rf $(CELL_MODELS_DIR)
	mkdir -p $(CELL_MODELS_DIR)
	for file in $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v $(KIT_VERILOG)/empty.v; do \
	  for vt in R L SL; do \
	    copy=$(CELL_MODELS_DIR)/$${vt}_$$(basename $$file); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${vt}/g" $$file > $$copy || exit 1; \
	    echo $$copy >> $@.partial; \
	  done; \
	done
	mv $@.partial $@

# four-state reset check on the RTL and the synthesized netlist
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_TB = tb/checks/sram_check_pkg.sv tb/checks/fakeram7_256x32.sv tb/checks/fakeram7_256x34.sv tb/checks/xprop_tb.sv
XPROP_RTL ?= $(RTL_FILES)
XPROP_NETLIST ?= $(SYN_DIR)/mdd.v
# monitors bound into the testbench, each run's own
XPROP_RTL_PROBES ?=
XPROP_NETLIST_PROBES ?=

check-xprop: $(XPROP_NETLIST) $(CELL_MODELS)
	@status=0; \
	echo "check-xprop: RTL"; \
	( $(call check_run,$(call sim_four_state,xprop_tb,$(XPROP_RTL) $(RTL_CELL_MODELS) $(XPROP_TB) $(XPROP_RTL_PROBES)),$(XPROP_DIR)/rtl.log,XPROP) ) || status=1; \
	echo "check-xprop: $(XPROP_NETLIST)"; \
	( $(call check_run,$(call sim_netlist,xprop_tb,$$(cat $(CELL_MODELS)) $(XPROP_NETLIST) $(XPROP_TB) $(XPROP_NETLIST_PROBES)),$(XPROP_DIR)/netlist.log,XPROP) ) \
	  || status=1; \
	exit $$status

# the same check must fail on an RTL register that holds through reset and on a netlist flop without reset
XPROP_BAD_DIR = $(CHECKS_DIR)/xprop_bad

check-xprop-bad: $(SYN_DIR)/mdd.v $(CELL_MODELS)
	rm -rf $(XPROP_BAD_DIR)
	mkdir -p $(XPROP_BAD_DIR)
	cp -r rtl $(XPROP_BAD_DIR)/
	patch -s -p1 -d $(XPROP_BAD_DIR) < tests/cases/bad_inputs/rec_out_hold_in_reset.patch
	$(PYTHON) tests/cases/bad_inputs/break_netlist.py drop-reset --netlist $(SYN_DIR)/mdd.v --out $(XPROP_BAD_DIR)/netlist.v
	! $(MAKE) --no-print-directory check-xprop XPROP_DIR=$(XPROP_BAD_DIR) \
	  XPROP_RTL="$(addprefix $(XPROP_BAD_DIR)/,$(RTL_FILES))" XPROP_NETLIST=$(XPROP_BAD_DIR)/netlist.v
	grep -q "^XPROP rec_valid is " $(XPROP_BAD_DIR)/rtl.log
	grep -q "^XPROP rec_valid is " $(XPROP_BAD_DIR)/netlist.log
	@echo "check-xprop-bad: both bad inputs fail as they should"

# scan shift through every chain of the final netlists, before and after the ECO stage, in the layout's chain order
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_TB = tb/checks/sram_check_pkg.sv tb/checks/fakeram7_256x32.sv tb/checks/fakeram7_256x34.sv tb/checks/scan_tb.sv
SCAN_NETLISTS ?= $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/7_eco.v
SCAN_CHAINS ?= $(LAYOUT_REPORTS)/scan_chains.txt

check-scan: $(CELL_MODELS)
	@test -f $(SCAN_CHAINS) || { echo "check-scan: FAIL no chain report $(SCAN_CHAINS) (make layout-global-place)"; exit 1; }
	@rm -rf $(SCAN_DIR)
	@status=0; for netlist in $(SCAN_NETLISTS); do \
	  run=$(SCAN_DIR)/$$(basename $$netlist .v); \
	  echo "check-scan: $$netlist"; \
	  if [ ! -f $$netlist ]; then echo "check-scan: FAIL no netlist $$netlist (make layout-final layout-eco)"; status=1; continue; fi; \
	  $(PYTHON) scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $$netlist --out $$run/scan_chains.svh \
	    || { status=1; continue; }; \
	  ( $(call check_run,$(call sim_netlist,scan_tb,$$(cat $(CELL_MODELS)) $$netlist $(SCAN_TB),$$run),$$run/scan.log,SCAN) ) \
	    || status=1; \
	done; \
	exit $$status

# the same check on the final netlist with one chain cut
SCAN_BAD_DIR = $(CHECKS_DIR)/scan_bad

check-scan-bad: $(CELL_MODELS)
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	$(PYTHON) tests/cases/bad_inputs/break_netlist.py cut-chain --netlist $(firstword $(SCAN_NETLISTS)) \
	  --chains $(SCAN_CHAINS) --out $(SCAN_BAD_DIR)/netlist.v
	! $(MAKE) --no-print-directory check-scan SCAN_DIR=$(SCAN_BAD_DIR)/run SCAN_NETLISTS=$(SCAN_BAD_DIR)/netlist.v
	grep -q "the chain is shorter" $(SCAN_BAD_DIR)/run/netlist/scan.log
	@echo "check-scan-bad: the cut chain fails as it should"

# the models' counterexamples with the probes bound that count each scenario in the design; sign-off's bench runs
# the same test without them, because they reach inside the design
SCENARIO_DIR = $(CHECKS_DIR)/scenarios
SCENARIO_PROBES = tb/checks/scenario_probes.sv

SCENARIO_LOG = $(SCENARIO_DIR)/counterexamples.log

check-scenarios:
	@$(call check_run,$(call sim_bench,counterexamples $(SCENARIO_ARGS),$(RTL_FILES) $(RTL_CELL_MODELS) $(BENCH_FILES) \
	  $(SCENARIO_PROBES)),$(SCENARIO_LOG),BENCH)
	@test $$(grep -c ": counted [0-9]*$$" $(SCENARIO_LOG)) -eq 8 \
	  || { echo "check-scenarios: FAIL not every scenario was counted"; exit 1; }
	@grep ": counted [0-9]*$$" $(SCENARIO_LOG) | sed "s/^.*cycle [0-9]*: /check-scenarios: /"

# the same run with no scenario driven must fail on every probe
check-scenarios-bad:
	! $(MAKE) --no-print-directory check-scenarios SCENARIO_DIR=$(CHECKS_DIR)/scenarios_bad SCENARIO_ARGS=+scenario_off
	test $$(grep -c "the scenario never happened" $(CHECKS_DIR)/scenarios_bad/counterexamples.log) -eq 8
	@echo "check-scenarios-bad: all eight probes fail as they should"

# Every run of the bench on RTL, with assertions bound into the walker and the register block on the branches
# that no input reaches. The sign-off bench may not reach inside the design, so the assertions stay out of it.
BRANCH_DIR = $(CHECKS_DIR)/branches
BRANCH_CHECKS = tb/checks/branch_checks.sv
# a bench entry may hold more plusargs after its test, joined here by commas
BENCH_TESTS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=', 1)[1].replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

check-branches:
	@rm -rf $(BRANCH_DIR)
	@status=0; for test in $(BENCH_TESTS); do \
	  name=$${test%%,*}; echo "check-branches: $$name"; \
	  ( $(call check_run,$(call sim_bench,$$(echo $$test | tr , ' '),$(RTL_FILES) $(RTL_CELL_MODELS) $(BENCH_FILES) $(BRANCH_CHECKS)),$(BRANCH_DIR)/$$name.log,BENCH) ) \
	    || status=1; \
	done; \
	exit $$status

# each assertion with one signal forced into the state it rules out, and the malformed run with a drop switched off
BRANCH_BAD_DIR = $(CHECKS_DIR)/branches_bad

check-branches-bad:
	@rm -rf $(BRANCH_BAD_DIR)
	@mkdir -p $(BRANCH_BAD_DIR)
	@status=0; for fault in 1 2 3 4 5 6; do \
	  test=workload; \
	  case $$fault in \
	    1) says="verdict wait without the template word";; \
	    2) says="entries of an unverified template";; \
	    3) says="unused state code";; \
	    4) says="request at misaligned address";; \
	    *) says="a drop or successor loss was never reached"; test=malformed;; \
	  esac; \
	  log=$(BRANCH_BAD_DIR)/fault$$fault.log; \
	  if $(call sim_bench,$$test,$(RTL_FILES) $(RTL_CELL_MODELS) $(BENCH_FILES) $(BRANCH_CHECKS) tb/checks/branch_faults.sv) \
	    +branch_fault=$$fault > $$log 2>&1; then \
	    echo "check-branches-bad: FAIL fault $$fault passed ($$log)"; status=1; \
	  elif ! grep -q "$$says" $$log; then \
	    echo "check-branches-bad: FAIL fault $$fault failed without \"$$says\" ($$log)"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "check-branches-bad: every forced state fails as it should"

# equivalence of the CI flow's last netlist, after global placement with the chains stitched, and the RTL
EQUIV_NETLIST ?= $(LAYOUT_RESULTS)/3_3_place_gp.v
EQUIV_DIR = $(CHECKS_DIR)/equiv

$(LAYOUT_RESULTS)/3_3_place_gp.v: $(LAYOUT_RESULTS)/3_3_place_gp.odb

equiv: $(EQUIV_NETLIST) $(SYN_DIR)/mdd.v
	$(EQUIV_CHECK) --netlist $(EQUIV_NETLIST) --hints $(SYN_DIR)/hints --out $(EQUIV_DIR) \
	  --remove-port scan_out --hold scan_en=0

# survivors of the mutants check: each mutant is a patch of a copy of the RTL, and its netlist must prove equal
# to the unchanged RTL from reset
MUTANTS ?= 3 9 26 28 101
MUTANTS_DIR = build/mutants
MUTANT_CHECKS_DIR = $(CHECKS_DIR)/mutants

# $(1) mutant, $(2) folder of the patched copy
mutant_copy = test -f tests/mutants/mutant_$(1).patch || { echo "equiv-mutant: FAIL no patch for mutant '$(1)'"; exit 1; }; \
  rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/ && patch -s -p1 -d $(2) < tests/mutants/mutant_$(1).patch

equiv-mutant: $(CELLS_DIR)/dont_use.txt
	$(call mutant_copy,$(MUTANT),$(MUTANTS_DIR)/$(MUTANT))
	$(MAKE) --no-print-directory synth SYN_DIR=$(MUTANTS_DIR)/$(MUTANT)/syn \
	  RTL_FILES="$(addprefix $(MUTANTS_DIR)/$(MUTANT)/,$(RTL_FILES))" > $(MUTANTS_DIR)/$(MUTANT)/synth.log 2>&1 \
	  || { tail -5 $(MUTANTS_DIR)/$(MUTANT)/synth.log; echo "equiv-mutant: FAIL synthesis of mutant $(MUTANT)"; exit 1; }
	$(EQUIV_MUTANT_CHECK) --netlist $(MUTANTS_DIR)/$(MUTANT)/syn/mdd.v --hints $(MUTANTS_DIR)/$(MUTANT)/syn/hints \
	  --out $(MUTANT_CHECKS_DIR)/$(MUTANT)

equiv-mutants: $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(MUTANT_CHECKS_DIR)
	@failed=""; for mutant in $(MUTANTS); do \
	  log=$(MUTANT_CHECKS_DIR)/mutant_$$mutant.log; \
	  $(MAKE) --no-print-directory equiv-mutant MUTANT=$$mutant > $$log 2>&1 || failed="$$failed $$mutant"; \
	  echo "equiv-mutants: mutant $$mutant: $$(grep -h '^equiv: ' $$log | tail -n 3 | cut -c 1-160 | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "equiv-mutants: FAIL on mutants$$failed"; exit 1; fi; echo "equiv-mutants: PASS"

# a walker mutant at the walker's own ports, every input free, so that a proof holds wherever the walker sits
WALKER_MUTANTS ?= 26 28 101

equiv-mutant-walker:
	$(call mutant_copy,$(MUTANT),$(MUTANTS_DIR)/walker_$(MUTANT))
	$(EQUIV_MUTANT_CHECK) --unit msg_walker --unit-source $(MUTANTS_DIR)/walker_$(MUTANT)/rtl/msg_walker.sv \
	  --unit-parameter MUTANT=1 --unit-clock clk --unit-reset reset=1 --out $(MUTANT_CHECKS_DIR)/walker_$(MUTANT)

equiv-mutants-walker:
	@mkdir -p $(MUTANT_CHECKS_DIR)
	@failed=""; for mutant in $(WALKER_MUTANTS); do \
	  log=$(MUTANT_CHECKS_DIR)/walker_$$mutant.log; \
	  $(MAKE) --no-print-directory equiv-mutant-walker MUTANT=$$mutant > $$log 2>&1 || failed="$$failed $$mutant"; \
	  echo "equiv-mutants-walker: mutant $$mutant: $$(grep -h '^equiv: ' $$log | tail -n 3 | cut -c 1-160 | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "equiv-mutants-walker: FAIL on mutants$$failed"; exit 1; fi; echo "equiv-mutants-walker: PASS"

# the walker proof on a walker mutant that the bench kills must end not equivalent
WALKER_MUTANT_BAD ?= 29
equiv-mutants-walker-bad:
	rm -rf $(MUTANTS_BAD_DIR)/walker_$(WALKER_MUTANT_BAD)
	mkdir -p $(MUTANTS_BAD_DIR)
	! $(MAKE) --no-print-directory equiv-mutant-walker MUTANT=$(WALKER_MUTANT_BAD) MUTANT_CHECKS_DIR=$(MUTANTS_BAD_DIR) \
	  > $(MUTANTS_BAD_DIR)/walker_$(WALKER_MUTANT_BAD).log 2>&1
	grep "^equiv: " $(MUTANTS_BAD_DIR)/walker_$(WALKER_MUTANT_BAD).log
	grep -q "^equiv: FAIL .* exit 1: not equivalent" $(MUTANTS_BAD_DIR)/walker_$(WALKER_MUTANT_BAD).log
	@echo "equiv-mutants-walker-bad: mutant $(WALKER_MUTANT_BAD) is not equivalent at the walker's ports, as it should be"

# walker invariants and walker mutants proved with SymbiYosys from one cycle of reset, every input free.
# a proof passes, and a counterexample, a timeout or an error fails.
MUTANT_PROOFS_DIR = $(CHECKS_DIR)/mutant_proofs
PROVE_MUTANTS ?= 26 101 110
PROVE_MUTANT_BAD ?= 29
PROVE_MUTANT_DROP ?= 26
PROVE_MUTANT_FEED ?= 26

# $(1) mutant: its patched walker, renamed so that it sits beside the unchanged one
walker_mutant_source = $(call mutant_copy,$(1),$(MUTANTS_DIR)/proof_$(1)); mkdir -p $(MUTANT_PROOFS_DIR)/source; \
  sed 's/^module msg_walker \#(/module msg_walker_mutant \#(/' $(MUTANTS_DIR)/proof_$(1)/rtl/msg_walker.sv \
  > $(MUTANT_PROOFS_DIR)/source/msg_walker_mutant.sv

# $(1) mutant: its feed front around the renamed walker, with the schema RAM of the reference copy
feed_mutant_source = $(call walker_mutant_source,$(1)); \
  sed -e 's/^module feed_front$$/module feed_front_mutant/' -e 's/^  msg_walker \#(/  msg_walker_mutant \#(/' \
  -e 's/^  sram_schema u_schema (/  sram_schema_shared u_schema (/' \
  -e 's/^  feed_in u_feed_in (/  feed_in_shared u_feed_in (/' $(MUTANTS_DIR)/proof_$(1)/rtl/feed_front.sv \
  > $(MUTANT_PROOFS_DIR)/source/feed_front_mutant.sv; \
  grep -q "^module feed_front_mutant" $(MUTANT_PROOFS_DIR)/source/feed_front_mutant.sv && \
  grep -q "^  msg_walker_mutant \#(" $(MUTANT_PROOFS_DIR)/source/feed_front_mutant.sv && \
  grep -q "^  sram_schema_shared u_schema (" $(MUTANT_PROOFS_DIR)/source/feed_front_mutant.sv && \
  grep -q "^  feed_in_shared u_feed_in (" $(MUTANT_PROOFS_DIR)/source/feed_front_mutant.sv || \
  { echo "feed_mutant_source: FAIL renaming the feed front of mutant $(1)"; exit 1; }

# $(1) task, $(2) run folder
mutant_proof = sby -f -d $(2) tests/formal/mutant_proofs.sby $(1) > $(2).log 2>&1; \
  grep -h "summary: engine_0\|DONE" $(2).log | sed 's/^SBY [0-9:]* //'

prove-mutants:
	@mkdir -p $(MUTANT_PROOFS_DIR)
	@failed=""; \
	$(call mutant_proof,entries,$(MUTANT_PROOFS_DIR)/entries); \
	grep -q "DONE (PASS, rc=0)" $(MUTANT_PROOFS_DIR)/entries.log || failed="$$failed entries"; \
	for mutant in $(PROVE_MUTANTS); do \
	  $(call walker_mutant_source,$$mutant); \
	  $(call mutant_proof,mutant,$(MUTANT_PROOFS_DIR)/mutant_$$mutant); \
	  grep -q "DONE (PASS, rc=0)" $(MUTANT_PROOFS_DIR)/mutant_$$mutant.log || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "prove-mutants: FAIL on$$failed"; exit 1; fi; echo "prove-mutants: PASS"

# mutant 26 at feed_front: both copies whole, the schema RAM shared, every output compared
prove-mutant-feed:
	@mkdir -p $(MUTANT_PROOFS_DIR)
	@$(call feed_mutant_source,$(PROVE_MUTANT_FEED)); \
	$(call mutant_proof,mutant_feed,$(MUTANT_PROOFS_DIR)/feed_$(PROVE_MUTANT_FEED)); \
	grep -q "DONE (PASS, rc=0)" $(MUTANT_PROOFS_DIR)/feed_$(PROVE_MUTANT_FEED).log \
	  || { echo "prove-mutant-feed: FAIL on $(PROVE_MUTANT_FEED)"; exit 1; }; echo "prove-mutant-feed: PASS"

# the feed-level miter on a walker mutant that the bench kills must fail. the feed front's active is registered
# after reset, so the base case is taken to cycle 5 to reach the cycle where the walkers part
prove-mutant-feed-bad:
	@mkdir -p $(MUTANT_PROOFS_DIR)
	$(call feed_mutant_source,$(PROVE_MUTANT_BAD))
	$(call mutant_proof,mutant_feed_deep,$(MUTANT_PROOFS_DIR)/feed_$(PROVE_MUTANT_BAD))
	grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOFS_DIR)/feed_$(PROVE_MUTANT_BAD).log
	grep "failed assertion" $(MUTANT_PROOFS_DIR)/feed_$(PROVE_MUTANT_BAD).log | sed 's/^SBY [0-9:]* //'
	@echo "prove-mutant-feed-bad: mutant $(PROVE_MUTANT_BAD) fails at the feed front, as it should"

# must all fail: the invariant asked of S_GHDR, where verified can be low, a walker mutant that the bench kills
# (at an output), and the walkers' positions asked equal in S_DROP too, where mutant 26 moves them
prove-mutants-bad:
	@mkdir -p $(MUTANT_PROOFS_DIR)
	$(call mutant_proof,entries_ghdr,$(MUTANT_PROOFS_DIR)/entries_ghdr)
	grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOFS_DIR)/entries_ghdr.log
	$(call walker_mutant_source,$(PROVE_MUTANT_BAD))
	$(call mutant_proof,mutant,$(MUTANT_PROOFS_DIR)/mutant_$(PROVE_MUTANT_BAD))
	grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOFS_DIR)/mutant_$(PROVE_MUTANT_BAD).log
	grep "failed assertion" $(MUTANT_PROOFS_DIR)/mutant_$(PROVE_MUTANT_BAD).log | sed 's/^SBY [0-9:]* //'
	grep -q "failed assertion walker_miter.busy " $(MUTANT_PROOFS_DIR)/mutant_$(PROVE_MUTANT_BAD).log
	$(call walker_mutant_source,$(PROVE_MUTANT_DROP))
	$(call mutant_proof,mutant_position,$(MUTANT_PROOFS_DIR)/position_$(PROVE_MUTANT_DROP))
	grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOFS_DIR)/position_$(PROVE_MUTANT_DROP).log
	grep "failed assertion" $(MUTANT_PROOFS_DIR)/position_$(PROVE_MUTANT_DROP).log | sed 's/^SBY [0-9:]* //'
	grep -q "failed assertion walker_miter.same_position .* step " $(MUTANT_PROOFS_DIR)/position_$(PROVE_MUTANT_DROP).log
	@echo "prove-mutants-bad: the three bad inputs fail as they should"

# the same proof on a mutant that the bench kills must end not equivalent
MUTANT_BAD ?= 0
MUTANTS_BAD_DIR = $(CHECKS_DIR)/mutants_bad

equiv-mutants-bad: $(CELLS_DIR)/dont_use.txt
	rm -rf $(MUTANTS_BAD_DIR)
	mkdir -p $(MUTANTS_BAD_DIR)
	! $(MAKE) --no-print-directory equiv-mutant MUTANT=$(MUTANT_BAD) MUTANT_CHECKS_DIR=$(MUTANTS_BAD_DIR) \
	  > $(MUTANTS_BAD_DIR)/mutant_$(MUTANT_BAD).log 2>&1
	grep "^equiv: " $(MUTANTS_BAD_DIR)/mutant_$(MUTANT_BAD).log
	grep -q "^equiv: FAIL .* exit 1: not equivalent" $(MUTANTS_BAD_DIR)/mutant_$(MUTANT_BAD).log
	@echo "equiv-mutants-bad: mutant $(MUTANT_BAD) is not equivalent, as it should be"

# CI: sources, bench, layout through global placement, equivalence, early sign-off on the placed DEF
SIGNOFF_JOBS ?= 4
# mutants run in CI since the first landing whose bench passes, coverage since RTL freeze
SIGNOFF_CI_MUTANTS ?= 1
comma := ,
SIGNOFF_CI_CHECKS = lock,design,bench,coverage$(if $(SIGNOFF_CI_MUTANTS),$(comma)mutants)
SIGNOFF_CI_OUT = build/signoff-ci
SIGNOFF_EARLY_OUT = build/signoff-ci-early
SIGNOFF_EARLY_INPUT ?= $(LAYOUT_RESULTS)/3_3_place_gp.def

signoff-ci:
	signoff run signoff/mdd.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_OUT)

signoff-early: $(SIGNOFF_EARLY_INPUT)
	signoff run signoff/mdd.toml -j $(SIGNOFF_JOBS) --early $(SIGNOFF_EARLY_INPUT) --out $(SIGNOFF_EARLY_OUT)

$(LAYOUT_RESULTS)/3_3_place_gp.def: $(LAYOUT_RESULTS)/3_3_place_gp.odb

# floorplan and scan targets on the placed design; layout-ci runs the same script only when its own checks pass
check-floorplan: $(LAYOUT_RESULTS)/3_3_place_gp.def
	$(LAYOUT_CHECK) --def $(LAYOUT_RESULTS)/3_3_place_gp.def

# the floorplan check on a widened core with a feed pin on the north edge
FLOORPLAN_BAD_DIR = $(CHECKS_DIR)/floorplan_bad

check-floorplan-bad: $(LAYOUT_RESULTS)/3_3_place_gp.def
	rm -rf $(FLOORPLAN_BAD_DIR)
	mkdir -p $(FLOORPLAN_BAD_DIR)
	$(PYTHON) tests/cases/bad_inputs/break_floorplan.py --geometry $(LAYOUT_GEOMETRY)/floorplan.json \
	  --def $(LAYOUT_RESULTS)/3_3_place_gp.def --out $(FLOORPLAN_BAD_DIR)
	! $(PYTHON) scripts/check_floorplan.py --geometry $(FLOORPLAN_BAD_DIR)/floorplan.json --config flow/config.mk \
	  --limits signoff/mdd.limits.toml --lef $(LAYOUT_LEFS) --def $(FLOORPLAN_BAD_DIR)/placed.def \
	  > $(FLOORPLAN_BAD_DIR)/check.txt 2>&1
	grep -q "^FAIL outline" $(FLOORPLAN_BAD_DIR)/check.txt
	grep -q "^FAIL utilization" $(FLOORPLAN_BAD_DIR)/check.txt
	grep -q "^FAIL pins feed_a: .* off the south edge" $(FLOORPLAN_BAD_DIR)/check.txt
	@echo "check-floorplan-bad: outline, utilization and pin side fail as they should"

# the clock arrival check on the final layout with every SRAM clocked from a register's leaf net
CLOCK_BAD_DIR = $(CHECKS_DIR)/clock_bad

check-clock-arrival-bad: $(LAYOUT_RESULTS)/7_eco.odb
	rm -rf $(CLOCK_BAD_DIR)
	mkdir -p $(CLOCK_BAD_DIR)/results
	cd $(CLOCK_BAD_DIR) && LAYOUT_RESULTS=$(abspath $(LAYOUT_RESULTS)) BAD_RESULTS=results \
	  $(PNR_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit $(CURDIR)/tests/cases/bad_inputs/late_sram_clock.tcl > late_sram_clock.log 2>&1
	ln -s $(abspath $(LAYOUT_RESULTS))/7_eco.spef $(CLOCK_BAD_DIR)/results/7_eco.spef
	! $(MAKE) --no-print-directory layout-clock-arrival LAYOUT_RESULTS=$(CLOCK_BAD_DIR)/results \
	  LAYOUT_REPORTS=$(CLOCK_BAD_DIR) > $(CLOCK_BAD_DIR)/check.txt 2>&1
	grep -q "^clock arrival FAIL: fast corner, 18 SRAMs" $(CLOCK_BAD_DIR)/check.txt
	@echo "check-clock-arrival-bad: the late SRAM clocks fail as they should"

# the views' netlist check on the netlist with its taps, decap and fill given as the one without them, and the
# Vt count check on the counts of the final stage against the DEF of the stage before the ECO
VIEWS_BAD_DIR = $(CHECKS_DIR)/views_bad

check-views-bad: $(CELLS_DIR)/dont_use.txt
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	test -s $(VIEWS_DIR)/mdd_physical.v -a -s $(VIEWS_DIR)/vt_counts.tsv || { echo "check-views-bad: FAIL run make views first"; exit 1; }
	! ( export VIEWS_NETLIST=$(abspath $(VIEWS_DIR))/mdd_physical.v VIEWS_SUPPLY=0 VIEWS_PHYSICAL=0; \
	  $(call layout_tool,views_netlist.tcl,$(VIEWS_STAGE)) ) > $(VIEWS_BAD_DIR)/netlist.log 2>&1
	grep -q "^views FAIL: [0-9]* physical-only instances in .*mdd_physical.v$$" $(VIEWS_BAD_DIR)/netlist.log
	! $(PYTHON) scripts/check_vt_counts.py $(LAYOUT_RESULTS)/6_final.def --cells $(CELLS_DIR) \
	  --vt-counts $(VIEWS_DIR)/vt_counts.tsv --cell-counts $(VIEWS_DIR)/cells.tsv > $(VIEWS_BAD_DIR)/vt_counts.txt 2>&1
	grep -q "^vt counts FAIL: [0-9]* figures differ" $(VIEWS_BAD_DIR)/vt_counts.txt
	@echo "check-views-bad: the physical cells in the logic netlist and the counts of another stage fail as they should"

# the port timing report on the functional constraints without their port delays
PORT_TIMING_BAD_DIR = $(CHECKS_DIR)/port_timing_bad

check-port-timing-bad: $(LAYOUT_RESULTS)/7_eco.odb
	rm -rf $(PORT_TIMING_BAD_DIR)
	mkdir -p $(PORT_TIMING_BAD_DIR)
	sed '/set_input_delay\|set_output_delay/d' constraints/func.sdc > $(PORT_TIMING_BAD_DIR)/func.sdc
	! $(MAKE) --no-print-directory layout-port-timing LAYOUT_PORT_TIMING_MODES=func \
	  LAYOUT_PORT_TIMING_SDC=$(abspath $(PORT_TIMING_BAD_DIR))/func.sdc LAYOUT_REPORTS=$(abspath $(PORT_TIMING_BAD_DIR)) \
	  > $(PORT_TIMING_BAD_DIR)/check.txt 2>&1
	grep -q "^port timing FAIL: 10 port groups without a timed path in func at the fast corner" $(PORT_TIMING_BAD_DIR)/check.txt
	@echo "check-port-timing-bad: the ports without delays fail as they should"

# the final extraction with layer settings that give the cut layers no resistance
EXTRACT_BAD_DIR = $(CHECKS_DIR)/extract_bad

check-extract-bad: $(LAYOUT_RESULTS)/7_eco.odb
	rm -rf $(EXTRACT_BAD_DIR)
	mkdir -p $(EXTRACT_BAD_DIR)
	grep -v -- '-via' $(FLOW_HOME)/platforms/asap7/setRC.tcl > $(EXTRACT_BAD_DIR)/rc.tcl
	! ( $(call layout_extract_with,$(abspath $(EXTRACT_BAD_DIR))/rc.tcl,$(abspath $(EXTRACT_BAD_DIR))/7_eco.spef) ) \
	  > $(EXTRACT_BAD_DIR)/check.txt 2>&1
	grep -q "^extract FAIL: cut layer V1 has no resistance" $(EXTRACT_BAD_DIR)/check.txt
	test ! -e $(EXTRACT_BAD_DIR)/7_eco.spef
	@echo "check-extract-bad: the cut layers without resistance fail as they should"

# every project check on its bad input
BAD_INPUT_CHECKS ?= check-extract-bad check-xprop-bad check-scan-bad check-branches-bad check-cells-bad check-floorplan-bad check-clock-arrival-bad \
  check-views-bad check-port-timing-bad check-scenarios-bad trial-top-bad views-compare-bad views-sdc-compare-bad prove-mutants-bad \
  check-spares-bad metal-eco-bad worst-paths-bad bench-rates-bad

checks-bad:
	@failed=""; for step in $(BAD_INPUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-bad: FAIL in$$failed"; exit 1; fi; \
	echo "checks-bad: PASS"

# every step runs even after one has failed, so that one CI run shows all that fails
CI_STEPS ?= synth signoff-ci check-scenarios layout-ci equiv signoff-early check-floorplan

ci:
	@failed=""; for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL in$$failed"; exit 1; fi; \
	echo "ci: PASS"

# every result from the committed files: netlists, layout to GDS with its ECO stage, and the project's checks
LAYOUT_BUILD_TARGETS ?= layout-final layout-eco layout-gds views
LAYOUT_SIGNOFF_CHECKS ?= layout-ci layout-check layout-clock-slew layout-clock-arrival layout-port-timing layout-size \
  layout-spares
CHECK_TARGETS ?= equiv check-scan check-xprop check-scenarios check-branches prove-mutants check-cells-all $(LAYOUT_SIGNOFF_CHECKS) trial-top \
  views-compare views-sdc-compare checks-bad
SIGNOFF_FULL_OUT = build/signoff-full

build: synth
	$(MAKE) --no-print-directory $(LAYOUT_BUILD_TARGETS)

checks:
	@failed=""; for step in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL in$$failed"; exit 1; fi; \
	echo "checks: PASS"

# SIGNOFF_RECORD=1 writes the run's main figures to runs/signoff.csv, which is then committed; SIGNOFF_RELEASE=1 adds the release bars.
# The sign-off command takes the two only in runs of their own, since a release compares its figures with the record.
signoff-full:
	@test -z "$(SIGNOFF_RECORD)" -o -z "$(SIGNOFF_RELEASE)" || { echo "signoff: record and release need runs of their own"; exit 1; }
	signoff run signoff/mdd.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release) --out $(SIGNOFF_FULL_OUT)

# outside CI: the whole rebuild, then the sign-off command and the project's own scripts
signoff: build
	@failed=""; for step in signoff-full checks; do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "signoff: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# the README's picture: the placed design of the current layout, scaled down
picture:
	$(MAKE) --no-print-directory layout-picture LAYOUT_PICTURE_STAGE=3_3_place_gp LAYOUT_PICTURE_WIDTH=1600
	convert build/pnr/mdd_3_3_place_gp.png -resize 640x -colors 32 runs/mdd_layout.png
	$(MAKE) --no-print-directory layout-picture LAYOUT_PICTURE_STAGE=7_eco LAYOUT_PICTURE_WIDTH=1600
	convert build/pnr/mdd_7_eco.png -resize 640x -colors 32 runs/mdd_7_eco.png

# worst timing paths of a sign-off run
include flow/paths.mk

# offered rate and latency of each layout class
include tb/rates.mk
