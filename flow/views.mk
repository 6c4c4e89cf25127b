VIEWS_DIR ?= $(LAYOUT_ROOT)/build/views
VIEWS_STAGE ?= 7_eco
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_CELLS = $(DONT_USE_LIST)
VIEWS_SDCS = $(LAYOUT_ROOT)/constraints/func.sdc $(LAYOUT_ROOT)/constraints/shift.sdc
VIEWS_INPUTS = $(addprefix $(LAYOUT_RESULTS)/$(VIEWS_STAGE).,odb def v gds spef) $(VIEWS_SDCS) $(VIEWS_CELLS)
# each pair is later:earlier; a metal-only change writes its database from its DEF, so there the order is turned
VIEWS_ORDER ?= def:odb v:odb gds:def spef:def

views_out = $(abspath $(VIEWS_DIR))
views_source = $(patsubst $(LAYOUT_ROOT)/%,%,$(1))
views_row = printf '%-18s %-14s %-8s %s\n'
views_env = export VIEWS_DIR=$(views_out) VIEWS_CORNERS="$(VIEWS_CORNERS)"
# $(1) command, $(2) log; the summary lines when it passes, the log's tail when it fails
views_logged = ( $(1) ) > $(2) 2>&1 || { tail -n 20 $(2); echo "views FAIL: $(2)"; exit 1; }; grep -h '^views' $(2)
# $(1) check script, $(2) log, $(3) more settings
views_check = $(call views_logged,$(views_env) $(3); $(call layout_tool,$(1),$(VIEWS_STAGE)),$(2)); \
  grep -q '^views PASS' $(2) || { echo "views FAIL: no verdict in $(2)"; exit 1; }

.PHONY: views
views:
	@test -n "$(PNR_EXE)" || { echo "views: PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@missing=0; for input in $(VIEWS_INPUTS); do \
	  test -s $$input || { echo "views FAIL: missing input $$input"; missing=1; }; \
	done; exit $$missing
	@# the GDS is streamed and the parasitics extracted from the DEF in steps of their own, so they can lag behind it
	@cd $(LAYOUT_RESULTS) && for later in $(subst :,:$(VIEWS_STAGE).,$(addprefix $(VIEWS_STAGE).,$(VIEWS_ORDER))); do \
	  test ! $${later#*:} -nt $${later%:*} || { echo "views FAIL: $${later%:*} is older than $${later#*:}"; exit 1; }; \
	done
	@mkdir -p $(views_out)/logs $(views_out)/work
	@rm -f $(views_out)/manifest.txt

	@# layout, netlist, constraints and cell list as they are
	cp $(LAYOUT_RESULTS)/$(VIEWS_STAGE).gds $(views_out)/mdd.gds
	cp $(VIEWS_CELLS) $(views_out)/
	@$(call views_logged,$(views_env); $(call layout_tool,views_verilog.tcl,$(VIEWS_STAGE)),$(views_out)/logs/verilog.log)
	@$(call views_logged,$(views_env); $(call layout_tool,views_cells.tcl,$(VIEWS_STAGE)),$(views_out)/logs/cells.log)
	rm -f $(views_out)/func.sdc $(views_out)/shift.sdc $(addprefix $(views_out)/mdd_,$(addsuffix .lib,$(VIEWS_CORNERS)))
	@# The kit has one set of extraction rules, so each corner gets the same parasitics.
	for corner in $(VIEWS_CORNERS); do cp $(LAYOUT_RESULTS)/$(VIEWS_STAGE).spef $(views_out)/mdd_$$corner.spef; done

	@# resolved constraints of each mode, and the copy that the models are written from
	@for mode in $(VIEWS_MODES); do \
	  $(call views_logged,$(views_env) VIEWS_MODE=$$mode VIEWS_PROJECT_SDC=$(LAYOUT_ROOT)/constraints/$$mode.sdc \
	    VIEWS_SDC_OUT=$(views_out)/mdd_$$mode.sdc VIEWS_MODEL_SDC_OUT=$(views_out)/work/$${mode}_model.sdc; \
	    $(call layout_tool,views_sdc.tcl,$(VIEWS_STAGE)),$(views_out)/logs/sdc_$$mode.log); \
	  ! grep -n '^source\|^set_driving_cell' $(views_out)/work/$${mode}_model.sdc || { echo "views FAIL: $$mode model constraints"; exit 1; }; \
	  ! grep -n '^source\|at_mean_arrival' $(views_out)/mdd_$$mode.sdc || { echo "views FAIL: mdd_$$mode.sdc sources a file"; exit 1; }; \
	 done

	@$(call views_logged,$(views_env); $(call layout_tool,views_abstract.tcl,$(VIEWS_STAGE)),$(views_out)/logs/abstract.log)
	@# the writer's obstructions cover the pins, so they are cut back around each signal pin
	@$(call views_logged,$(PYTHON) $(LAYOUT_ROOT)/flow/abstract_access.py $(views_out)/work/mdd_written.lef \
	  --tech $(firstword $(LAYOUT_LEFS)) --def $(LAYOUT_RESULTS)/$(VIEWS_STAGE).def -o $(views_out)/mdd.lef \
	  --header "written by make views from $(VIEWS_STAGE).odb and $(VIEWS_STAGE).def by write_abstract_lef and flow/abstract_access.py" \
	  && echo "views: abstract cut back around its signal pins",$(views_out)/logs/abstract_access.log)
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  $(call views_logged,$(views_env) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner; \
	    $(call layout_tool,views_timing.tcl,$(VIEWS_STAGE)),$(views_out)/logs/timing_$${mode}_$$corner.log); \
	done; done

	@# the committed copies name the make target that wrote them, so the writer's own header line is replaced
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  sed -i '1s|^/\* generated-by:.*|/* written by make views from $(VIEWS_STAGE).odb and $(VIEWS_STAGE).spef */|' $(views_out)/mdd_$${mode}_$$corner.lib; \
	done; done
	@! grep -l "generated-by" $(views_out)/mdd.lef $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(views_out)/mdd_$(mode)_$(corner).lib)) \
	  || { echo "views FAIL: a writer's header is left in a committed view"; exit 1; }

	@# read back
	@$(call views_check,views_check.tcl,$(views_out)/logs/check.log)
	@$(call views_check,views_netlist.tcl,$(views_out)/logs/netlist.log,VIEWS_NETLIST=$(views_out)/mdd.v VIEWS_SUPPLY=0 VIEWS_PHYSICAL=0)
	@$(call views_check,views_netlist.tcl,$(views_out)/logs/netlist_physical.log,VIEWS_NETLIST=$(views_out)/mdd_physical.v VIEWS_SUPPLY=0 VIEWS_PHYSICAL=1)
	@$(call views_check,views_netlist.tcl,$(views_out)/logs/netlist_lvs.log,VIEWS_NETLIST=$(views_out)/mdd_lvs.v VIEWS_SUPPLY=1 VIEWS_PHYSICAL=1)
	@$(PYTHON) $(LAYOUT_ROOT)/scripts/check_vt_counts.py $(LAYOUT_RESULTS)/$(VIEWS_STAGE).def --cells $(dir $(DONT_USE_LIST)) \
	  --vt-counts $(views_out)/vt_counts.tsv --cell-counts $(views_out)/cells.tsv > $(views_out)/logs/vt_counts.log 2>&1 \
	  || { cat $(views_out)/logs/vt_counts.log; echo "views FAIL: $(views_out)/logs/vt_counts.log"; exit 1; }
	@tail -n 1 $(views_out)/logs/vt_counts.log

	@{ echo "# written by make views from $(call views_source,$(LAYOUT_RESULTS))"; \
	  $(views_row) file view corner source; \
	  $(views_row) mdd.gds GDS all $(VIEWS_STAGE).gds; \
	  $(views_row) mdd.lef LEF all "$(VIEWS_STAGE).odb and .def, write_abstract_lef, abstract_access.py"; \
	  for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    $(views_row) mdd_$${mode}_$$corner.lib Liberty $$corner "$(VIEWS_STAGE).odb and $(VIEWS_STAGE).spef, $${mode}_model.sdc"; \
	  done; done; \
	  for corner in $(VIEWS_CORNERS); do \
	    $(views_row) mdd_$$corner.spef SPEF $$corner "$(VIEWS_STAGE).spef"; \
	  done; \
	  $(views_row) mdd.v netlist all "$(VIEWS_STAGE).odb without taps, decap and fill"; \
	  $(views_row) mdd_physical.v netlist all "$(VIEWS_STAGE).odb"; \
	  $(views_row) mdd_lvs.v "LVS netlist" all "$(VIEWS_STAGE).odb, write_verilog -include_pwr_gnd"; \
	  for mode in $(VIEWS_MODES); do \
	    $(views_row) mdd_$$mode.sdc SDC all "constraints/$$mode.sdc resolved on $(VIEWS_STAGE).odb"; \
	  done; \
	  $(views_row) dont_use.txt "cell list" all $(call views_source,$(DONT_USE_LIST)); \
	  $(views_row) vt_counts.tsv "Vt counts" all "$(VIEWS_STAGE).odb"; \
	  $(views_row) cells.tsv "cell counts" all "$(VIEWS_STAGE).odb"; \
	} > $(views_out)/manifest.txt
	@cat $(views_out)/manifest.txt
	@echo "views PASS: $(views_out)"

# trial top: the abstract as a macro, each signal pin routed to a top port on its side and layer, and the M9
# supply pins under top straps; the block sits 11.52 um inside the die, a multiple of every track pitch
TRIAL_TOP_DIR ?= $(LAYOUT_ROOT)/build/trial_top
TRIAL_TOP_LEF ?= $(views_out)/mdd.lef
# ports on the pins' own tracks, and moved by three M6 or four M4 and M5 tracks so that every route jogs
TRIAL_TOP_SHIFTS ?= 0 0.192
TRIAL_TOP_THREADS = 4
# $(1) folder, $(2) abstract, $(3) shift of the ports along the edge in um
trial_top_route = export TRIAL_DIR=$(1) TRIAL_LEF=$(2) TRIAL_SHIFT=$(3) TRIAL_MARGIN=11.52 TRIAL_LAYERS=M2-M7; \
  $(LAYOUT_ENV) $(PNR_EXE) -threads $(TRIAL_TOP_THREADS) -no_splash -exit $(LAYOUT_ROOT)/flow/trial_top.tcl
trial_top_check = $(PYTHON) $(LAYOUT_ROOT)/flow/trial_top_check.py $(1)/trial_top.def --tech $(firstword $(LAYOUT_LEFS)) \
  --abstract $(2) --drc $(1)/drc.rpt --block-def $(LAYOUT_RESULTS)/$(VIEWS_STAGE).def

.PHONY: trial-top trial-top-bad
trial-top:
	@test -n "$(PNR_EXE)" || { echo "trial top: PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -s $(TRIAL_TOP_LEF) || { echo "trial top FAIL: no abstract $(TRIAL_TOP_LEF) (make views)"; exit 1; }
	@status=0; for shift in $(TRIAL_TOP_SHIFTS); do \
	  dir=$(TRIAL_TOP_DIR)/shift_$$shift; rm -rf $$dir; mkdir -p $$dir; start=$$(date +%s); \
	  ( $(call trial_top_route,$$dir,$(abspath $(TRIAL_TOP_LEF)),$$shift) ) > $$dir/route.log 2>&1 \
	    || { tail -n 5 $$dir/route.log; echo "trial top FAIL: the route stopped, $$dir/route.log"; status=1; continue; }; \
	  echo "trial top: ports shifted by $$shift um, routed in $$(( $$(date +%s) - start )) s, $$dir"; \
	  $(call trial_top_check,$$dir,$(TRIAL_TOP_LEF)) > $$dir/check.txt 2>&1 || status=1; \
	  cat $$dir/check.txt; \
	done; exit $$status

# the rewrite on a DEF of another design, the check on a cut net and on a wire laid over another pin, and the
# trial top on the writer's own abstract
TRIAL_TOP_BAD_DIR = $(TRIAL_TOP_DIR)/bad

trial-top-bad:
	@test -s $(TRIAL_TOP_DIR)/shift_0/trial_top.def || { echo "trial top FAIL: no routed trial top (make trial-top)"; exit 1; }
	rm -rf $(TRIAL_TOP_BAD_DIR)
	mkdir -p $(TRIAL_TOP_BAD_DIR)
	! $(PYTHON) $(LAYOUT_ROOT)/flow/abstract_access.py $(views_out)/work/mdd_written.lef --tech $(firstword $(LAYOUT_LEFS)) \
	  --def $(TRIAL_TOP_DIR)/shift_0/trial_top.def -o $(TRIAL_TOP_BAD_DIR)/mdd.lef > $(TRIAL_TOP_BAD_DIR)/rewrite.txt 2>&1
	grep -q "^abstract FAIL: .* does not match the abstract: die area" $(TRIAL_TOP_BAD_DIR)/rewrite.txt
	test ! -e $(TRIAL_TOP_BAD_DIR)/mdd.lef
	@for mode in cut stray; do \
	  mkdir -p $(TRIAL_TOP_BAD_DIR)/$$mode; \
	  $(PYTHON) $(LAYOUT_ROOT)/tests/cases/bad_inputs/break_trial_top.py $$mode $(TRIAL_TOP_DIR)/shift_0/trial_top.def \
	    --out $(TRIAL_TOP_BAD_DIR)/$$mode/trial_top.def || exit 1; \
	  cp $(TRIAL_TOP_DIR)/shift_0/drc.rpt $(TRIAL_TOP_BAD_DIR)/$$mode/; \
	  ! $(call trial_top_check,$(TRIAL_TOP_BAD_DIR)/$$mode,$(TRIAL_TOP_LEF)) > $(TRIAL_TOP_BAD_DIR)/$$mode/check.txt 2>&1 \
	    || { echo "trial-top-bad: the $$mode net passed"; exit 1; }; \
	done
	grep -q "^trial top FAIL: 1 open nets$$" $(TRIAL_TOP_BAD_DIR)/cut/check.txt
	grep -q "^trial top FAIL: [1-9][0-9]* conflicts with the block's metal$$" $(TRIAL_TOP_BAD_DIR)/stray/check.txt
	! $(MAKE) --no-print-directory trial-top TRIAL_TOP_DIR=$(TRIAL_TOP_BAD_DIR)/written \
	  TRIAL_TOP_LEF=$(views_out)/work/mdd_written.lef TRIAL_TOP_SHIFTS=0 > $(TRIAL_TOP_BAD_DIR)/written.txt 2>&1
	grep -q "^trial top FAIL: [1-9][0-9]* DRC violations$$" $(TRIAL_TOP_BAD_DIR)/written.txt
	@echo "trial-top-bad: the mismatched DEF, the cut net, the stray wire and the writer's abstract fail as they should"

# the kit's deck on the trial top merged with the block's GDS, over a band from the die edge to 2 um inside the
# block; a marker counts against the top where neither the block alone nor the top's routes alone have it
TRIAL_TOP_DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
TRIAL_TOP_DRC_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TRIAL_TOP_DRC_SHIFTS ?= $(TRIAL_TOP_SHIFTS)
# The band stops short of the first cell row (2.16 um inside), since the deck's checks on cells in a cut-out band
# ran for over half an hour.
TRIAL_TOP_DRC_INSIDE ?= 2
# The deck asks for eight threads of its own, so it is held to four processors.
TRIAL_TOP_DRC_CPUS ?= 0-3
KLAYOUT ?= klayout
# $(1) folder of the routed DEF, $(2) output folder
trial_top_stream = $(PYTHON) $(LAYOUT_ROOT)/flow/trial_top_gds.py $(1)/trial_top.def --tech-file $(TRIAL_TOP_DRC_TECH) \
  --tech-lef $(firstword $(LAYOUT_LEFS)) --abstract $(abspath $(TRIAL_TOP_LEF)) --block-gds $(views_out)/mdd.gds \
  --inside $(TRIAL_TOP_DRC_INSIDE) --merged $(2)/merged.gds --band $(2)/band.gds --alone $(2)/alone.gds \
  --routes $(2)/routes.gds
# $(1) GDS, $(2) report
trial_top_deck = taskset -c $(TRIAL_TOP_DRC_CPUS) $(KLAYOUT) -b -r $(TRIAL_TOP_DRC_DECK) -rd in_gds=$(1) -rd report_file=$(2)
# $(1) folder of the routed DEF, $(2) output folder
trial_top_drc_run = rm -rf $(2); mkdir -p $(2); start=$$(date +%s); \
  $(call trial_top_stream,$(1),$(2)) > $(2)/stream.log 2>&1 \
    || { tail -n 5 $(2)/stream.log; echo "trial top drc FAIL: the stream stopped, $(2)/stream.log"; exit 1; }; \
  grep -h '^trial top gds' $(2)/stream.log; \
  for part in band alone routes; do \
    ( $(call trial_top_deck,$(2)/$$part.gds,$(2)/$$part.lyrdb) ) > $(2)/$$part.log 2>&1 \
      || { tail -n 5 $(2)/$$part.log; echo "trial top drc FAIL: the deck stopped, $(2)/$$part.log"; exit 1; }; \
  done; \
  $(PYTHON) $(LAYOUT_ROOT)/flow/trial_top_drc.py --merged $(2)/band.lyrdb --alone $(2)/alone.lyrdb \
    --routes $(2)/routes.lyrdb > $(2)/compare.txt 2>&1; \
  verdict=$$?; awk '!($$NF == 0 && $$(NF-1) == 0 && $$(NF-2) == "0" && $$(NF-3) == "0")' $(2)/compare.txt; \
  echo "trial top drc: $(2) in $$(( $$(date +%s) - start )) s"; \
  [ $$verdict = 0 ] && grep -q '^trial top drc PASS$$' $(2)/compare.txt

.PHONY: trial-top-drc trial-top-drc-bad
trial-top-drc:
	@for input in $(views_out)/mdd.gds $(TRIAL_TOP_LEF) $(TRIAL_TOP_DRC_DECK) $(TRIAL_TOP_DRC_TECH) \
	  $(foreach shift,$(TRIAL_TOP_DRC_SHIFTS),$(TRIAL_TOP_DIR)/shift_$(shift)/trial_top.def); do \
	  test -s $$input || { echo "trial top drc FAIL: missing $$input (make views trial-top)"; exit 1; }; \
	done
	@status=0; for shift in $(TRIAL_TOP_DRC_SHIFTS); do \
	  ( $(call trial_top_drc_run,$(TRIAL_TOP_DIR)/shift_$$shift,$(TRIAL_TOP_DIR)/shift_$$shift/drc) ) || status=1; \
	done; exit $$status

# a top wire moved three quarters of a track off its pin, 12 nm from it, the stream without the technology LEF's vias,
# and a report cut off halfway
TRIAL_TOP_DRC_BAD_DIR = $(TRIAL_TOP_DIR)/bad_drc

trial-top-drc-bad:
	@test -s $(TRIAL_TOP_DIR)/shift_0/drc/band.lyrdb || { echo "trial top drc FAIL: no judged trial top (make trial-top-drc)"; exit 1; }
	rm -rf $(TRIAL_TOP_DRC_BAD_DIR)
	mkdir -p $(TRIAL_TOP_DRC_BAD_DIR)/crowd $(TRIAL_TOP_DRC_BAD_DIR)/no_vias $(TRIAL_TOP_DRC_BAD_DIR)/cut_report
	$(PYTHON) $(LAYOUT_ROOT)/tests/cases/bad_inputs/break_trial_top.py crowd $(TRIAL_TOP_DIR)/shift_0/trial_top.def \
	  --out $(TRIAL_TOP_DRC_BAD_DIR)/crowd/trial_top.def
	! ( $(call trial_top_drc_run,$(TRIAL_TOP_DRC_BAD_DIR)/crowd,$(TRIAL_TOP_DRC_BAD_DIR)/crowd/drc) )
	grep -q "^trial top drc FAIL: [1-9][0-9]* markers where top metal meets block metal, on .*M5" \
	  $(TRIAL_TOP_DRC_BAD_DIR)/crowd/drc/compare.txt
	! $(subst --tech-lef $(firstword $(LAYOUT_LEFS)),--tech-lef $(abspath $(TRIAL_TOP_LEF)),$(call trial_top_stream,$(TRIAL_TOP_DIR)/shift_0,$(TRIAL_TOP_DRC_BAD_DIR)/no_vias)) \
	  > $(TRIAL_TOP_DRC_BAD_DIR)/no_vias/stream.log 2>&1
	grep -q "^trial top gds FAIL: .* vias not streamed as placed: VIA23" $(TRIAL_TOP_DRC_BAD_DIR)/no_vias/stream.log
	head -c $$(( $$(stat -c %s $(TRIAL_TOP_DIR)/shift_0/drc/band.lyrdb) / 2 )) $(TRIAL_TOP_DIR)/shift_0/drc/band.lyrdb \
	  > $(TRIAL_TOP_DRC_BAD_DIR)/cut_report/band.lyrdb
	! $(PYTHON) $(LAYOUT_ROOT)/flow/trial_top_drc.py --merged $(TRIAL_TOP_DRC_BAD_DIR)/cut_report/band.lyrdb \
	  --alone $(TRIAL_TOP_DIR)/shift_0/drc/alone.lyrdb --routes $(TRIAL_TOP_DIR)/shift_0/drc/routes.lyrdb \
	  > $(TRIAL_TOP_DRC_BAD_DIR)/cut_report/compare.txt 2>&1
	grep -q "^trial top drc FAIL: " $(TRIAL_TOP_DRC_BAD_DIR)/cut_report/compare.txt
	@echo "trial-top-drc-bad: the wire beside its pin, the lost vias and the report cut off fail as they should"
