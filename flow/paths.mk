PATHS_DIR = build/paths
RUN ?= build/signoff-full
CELLS ?=
PATHS_OUT = $(PATHS_DIR)/$(notdir $(abspath $(RUN)))

.PHONY: worst-paths worst-paths-bad

# worst setup and hold paths of a sign-off run, and through the instances of CELLS if given
worst-paths: $(CELLS)
	@test -d $(RUN)/timing || { echo "worst-paths: FAIL no timing folder in $(RUN)"; exit 1; }
	@mkdir -p $(PATHS_OUT)
	@rm -f $(PATHS_OUT)/paths.rst
	$(PYTHON) scripts/worst_paths.py $(RUN) $(if $(CELLS),--cells $(CELLS)) --work $(PATHS_OUT) \
	  --out $(PATHS_OUT)/paths.rst

# a change's new cells: the spares that its layout took and the revision ties that its description connects
$(PATHS_DIR)/%_cells.txt: $(PNR_DIR)/reports/asap7/mdd/%/spares.txt eco/%/change.eco
	@mkdir -p $(dir $@)
	@{ sed -n 's/^spare: .* on \(spare_[^,]*\),.*/\1/p' $<; \
	  grep -o 'revision_tie[a-z]*_[0-9]*' eco/$*/change.eco | sort -u; } > $@.new
	@test -s $@.new || { echo "worst-paths: FAIL no new cells in $< or eco/$*/change.eco"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# A copy of the run's functional SS setup report is cut inside its sixth path, and another loses one line of a
# path. The other reports are linked in as they are, so each copy must be refused on its own.
PATHS_BAD_DIR = $(PATHS_DIR)/bad
PATHS_BAD_CASES = cut damaged
worst-paths-bad:
	@test -s $(RUN)/timing/func/SS/setup.rpt \
	  || { echo "worst-paths-bad: FAIL no $(RUN)/timing/func/SS/setup.rpt"; exit 1; }
	rm -rf $(PATHS_BAD_DIR)
	for case in $(PATHS_BAD_CASES); do \
	  for mode in func shift; do for corner in SS FF; do \
	    mkdir -p $(PATHS_BAD_DIR)/$$case/timing/$$mode/$$corner; \
	    for report in setup.rpt hold.rpt; do \
	      ln -s $(abspath $(RUN))/timing/$$mode/$$corner/$$report $(PATHS_BAD_DIR)/$$case/timing/$$mode/$$corner/; \
	    done; \
	  done; done; \
	  rm $(PATHS_BAD_DIR)/$$case/timing/func/SS/setup.rpt; \
	done
	awk '/^Startpoint:/ { paths++ } paths == 6 && /data arrival time/ { exit } { print }' \
	  $(RUN)/timing/func/SS/setup.rpt > $(PATHS_BAD_DIR)/cut/timing/func/SS/setup.rpt
	awk '/^Startpoint:/ { paths++ } paths == 6 && / \^ / && !dropped { dropped = 1; next } { print }' \
	  $(RUN)/timing/func/SS/setup.rpt > $(PATHS_BAD_DIR)/damaged/timing/func/SS/setup.rpt
	! $(PYTHON) scripts/worst_paths.py $(PATHS_BAD_DIR)/cut > $(PATHS_BAD_DIR)/cut.txt 2>&1
	grep -q "^worst_paths: FAIL .*setup.rpt: path 6 (.*) ends before its slack line" $(PATHS_BAD_DIR)/cut.txt
	! $(PYTHON) scripts/worst_paths.py $(PATHS_BAD_DIR)/damaged > $(PATHS_BAD_DIR)/damaged.txt 2>&1
	grep -q "^worst_paths: FAIL .*setup.rpt:[0-9]*: time .* so a line is missing or damaged" \
	  $(PATHS_BAD_DIR)/damaged.txt
	@echo "worst-paths-bad: both damaged reports refused"
