PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CELLS_DIR = build/cells
SYN_DIR = build/syn
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

all: synth

include tools/tools.mk
-include flow/layout.mk
-include model/model.mk

.PHONY: all cells synth check-cells signoff-validate signoff-design clean-synth

# yield-approved cell list
cells: $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/dont_use.txt: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --out $(CELLS_DIR)

# synthesis
synth: $(SYN_DIR)/mdd.v $(SYN_DIR)/mdd.sdc $(SYN_DIR)/cells_check.txt

$(SYN_DIR)/mdd.v: $(RTL_FILES) design.json constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(CELLS_DIR)/dont_use.txt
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

# sign-off configuration
signoff-validate:
	signoff validate signoff/mdd.toml

signoff-design:
	signoff run signoff/mdd.toml -j 4 --only lock,design --out build/signoff-design

clean-synth:
	rm -rf $(SYN_DIR) $(CELLS_DIR)
