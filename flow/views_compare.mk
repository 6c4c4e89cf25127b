VIEWS_COMPARE_DIR ?= $(views_out)/compare
VIEWS_COMPARE_MODELS ?= $(views_out)
VIEWS_COMPARE_MODES ?= $(VIEWS_MODES)
VIEWS_COMPARE_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_COMPARE_TOLERANCE_PS ?= 10
VIEWS_SDC_COMPARE_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_SDC_COMPARE_TOLERANCE_PS ?= 3.5
VIEWS_SDC_COMPARE_CRPR ?= off
VIEWS_SDC_COMPARE_HANDOFF ?= $(views_out)

compare_dir = $(abspath $(VIEWS_COMPARE_DIR))
# $(1) script, $(2) log, $(3) settings
compare_session = ( export $(3); $(call layout_tool,$(1),$(VIEWS_STAGE)) ) > $(2) 2>&1 \
  || { tail -n 20 $(2); echo "views compare FAIL: $(2)"; exit 1; }
# $(1) mode, $(2) corner, $(3) constraints, $(4) output prefix, $(5) reconvergence credit on or off
compare_flat = $(call compare_session,views_flat.tcl,$(4).log,COMPARE_CORNER=$(2) COMPARE_SDC=$(3) \
  COMPARE_SPEF=$(views_out)/mdd_$(2).spef COMPARE_OUT=$(4) COMPARE_CRPR=$(5))

# the block flat against a top with its timing model, for each mode and corner
.PHONY: views-compare views-sdc-compare views-compare-bad views-sdc-compare-bad
views-compare:
	@test -n "$(PNR_EXE)" || { echo "views compare: PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(compare_dir)
	@for mode in $(VIEWS_COMPARE_MODES); do for corner in $(VIEWS_COMPARE_CORNERS); do \
	  model=$(abspath $(VIEWS_COMPARE_MODELS))/mdd_$${mode}_$$corner.lib; \
	  for input in $(views_out)/mdd_$$mode.sdc $(views_out)/mdd_$$corner.spef $$model; do \
	    test -s $$input || { echo "views compare FAIL: missing input $$input"; exit 1; }; \
	    test ! $(LAYOUT_RESULTS)/$(VIEWS_STAGE).odb -nt $$input || { echo "views compare FAIL: $$input is older than $(VIEWS_STAGE).odb"; exit 1; }; \
	  done; \
	  rm -f $(compare_dir)/flat_$${mode}_$$corner.* $(compare_dir)/model_$${mode}_$$corner.*; \
	  $(call compare_flat,$$mode,$$corner,$(views_out)/mdd_$$mode.sdc,$(compare_dir)/flat_$${mode}_$$corner,off); \
	  $(call compare_session,views_top.tcl,$(compare_dir)/model_$${mode}_$$corner.log,COMPARE_CORNER=$$corner \
	    COMPARE_SDC=$(views_out)/mdd_$$mode.sdc COMPARE_MODEL=$$model \
	    COMPARE_REFERENCE=$(compare_dir)/flat_$${mode}_$$corner.reference.tsv \
	    COMPARE_TOP_NETLIST=$(compare_dir)/top_$${mode}_$$corner.v COMPARE_OUT=$(compare_dir)/model_$${mode}_$$corner); \
	  grep -h "reference" $(compare_dir)/flat_$${mode}_$$corner.log; \
	done; done
	$(PYTHON) $(LAYOUT_ROOT)/scripts/views_compare.py models --dir $(compare_dir) --modes "$(VIEWS_COMPARE_MODES)" \
	  --corners "$(VIEWS_COMPARE_CORNERS)" --tolerance $(VIEWS_COMPARE_TOLERANCE_PS) --out $(compare_dir)/models.txt

# the project's constraints against the resolved hand-off constraints, on the flat block
views-sdc-compare:
	@test -n "$(PNR_EXE)" || { echo "views compare: PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(compare_dir)
	@for mode in $(VIEWS_COMPARE_MODES); do for corner in $(VIEWS_SDC_COMPARE_CORNERS); do \
	  handoff=$(abspath $(VIEWS_SDC_COMPARE_HANDOFF))/mdd_$$mode.sdc; \
	  test -s $$handoff || { echo "views compare FAIL: missing input $$handoff"; exit 1; }; \
	  rm -f $(compare_dir)/project_$${mode}_$$corner.* $(compare_dir)/handoff_$${mode}_$$corner.*; \
	  $(call compare_flat,$$mode,$$corner,$(LAYOUT_ROOT)/constraints/$$mode.sdc,$(compare_dir)/project_$${mode}_$$corner,$(VIEWS_SDC_COMPARE_CRPR)); \
	  $(call compare_flat,$$mode,$$corner,$$handoff,$(compare_dir)/handoff_$${mode}_$$corner,$(VIEWS_SDC_COMPARE_CRPR)); \
	done; done
	$(PYTHON) $(LAYOUT_ROOT)/scripts/views_compare.py sdc --dir $(compare_dir) --modes "$(VIEWS_COMPARE_MODES)" \
	  --corners "$(VIEWS_SDC_COMPARE_CORNERS)" --tolerance $(VIEWS_SDC_COMPARE_TOLERANCE_PS) --out $(compare_dir)/constraints.txt

# the fast model read as the slow one must fail
VIEWS_COMPARE_BAD_DIR = $(views_out)/compare_bad
views-compare-bad:
	rm -rf $(VIEWS_COMPARE_BAD_DIR)
	mkdir -p $(VIEWS_COMPARE_BAD_DIR)/models
	ln -s $(views_out)/mdd_func_fast.lib $(VIEWS_COMPARE_BAD_DIR)/models/mdd_func_slow.lib
	! $(MAKE) --no-print-directory views-compare VIEWS_COMPARE_MODES=func VIEWS_COMPARE_CORNERS=slow \
	  VIEWS_COMPARE_MODELS=$(VIEWS_COMPARE_BAD_DIR)/models VIEWS_COMPARE_DIR=$(VIEWS_COMPARE_BAD_DIR) \
	  > $(VIEWS_COMPARE_BAD_DIR)/check.txt 2>&1
	grep -q "^views compare FAIL: models, func slow .*: differs by" $(VIEWS_COMPARE_BAD_DIR)/check.txt
	@echo "views-compare-bad: the fast model read at the slow corner fails as it should"

# the shift constraints read as the functional ones must fail
views-sdc-compare-bad:
	rm -rf $(VIEWS_COMPARE_BAD_DIR)_sdc
	mkdir -p $(VIEWS_COMPARE_BAD_DIR)_sdc/handoff
	ln -s $(views_out)/mdd_shift.sdc $(VIEWS_COMPARE_BAD_DIR)_sdc/handoff/mdd_func.sdc
	! $(MAKE) --no-print-directory views-sdc-compare VIEWS_COMPARE_MODES=func VIEWS_SDC_COMPARE_CORNERS=slow \
	  VIEWS_SDC_COMPARE_HANDOFF=$(VIEWS_COMPARE_BAD_DIR)_sdc/handoff VIEWS_COMPARE_DIR=$(VIEWS_COMPARE_BAD_DIR)_sdc \
	  > $(VIEWS_COMPARE_BAD_DIR)_sdc/check.txt 2>&1
	grep -q "^views compare FAIL: constraints, func slow clock clk setup: differs by" $(VIEWS_COMPARE_BAD_DIR)_sdc/check.txt
	@echo "views-sdc-compare-bad: the shift constraints read as the functional ones fail as they should"
