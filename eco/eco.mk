# A metal-only change of a release, kept beside the frozen design: eco/CHANGE/ holds its RTL patch, testbench patch,
# the testbench runs that it adds and its description. The patched copies, their synthesis and the change's layout
# live in the build folder only, so that the project's RTL, testbench and layout stay those of the release.
CHANGE ?= rev01
CHANGE_SOURCE = eco/$(CHANGE)
CHANGE_DIR = build/eco/$(CHANGE)
CHANGE_RTL_FILES = $(addprefix $(CHANGE_DIR)/,$(RTL_FILES))
CHANGE_BENCH_FILES = $(addprefix $(CHANGE_DIR)/,$(BENCH_FILES))
CHANGE_RESULTS = $(PNR_DIR)/results/asap7/mdd/$(CHANGE)
CHANGE_REPORTS = $(PNR_DIR)/reports/asap7/mdd/$(CHANGE)

.PHONY: change change-rtl change-sources change-synth change-layout change-design-bad

change: change-sources change-synth change-layout

# the patched copies; a copy is replaced only when its content moves
# $(1) folder, $(2) patch
change_patched = rm -rf $(CHANGE_DIR)/patched && mkdir -p $(CHANGE_DIR)/patched && cp -r $(1) $(CHANGE_DIR)/patched/ \
  && patch -s -d $(CHANGE_DIR)/patched -p1 --no-backup-if-mismatch < $(2) \
  && cd $(CHANGE_DIR)/patched && find $(1) -type f | while read file; do \
    mkdir -p ../$$(dirname $$file); cmp -s $$file ../$$file || cp $$file ../$$file; done

change-rtl:
	@test -s $(CHANGE_SOURCE)/rtl.patch || { echo "change: FAIL no $(CHANGE_SOURCE)/rtl.patch"; exit 1; }
	@$(call change_patched,rtl,$(abspath $(CHANGE_SOURCE))/rtl.patch)

change-sources: change-rtl
	@test -s $(CHANGE_SOURCE)/tb.patch -a -s $(CHANGE_SOURCE)/plusargs.txt \
	  || { echo "change: FAIL $(CHANGE_SOURCE) lacks tb.patch or plusargs.txt"; exit 1; }
	@$(call change_patched,tb,$(abspath $(CHANGE_SOURCE))/tb.patch)
	@$(PYTHON) scripts/change_design.py design.json --folder $(CHANGE_DIR) --plusargs $(CHANGE_SOURCE)/plusargs.txt \
	  -o $(CHANGE_DIR)/design.json.new
	@cmp -s $(CHANGE_DIR)/design.json.new $(CHANGE_DIR)/design.json || mv $(CHANGE_DIR)/design.json.new $(CHANGE_DIR)/design.json
	@rm -f $(CHANGE_DIR)/design.json.new

change-synth: change-rtl $(CELLS_DIR)/dont_use.txt
	$(MAKE) --no-print-directory synth SYN_DIR=$(CHANGE_DIR)/syn RTL_FILES="$(CHANGE_RTL_FILES)"

# The description is applied to the release's routed database; the layout is made again only when the content of
# the description, the stage's scripts or the release's routed DEF moves.
CHANGE_LAYOUT_INPUTS = $(CHANGE_SOURCE)/change.eco flow/metal_eco.tcl flow/extract.tcl scripts/metal_eco.py \
  $(LAYOUT_RESULTS)/7_eco.def
change-layout:
	@test -s $(LAYOUT_RESULTS)/7_eco.def || { echo "change: FAIL no routed release $(LAYOUT_RESULTS)/7_eco.def"; exit 1; }
	@mkdir -p $(CHANGE_DIR)
	@sha256sum $(CHANGE_LAYOUT_INPUTS) | sed 's| .*/| |' > $(CHANGE_DIR)/layout_inputs.txt
	@if cmp -s $(CHANGE_DIR)/layout_inputs.txt $(CHANGE_RESULTS)/layout_inputs.txt \
	  && test -s $(CHANGE_RESULTS)/$(CHANGE).gds; then \
	  echo "change: $(CHANGE) layout is up to date with its inputs"; \
	else \
	  $(MAKE) --no-print-directory layout-metal-eco ECO=$(CHANGE_SOURCE)/change.eco ECO_VARIANT=$(CHANGE) \
	    && cp $(CHANGE_DIR)/layout_inputs.txt $(CHANGE_RESULTS)/layout_inputs.txt; \
	fi

# a run list that drops one of the project's runs
CHANGE_DESIGN_BAD_DIR = $(CHECKS_DIR)/change_design_bad
change-design-bad: change-sources
	@mkdir -p $(CHANGE_DESIGN_BAD_DIR)
	! $(PYTHON) scripts/change_design.py design.json --folder $(CHANGE_DIR) --plusargs tests/eco/bad_plusargs.txt \
	  -o $(CHANGE_DESIGN_BAD_DIR)/design.json > $(CHANGE_DESIGN_BAD_DIR)/check.txt 2>&1
	grep -q "^change design: FAIL tests/eco/bad_plusargs.txt: +test=malformed does not keep the project's run +test=fabric_reset" \
	  $(CHANGE_DESIGN_BAD_DIR)/check.txt
	@echo "change-design-bad: the run list without the fabric reset run fails as it should"

# how far each taken spare reaches to the pins it drives
.PHONY: change-reach change-reach-bad
change-reach:
	@test -s $(CHANGE_RESULTS)/$(CHANGE).odb || { echo "change: FAIL no $(CHANGE_RESULTS)/$(CHANGE).odb"; exit 1; }
	@( export ECO_DB=$(abspath $(CHANGE_RESULTS))/$(CHANGE).odb ECO_SPARES=$(abspath $(CHANGE_REPORTS))/spares.txt; \
	  $(call layout_tool,eco_reach.tcl,$(CHANGE)) ) > $(CHANGE_REPORTS)/reach.txt 2>&1 \
	  || { tail -5 $(CHANGE_REPORTS)/reach.txt; exit 1; }
	@grep '^eco reach' $(CHANGE_REPORTS)/reach.txt

# a spare report that names an instance the layout lacks
change-reach-bad:
	@mkdir -p $(CHECKS_DIR)/change_reach_bad
	! ( export ECO_DB=$(abspath $(CHANGE_RESULTS))/$(CHANGE).odb ECO_SPARES=$(abspath tests/eco/bad_spares.txt); \
	  $(call layout_tool,eco_reach.tcl,$(CHANGE)) ) > $(CHECKS_DIR)/change_reach_bad/check.txt 2>&1
	grep -q "^eco reach: FAIL no instance spare_999_nand2_1" $(CHECKS_DIR)/change_reach_bad/check.txt
	@echo "change-reach-bad: the report naming a missing spare fails as it should"
