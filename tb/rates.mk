# offered rate, drops and latency of each layout class at EXTRACTORS = 2, one bench run a layout, rate and seed,
# with the same packets on both feeds and an idle cycle after every n-th beat of each feed (0 for none)
RATES_DIR = build/rates
RATES_BAD_DIR = build/rates_bad
# A class that a layout of the interface specification's Throughput paragraph stands on is built in that layout's
# slowest shape: the fewest entries and nested entries that it allows, no root block, and 3-byte group headers.
# book, nested and empty_nested hold root blocks (empty_nested: 4 bytes), and nested, on the standard schema's
# template, one to four parents of one or two nested entries and a 4-byte parent group header.
RATES_LAYOUTS ?= single single_change two_change_1 two_change_2 three_change_1 three_change_2 empty_groups \
  empty_all empty_one empty_nested empty_nested_one empty_nested_two dense book groups nested two_entry \
  two_entry_change nested_one nested_two nested_change_one nested_change_two nested_change_extract_one \
  nested_change_extract_two
RATES_EVERY ?= 0 32 16 12 10 8 6 5 4 3 2 1
RATES_POINT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
include tb/rates_expect.mk
RATES_TIMEOUT_S ?= 600
RATES_LOGS = $(foreach layout,$(RATES_LAYOUTS),$(foreach every,$(RATES_EVERY),$(foreach seed,$(RATES_POINT_SEEDS),\
  $(RATES_DIR)/$(layout).$(every).$(seed).log)))

# layout, rate or seed of a log's stem
rates_part = $(word $(1),$(subst ., ,$(2)))

# packets of three messages on feed A alone after 150 idle cycles, one run a layout and seed
RATES_IDLE_LAYOUTS ?= one_change_idle two_change_idle three_change_idle nested_change_idle
RATES_SEEDS ?= 1 2 3 4 5 6 7 8
RATES_IDLE_LOGS = $(foreach layout,$(RATES_IDLE_LAYOUTS),$(foreach seed,$(RATES_SEEDS),$(RATES_DIR)/idle/$(layout).$(seed).log))

.PHONY: bench-rates bench-rates-bad

bench-rates: $(RATES_DIR)/table.rst $(RATES_DIR)/idle.rst
	@cat $^

# a run that fails still leaves its log, so that the table names it
$(RATES_LOGS): $(RATES_DIR)/%.log: $(RTL_FILES) $(BENCH_FILES) tb/rates.mk
	@mkdir -p $(dir $@)
	@echo "bench-rates: $(call rates_part,1,$*) every $(call rates_part,2,$*) seed $(call rates_part,3,$*)"
	@( timeout $(RATES_TIMEOUT_S) $(call sim_bench,rates +layout=$(call rates_part,1,$*) \
	  +idle_every=$(call rates_part,2,$*) +seed=$(call rates_part,3,$*),$(RTL_FILES) $(RTL_CELL_MODELS) \
	  $(BENCH_FILES)); echo "bench-rates: exit $$?" ) > $@.partial 2>&1; mv $@.partial $@

$(RATES_IDLE_LOGS): $(RATES_DIR)/idle/%.log: $(RTL_FILES) $(BENCH_FILES) tb/rates.mk
	@mkdir -p $(dir $@)
	@echo "bench-rates: $(basename $*) seed $(subst .,,$(suffix $*))"
	@( timeout $(RATES_TIMEOUT_S) $(call sim_bench,rates +layout=$(basename $*) +idle_every=0 +seed=$(subst .,,$(suffix $*)),$(RTL_FILES) \
	  $(RTL_CELL_MODELS) $(BENCH_FILES)); echo "bench-rates: exit $$?" ) > $@.partial 2>&1; mv $@.partial $@

$(RATES_DIR)/table.rst: $(RATES_LOGS) scripts/rates_table.py tb/rates_expect.mk
	@$(PYTHON) scripts/rates_table.py --layouts "$(RATES_LAYOUTS)" --every "$(RATES_EVERY)" --seeds "$(RATES_POINT_SEEDS)" \
	  --expect "$(RATES_EXPECT)" --out $@ $(RATES_LOGS)

$(RATES_DIR)/idle.rst: $(RATES_IDLE_LOGS) scripts/rates_table.py
	@$(PYTHON) scripts/rates_table.py --idle --layouts "$(RATES_IDLE_LAYOUTS)" --seeds "$(RATES_SEEDS)" --out $@ \
	  $(RATES_IDLE_LOGS)

# an unknown layout of either table, a result line of either table cut short in a run that passed, a seed without
# a log, one seed of two that dropped a packet or lost entries, which must take the rate, and a class that misses
# the rate given for it
bench-rates-bad:
	rm -rf $(RATES_BAD_DIR)
	mkdir -p $(RATES_BAD_DIR)
	! $(MAKE) --no-print-directory bench-rates RATES_DIR=$(RATES_BAD_DIR)/layout RATES_LAYOUTS=no_such_layout RATES_EVERY=0 \
	  RATES_POINT_SEEDS=1 RATES_EXPECT=no_such_layout:0 > $(RATES_BAD_DIR)/layout.txt 2>&1
	grep -q "^rates-table: FAIL .*no_such_layout.0.1.log: BENCH FAIL" $(RATES_BAD_DIR)/layout.txt
	! $(MAKE) --no-print-directory bench-rates RATES_DIR=$(RATES_BAD_DIR)/idle_layout RATES_LAYOUTS=dense RATES_EVERY=0 \
	  RATES_POINT_SEEDS=1 RATES_EXPECT=dense:0 RATES_IDLE_LAYOUTS=no_such_idle RATES_SEEDS=1 > $(RATES_BAD_DIR)/idle_layout.txt 2>&1
	grep -q "^rates-table: FAIL .*no_such_idle.1.log: BENCH FAIL" $(RATES_BAD_DIR)/idle_layout.txt
	$(MAKE) --no-print-directory bench-rates RATES_DIR=$(RATES_BAD_DIR)/line RATES_LAYOUTS=dense RATES_EVERY=0 \
	  RATES_POINT_SEEDS="1 2" RATES_EXPECT=dense:0 RATES_IDLE_LAYOUTS=three_change_idle RATES_SEEDS=1 > $(RATES_BAD_DIR)/line.txt 2>&1
	grep -q "^dense  *line rate " $(RATES_BAD_DIR)/line/table.rst
	! $(PYTHON) scripts/rates_table.py --layouts dense --every 0 --seeds "1 2 3" --out $(RATES_BAD_DIR)/line/missing.rst \
	  $(RATES_BAD_DIR)/line/dense.0.1.log $(RATES_BAD_DIR)/line/dense.0.2.log $(RATES_BAD_DIR)/line/dense.0.3.log \
	  >> $(RATES_BAD_DIR)/line.txt 2>&1
	grep -q "^rates-table: FAIL .*dense.0.3.log: no log" $(RATES_BAD_DIR)/line.txt
	mkdir -p $(RATES_BAD_DIR)/line/lost
	sed "s/ dropped=0,0 lost_entries=0,0 / dropped=0,0 lost_entries=0,3 /" $(RATES_BAD_DIR)/line/dense.0.2.log \
	  > $(RATES_BAD_DIR)/line/lost/dense.0.2.log
	cp $(RATES_BAD_DIR)/line/dense.0.1.log $(RATES_BAD_DIR)/line/lost/
	$(PYTHON) scripts/rates_table.py --layouts dense --every 0 --seeds "1 2" --out $(RATES_BAD_DIR)/line/lost.rst \
	  $(RATES_BAD_DIR)/line/lost/dense.0.1.log $(RATES_BAD_DIR)/line/lost/dense.0.2.log >> $(RATES_BAD_DIR)/line.txt 2>&1
	grep -q "^dense  *none .*1 of 2 at the lowest .*drops at every rate" $(RATES_BAD_DIR)/line/lost.rst
	sed -i "s/ dropped=0,0 lost_entries=0,0 / dropped=1,0 lost_entries=1,0 /" $(RATES_BAD_DIR)/line/dense.0.2.log
	$(PYTHON) scripts/rates_table.py --layouts dense --every 0 --seeds "1 2" --out $(RATES_BAD_DIR)/line/seed.rst \
	  $(RATES_BAD_DIR)/line/dense.0.1.log $(RATES_BAD_DIR)/line/dense.0.2.log >> $(RATES_BAD_DIR)/line.txt 2>&1
	grep -q "^dense  *none .*1 of 2 at the lowest .*drops at every rate" $(RATES_BAD_DIR)/line/seed.rst
	! $(PYTHON) scripts/rates_table.py --layouts dense --every 0 --seeds "1 2" --expect dense:0 \
	  --out $(RATES_BAD_DIR)/line/expect.rst $(RATES_BAD_DIR)/line/dense.0.1.log $(RATES_BAD_DIR)/line/dense.0.2.log \
	  >> $(RATES_BAD_DIR)/line.txt 2>&1
	grep -q "^rates-table: FAIL dense holds no rate, and the figure given is line rate" $(RATES_BAD_DIR)/line.txt
	test ! -e $(RATES_BAD_DIR)/line/expect.rst
	sed -i "s/ records=[0-9]* latency=[0-9]*$$/ records=/" $(RATES_BAD_DIR)/line/dense.0.1.log
	! $(PYTHON) scripts/rates_table.py --layouts dense --every 0 --seeds 1 --out $(RATES_BAD_DIR)/line/table.rst \
	  $(RATES_BAD_DIR)/line/dense.0.1.log >> $(RATES_BAD_DIR)/line.txt 2>&1
	grep -q "^rates-table: FAIL .*dense.0.1.log: unparsed line" $(RATES_BAD_DIR)/line.txt
	sed -i "s/ second=[0-9]* third=[0-9]*$$/ second=/" $(RATES_BAD_DIR)/line/idle/three_change_idle.1.log
	! $(PYTHON) scripts/rates_table.py --idle --layouts three_change_idle --seeds 1 --out $(RATES_BAD_DIR)/line/idle.rst \
	  $(RATES_BAD_DIR)/line/idle/three_change_idle.1.log >> $(RATES_BAD_DIR)/line.txt 2>&1
	grep -q "^rates-table: FAIL .*three_change_idle.1.log: unparsed line" $(RATES_BAD_DIR)/line.txt
	@echo "bench-rates-bad: the unknown layouts, the cut result lines, the missing seed and the missed rate fail, and a seed that drops or loses entries takes the rate"
