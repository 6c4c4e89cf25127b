LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
# every layout step runs on exactly this many threads, so that a run repeats
LAYOUT_THREADS := 6
PNR_DIR ?= $(LAYOUT_ROOT)/build/pnr
LAYOUT_NETLIST ?= $(LAYOUT_ROOT)/build/syn/mdd.v
LAYOUT_SDC ?= $(LAYOUT_ROOT)/constraints/func.sdc
LAYOUT_SHIFT_SDC ?= $(LAYOUT_ROOT)/constraints/shift.sdc
DONT_USE_LIST ?= $(LAYOUT_ROOT)/build/cells/dont_use.txt

# the core outline in um, fixed at RTL freeze from the netlist of that RTL at 50% utilization; empty sizes it
# from the netlist again
LAYOUT_OUTLINE ?= 242.784 173.34
LAYOUT_BAND_WEIGHTS ?= 46 26 0 24
# spare groups on a square grid over each band of standard cells, in um
LAYOUT_SPARE_PITCH ?= 13.5

LAYOUT_GEOMETRY = $(PNR_DIR)/floorplan
LAYOUT_RESULTS = $(PNR_DIR)/results/asap7/mdd/base
LAYOUT_REPORTS = $(PNR_DIR)/reports/asap7/mdd/base
LAYOUT_LOGS = $(PNR_DIR)/logs/asap7/mdd/base
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# a stage depends on copies of its scripts that change only with their content, so that a checkout laid anew
# restarts nothing
layout_hooks = $(addprefix $(PNR_DIR)/inputs/,$(1))
# $(1) command, $(2) its report; the command's status survives the copy to the terminal
layout_logged = ( $(1) ) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(PNR_DIR) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_GEOMETRY=$(LAYOUT_GEOMETRY) \
  DONT_USE_CELLS="$(strip $(shell cat $(PNR_DIR)/dont_use.txt 2>/dev/null))"

LAYOUT_ENV = cd $(LAYOUT_ROOT) && PNR_DIR=$(PNR_DIR) LAYOUT_RESULTS=$(LAYOUT_RESULTS) \
  LAYOUT_REPORTS=$(LAYOUT_REPORTS) LAYOUT_GEOMETRY=$(LAYOUT_GEOMETRY) LAYOUT_SDC=$(LAYOUT_SDC) \
  FLOW_HOME=$(FLOW_HOME) LAYOUT_LEFS="$(LAYOUT_LEFS)" HOLD_SLACK_MARGIN=$(LAYOUT_FLOW_HOLD_MARGIN) \
  ECO_HOLD_MARGIN=$(LAYOUT_HOLD_MARGIN)
# $(1) script in flow/, $(2) stage
layout_tool = $(LAYOUT_ENV) LAYOUT_STAGE=$(2) $(PNR_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit $(LAYOUT_ROOT)/flow/$(1)
layout_open_tool = $(LAYOUT_ENV) LAYOUT_STAGE=$(2) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/flow/$(1)

.PHONY: layout-inputs layout-floorplan layout-place layout-cts layout-route layout-final
.PHONY: layout-eco layout-gds layout-global-place layout-ci layout-report layout-picture layout-check layout-clean
.PHONY: layout-census layout-timing layout-clock-slew layout-clock-arrival layout-port-timing

layout-inputs:
	@test -n "$(PNR_EXE)" || { echo "layout: PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -f $(LAYOUT_NETLIST) || { echo "layout: no netlist $(LAYOUT_NETLIST)"; exit 1; }
	@test -f $(LAYOUT_SDC) || { echo "layout: no constraints $(LAYOUT_SDC)"; exit 1; }
	@test -s $(DONT_USE_LIST) || { echo "layout: no dont-use list $(DONT_USE_LIST)"; exit 1; }

# geometry from the netlist
$(PNR_DIR)/inputs/%: $(LAYOUT_ROOT)/flow/% layout-always
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@
$(PNR_DIR)/inputs/shift.sdc: $(LAYOUT_SHIFT_SDC) layout-always
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@

$(PNR_DIR)/inputs/floorplan_settings.txt: layout-always
	@mkdir -p $(dir $@)
	@echo "outline $(LAYOUT_OUTLINE) band weights $(LAYOUT_BAND_WEIGHTS)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(PNR_DIR)/inputs/spare_settings.txt: layout-always
	@mkdir -p $(dir $@)
	@echo "spare pitch $(LAYOUT_SPARE_PITCH)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# only the files whose content changed are replaced
$(LAYOUT_GEOMETRY)/floorplan.tcl: $(LAYOUT_RESULTS)/1_2_yosys.v $(call layout_hooks,floorplan.py floorplan_settings.txt)
	rm -rf $(LAYOUT_GEOMETRY)/new
	$(PYTHON) $(LAYOUT_ROOT)/flow/floorplan.py plan --netlist $(LAYOUT_NETLIST) --lef $(LAYOUT_LEFS) \
	  $(if $(LAYOUT_OUTLINE),--outline $(LAYOUT_OUTLINE)) --band-weights $(LAYOUT_BAND_WEIGHTS) \
	  --out $(LAYOUT_GEOMETRY)/new
	for file in $(LAYOUT_GEOMETRY)/new/*; do \
	  cmp -s $$file $(LAYOUT_GEOMETRY)/$$(basename $$file) || cp $$file $(LAYOUT_GEOMETRY)/; \
	done
	rm -rf $(LAYOUT_GEOMETRY)/new

# the netlist, constraints and cell list enter the flow as its synthesis results; a copy changes only
# with its source's content, so a rewritten but equal file restarts nothing
.PHONY: layout-always
layout-always: ;
$(LAYOUT_RESULTS)/1_2_yosys.v: layout-always | layout-inputs
	@mkdir -p $(LAYOUT_RESULTS)
	@cmp -s $(LAYOUT_NETLIST) $@ || cp $(LAYOUT_NETLIST) $@
$(LAYOUT_RESULTS)/1_2_yosys.sdc: layout-always | layout-inputs
	@mkdir -p $(LAYOUT_RESULTS)
	@cmp -s $(LAYOUT_SDC) $@ || cp $(LAYOUT_SDC) $@
$(PNR_DIR)/dont_use.txt: layout-always | layout-inputs
	@mkdir -p $(PNR_DIR)
	@cmp -s $(DONT_USE_LIST) $@ || cp $(DONT_USE_LIST) $@

$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(PNR_DIR)/dont_use.txt
	$(LAYOUT_FLOW) do-1_synth

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_GEOMETRY)/floorplan.tcl \
  $(call layout_hooks,config.mk floorplan_repair.tcl pins.tcl scan_swap.tcl constraints.tcl macros.tcl tapcell.tcl \
  pdn.tcl routing.tcl spares.tcl spare_settings.txt)
	$(LAYOUT_FLOW) do-2_1_floorplan
	$(call layout_tool,constraints.tcl,2_1_floorplan)
	$(LAYOUT_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call layout_logged,export SPARE_PITCH=$(LAYOUT_SPARE_PITCH); $(call layout_tool,spares.tcl,2_floorplan),$(LAYOUT_LOGS)/2_5_spares.log)
	$(call layout_tool,write_def.tcl,2_floorplan)

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(call layout_hooks,regions.tcl scan_stitch.tcl)
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call layout_tool,write_def.tcl,3_3_place_gp)

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb $(call layout_hooks,release_regions.tcl case_ports.tcl)
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call layout_tool,constraints.tcl,3_place)
	$(call layout_tool,write_def.tcl,3_place)

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(call layout_hooks,shift.sdc) \
  $(call layout_hooks,cts_setup.tcl cts_repair.tcl clock_report.tcl clock_drive.tcl netlist.tcl shift_hold.tcl \
  scan_reorder.tcl)
	$(LAYOUT_FLOW) do-cts
	$(call layout_logged,export SHIFT_SDC=$(LAYOUT_SHIFT_SDC); $(call layout_tool,shift_hold.tcl,4_cts),$(LAYOUT_LOGS)/4_2_shift_hold.log)
	$(call layout_tool,write_def.tcl,4_cts)

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/4_cts.odb
	$(LAYOUT_FLOW) do-route
	$(call layout_tool,write_def.tcl,5_route)

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(call layout_hooks,supply_rc.tcl)
	$(LAYOUT_FLOW) do-finish
	$(call layout_tool,write_def.tcl,6_final)

# The ECO stage: timing repair on the routed database in the functional mode, then in scan shift, then in the
# functional mode again, since a net that the shift pass routes anew can shorten a functional path.
LAYOUT_FLOW_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(LAYOUT_ROOT)/flow/config.mk)
LAYOUT_HOLD_MARGIN = $(shell sed -n 's/^export ECO_HOLD_MARGIN *= *//p' $(LAYOUT_ROOT)/flow/config.mk)
LAYOUT_ECO_SETUP_MARGIN = $(shell sed -n 's/^export ECO_SETUP_MARGIN *= *//p' $(LAYOUT_ROOT)/flow/config.mk)
LAYOUT_ECO_MERGE = $(shell sed -n 's/^export ECO_MERGE_HOLD_RUNS *= *//p' $(LAYOUT_ROOT)/flow/config.mk)
LAYOUT_ECO_EXTRACTOR = $(shell sed -n 's/^export ECO_EXTRACTOR *= *//p' $(LAYOUT_ROOT)/flow/config.mk)
eco_pass = export ECO_FROM=$(1) ECO_SDC=$(2) ECO_SETUP_MARGIN=$(LAYOUT_ECO_SETUP_MARGIN) \
  ECO_MERGE_HOLD_RUNS=$(LAYOUT_ECO_MERGE) ECO_EXTRACTOR=$(LAYOUT_ECO_EXTRACTOR) ECO_OPENROAD=$(OPENROAD) \
  EXTRACT_RC=$(EXTRACT_RC); $(call layout_tool,eco.tcl,$(3))
$(LAYOUT_RESULTS)/7_1_eco.odb: $(LAYOUT_RESULTS)/6_final.odb $(call layout_hooks,eco.tcl hold_runs.tcl clock_drive.tcl netlist.tcl case_ports.tcl)
	@mkdir -p $(LAYOUT_REPORTS)
	$(call layout_logged,$(call eco_pass,6_final,$(LAYOUT_SDC),7_1_eco),$(LAYOUT_LOGS)/7_1_eco.log)
$(LAYOUT_RESULTS)/7_2_eco.odb: $(LAYOUT_RESULTS)/7_1_eco.odb $(call layout_hooks,shift.sdc)
	$(call layout_logged,$(call eco_pass,7_1_eco,$(LAYOUT_SHIFT_SDC),7_2_eco),$(LAYOUT_LOGS)/7_2_eco.log)
$(LAYOUT_RESULTS)/7_eco.odb: $(LAYOUT_RESULTS)/7_2_eco.odb
	$(call layout_logged,$(call eco_pass,7_2_eco,$(LAYOUT_SDC),7_eco),$(LAYOUT_LOGS)/7_eco.log)
	$(layout_extract)

# The final layout's parasitics, for the reports and the hand-off views, are OpenROAD's extraction of its DEF, as
# sign-off's are; it replaces the ECO stage's own extraction of the last pass, which read 5.3% more capacitance.
# $(1) RC settings of the layers
EXTRACT_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
layout_extract_with = $(LAYOUT_ENV) LAYOUT_STAGE=7_eco EXTRACT_RC=$(1) EXTRACT_OUT=$(2) \
  $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/flow/extract.tcl
layout_extract = $(call layout_logged,$(call layout_extract_with,$(EXTRACT_RC),$(abspath $(LAYOUT_RESULTS))/7_eco.spef),\
  $(LAYOUT_LOGS)/7_extract.log)
.PHONY: layout-extract
layout-extract: $(LAYOUT_RESULTS)/7_eco.odb
	$(layout_extract)

# the GDS streamed from the ECO database, beside the flow's DEF so that the technology's LEF paths hold
LAYOUT_CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_OBJECTS = $(PNR_DIR)/objects/asap7/mdd/base
$(LAYOUT_RESULTS)/7_eco.gds: $(LAYOUT_RESULTS)/7_eco.odb
	$(LAYOUT_FLOW) do-klayout_tech do-klayout
	$(call layout_logged,cd $(LAYOUT_RESULTS) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mdd \
	  -rd in_def=7_eco.def -rd in_files="$(LAYOUT_CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=7_eco.gds -rd tech_file=$(LAYOUT_OBJECTS)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py,$(LAYOUT_LOGS)/7_gds.log)

layout-floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
layout-global-place: $(LAYOUT_RESULTS)/3_3_place_gp.odb
layout-place: $(LAYOUT_RESULTS)/3_place.odb
layout-cts: $(LAYOUT_RESULTS)/4_cts.odb
layout-route: $(LAYOUT_RESULTS)/5_route.odb
layout-final: $(LAYOUT_RESULTS)/6_final.odb
layout-eco: $(LAYOUT_RESULTS)/7_eco.odb
layout-gds: $(LAYOUT_RESULTS)/7_eco.gds

# figures at global placement: utilization, bands, congestion and slow-corner slack
layout-report: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(LAYOUT_REPORTS)
	$(call layout_logged,$(PYTHON) $(LAYOUT_ROOT)/flow/floorplan.py report \
	  --geometry $(LAYOUT_GEOMETRY)/floorplan.json --lef $(LAYOUT_LEFS) \
	  --def $(LAYOUT_RESULTS)/3_3_place_gp.def --max-density 0.70,$(LAYOUT_REPORTS)/bands.txt)
	$(call layout_logged,$(call layout_tool,placed_report.tcl,3_3_place_gp),$(LAYOUT_REPORTS)/placed.txt)

# the CI's layout gate: constraints, endpoints, macros and supplies, then the floorplan and scan targets
layout-ci: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(LAYOUT_REPORTS)
	$(call layout_logged,$(call layout_open_tool,ci_checks.tcl,3_3_place_gp),$(LAYOUT_REPORTS)/ci_checks.txt)
	$(call layout_logged,$(LAYOUT_CHECK) --def $(LAYOUT_RESULTS)/3_3_place_gp.def,$(LAYOUT_REPORTS)/check_floorplan.txt)

LAYOUT_CHECK = $(PYTHON) $(LAYOUT_ROOT)/scripts/check_floorplan.py --geometry $(LAYOUT_GEOMETRY)/floorplan.json \
  --config $(LAYOUT_ROOT)/flow/config.mk --limits $(LAYOUT_ROOT)/signoff/mdd.limits.toml --lef $(LAYOUT_LEFS)

# the same targets on a later stage, whose placement is legal
LAYOUT_CHECK_STAGE ?= 3_place
layout-check:
	$(LAYOUT_CHECK) --legal --def $(LAYOUT_RESULTS)/$(LAYOUT_CHECK_STAGE).def

# setup and hold of a stage in each mode, at each corner alone
LAYOUT_TIMING_STAGE ?= 7_eco
layout-timing:
	@mkdir -p $(LAYOUT_REPORTS)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  report=$(LAYOUT_REPORTS)/timing_$(LAYOUT_TIMING_STAGE)_$${mode}_$${corner}.txt; \
	  ( export TIMING_SDC=$(LAYOUT_ROOT)/constraints/$$mode.sdc TIMING_CORNER=$$corner; \
	    $(call layout_tool,timing_report.tcl,$(LAYOUT_TIMING_STAGE)) ) > $$report 2>&1 || status=1; \
	  echo "$$mode: $$(grep '^timing: ' $$report | tr '\n' ' ')"; \
	done; done; exit $$status

# hold cells by the stage that inserted them and the class of their endpoint, repair buffers by their nets and
# scan neighbours by clock net, on the final layout in each mode at each corner
CENSUS_DIR = $(PNR_DIR)/census
CENSUS_STAGES = 3_place 4_1_cts 4_cts 5_1_grt 6_final 7_1_eco 7_2_eco 7_eco
layout-census:
	@rm -rf $(CENSUS_DIR)
	@mkdir -p $(CENSUS_DIR)
	@for stage in $(CENSUS_STAGES); do \
	  ( export CENSUS_OUT=$(CENSUS_DIR)/$$stage; $(call layout_tool,hold_census.tcl,$$stage) ) \
	    > $(CENSUS_DIR)/$$stage.log 2>&1 || { tail -n 5 $(CENSUS_DIR)/$$stage.log; exit 1; }; \
	done
	@for mode in func shift; do for corner in fast typical slow; do \
	  ( export CENSUS_OUT=$(CENSUS_DIR)/$${mode}_$$corner CENSUS_TIMING=1 \
	      TIMING_SDC=$(LAYOUT_ROOT)/constraints/$$mode.sdc TIMING_CORNER=$$corner; \
	    $(call layout_tool,hold_census.tcl,7_eco) ) > $(CENSUS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(CENSUS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep '^census:' $(CENSUS_DIR)/$${mode}_$$corner.log; \
	done; done
	$(PYTHON) $(LAYOUT_ROOT)/scripts/hold_census.py --dir $(CENSUS_DIR) --stages $(CENSUS_STAGES) \
	  --margin $(LAYOUT_HOLD_MARGIN) > $(CENSUS_DIR)/census.rst
	@cat $(CENSUS_DIR)/census.rst
	@$(MAKE) --no-print-directory layout-repair-census

# repair buffers by the stage that put them in (each after the stage before it) and the reason for each, read on
# that stage's database and on the final layout
REPAIR_CENSUS_PAIRS = 3_2_place_iop:3_3_place_gp 3_3_place_gp:3_4_place_resized 3_place:4_1_cts 4_cts:5_1_grt \
  6_final:7_1_eco
REPAIR_CENSUS_STAGES = 3_2_place_iop 3_3_place_gp 3_4_place_resized $(CENSUS_STAGES)
REPAIR_CENSUS_REPAIRS = $(foreach pair,$(REPAIR_CENSUS_PAIRS),$(lastword $(subst :, ,$(pair))))
REPAIR_CENSUS_FINAL = $(lastword $(CENSUS_STAGES))
LAYOUT_SETUP_MARGIN = $(shell sed -n 's/^export SETUP_SLACK_MARGIN *= *//p' $(LAYOUT_ROOT)/flow/config.mk)
.PHONY: layout-repair-census
layout-repair-census:
	@mkdir -p $(CENSUS_DIR)
	@for stage in $(REPAIR_CENSUS_STAGES); do \
	  test -f $(CENSUS_DIR)/$$stage.insts && continue; \
	  ( export CENSUS_OUT=$(CENSUS_DIR)/$$stage; $(call layout_tool,hold_census.tcl,$$stage) ) \
	    > $(CENSUS_DIR)/$$stage.log 2>&1 || { tail -n 5 $(CENSUS_DIR)/$$stage.log; exit 1; }; \
	done
	@for pair in $(REPAIR_CENSUS_PAIRS); do \
	  before=$${pair%%:*}; stage=$${pair##*:}; \
	  for database in $$stage $(REPAIR_CENSUS_FINAL); do \
	    out=$(CENSUS_DIR)/repairs_$$stage$$( [ $$database = $$stage ] || echo _$$database ); \
	    ( export CENSUS_DIR=$(CENSUS_DIR) CENSUS_OUT=$$out.trees REPAIR_FROM=$$stage REPAIR_BEFORE=$$before \
	        TIMING_SDC=$(LAYOUT_SDC); $(call layout_tool,repair_census.tcl,$$database) ) > $$out.log 2>&1 \
	      || { tail -n 5 $$out.log; exit 1; }; \
	    grep '^repair census:' $$out.log || { echo "repair census: no result in $$out.log"; exit 1; }; \
	  done; \
	done
	$(PYTHON) $(LAYOUT_ROOT)/scripts/repair_census.py --dir $(CENSUS_DIR) --logs $(LAYOUT_LOGS) \
	  --stages $(REPAIR_CENSUS_STAGES) --repairs $(REPAIR_CENSUS_REPAIRS) --margin $(LAYOUT_SETUP_MARGIN) \
	  > $(CENSUS_DIR)/repairs.rst
	@cat $(CENSUS_DIR)/repairs.rst

# slew at every pin of the clock tree, in each mode and at each corner, on the final layout
LAYOUT_CLOCK_SLEW_STAGE ?= 7_eco
# clock nets whose every pin is listed, such as a leaf that a metal-only change taps
LAYOUT_CLOCK_SLEW_NETS ?=
layout-clock-slew:
	@mkdir -p $(LAYOUT_REPORTS)
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
	  report=$(LAYOUT_REPORTS)/clock_slew_$(LAYOUT_CLOCK_SLEW_STAGE)_$${mode}_$${corner}.txt; \
	  ( export CLOCK_SLEW_SDC=$(LAYOUT_ROOT)/constraints/$$mode.sdc CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner \
	    CLOCK_SLEW_NETS="$(LAYOUT_CLOCK_SLEW_NETS)"; \
	    $(call layout_tool,clock_slew.tcl,$(LAYOUT_CLOCK_SLEW_STAGE)) ) > $$report 2>&1 || status=1; \
	  grep -h '^clock slew [A-Z]\|^clock slew: net ' $$report | cut -c 1-240 \
	    || { echo "clock slew FAIL: no verdict in $$report"; status=1; }; \
	done; done; exit $$status

# insertion delay at each corner, and the SRAM clock lead, which holds at the fast corner only
LAYOUT_CLOCK_ARRIVAL_STAGE ?= 7_eco
LAYOUT_SRAM_LEAD_PS ?= 40
layout-clock-arrival:
	@mkdir -p $(LAYOUT_REPORTS)
	@status=0; for corner in slow typical fast; do \
	  report=$(LAYOUT_REPORTS)/clock_arrival_$(LAYOUT_CLOCK_ARRIVAL_STAGE)_$${corner}.txt; \
	  lead=$$( [ $$corner = fast ] && echo $(LAYOUT_SRAM_LEAD_PS) || echo none ); \
	  ( export CLOCK_ARRIVAL_CORNER=$$corner CLOCK_ARRIVAL_LEAD=$$lead; \
	    $(call layout_tool,clock_arrival.tcl,$(LAYOUT_CLOCK_ARRIVAL_STAGE)) ) > $$report 2>&1 || status=1; \
	  grep -h '^clock arrival: [a-z]* *[0-9]* \(registers\|SRAMs\)\|^clock arrival [A-Z]\|not judged' $$report \
	    || { echo "clock arrival FAIL: no verdict in $$report"; status=1; }; \
	done; exit $$status

# worst setup and hold slack of each port group, in each mode and at each corner, on the final layout
LAYOUT_PORT_TIMING_STAGE ?= 7_eco
LAYOUT_PORT_TIMING_MODES ?= func shift
layout-port-timing:
	@mkdir -p $(LAYOUT_REPORTS)
	@status=0; for mode in $(LAYOUT_PORT_TIMING_MODES); do for corner in slow typical fast; do \
	  report=$(LAYOUT_REPORTS)/port_timing_$(LAYOUT_PORT_TIMING_STAGE)_$${mode}_$${corner}.txt; \
	  sdc=$(or $(LAYOUT_PORT_TIMING_SDC),$(LAYOUT_ROOT)/constraints/$$mode.sdc); \
	  ( export PORT_TIMING_SDC=$$sdc PORT_TIMING_MODE=$$mode PORT_TIMING_CORNER=$$corner; \
	    $(call layout_tool,port_timing.tcl,$(LAYOUT_PORT_TIMING_STAGE)) ) > $$report 2>&1 || status=1; \
	  grep -h '^port timing' $$report || { echo "port timing FAIL: no figures in $$report"; status=1; }; \
	done; done; exit $$status

LAYOUT_PICTURE_STAGE ?= 3_3_place_gp
export LAYOUT_PICTURE_WIDTH ?= 1600
layout-picture:
	$(call layout_open_tool,picture.tcl,$(LAYOUT_PICTURE_STAGE))

layout-clean:
	rm -rf $(PNR_DIR)/results $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/objects $(LAYOUT_GEOMETRY)
-include $(LAYOUT_ROOT)/flow/views.mk
-include $(LAYOUT_ROOT)/flow/views_compare.mk

# Metal-only ECO on the routed release: make layout-metal-eco ECO=FILE ECO_VARIANT=NAME. The description maps onto
# free spares, the touched nets are routed again on ECO_LAYERS alone, and the result goes to its own folder.
ECO_LAYERS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
LAYOUT_ROUTING_LAYERS = $(foreach name,MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
  $(name)=$(shell sed -n 's/^export $(name) *= *//p' $(LAYOUT_ROOT)/flow/config.mk))
ECO_START ?= $(LAYOUT_RESULTS)/7_eco.odb
ECO_RESULTS = $(PNR_DIR)/results/asap7/mdd/$(ECO_VARIANT)
ECO_REPORTS = $(PNR_DIR)/reports/asap7/mdd/$(ECO_VARIANT)
ECO_LOGS = $(PNR_DIR)/logs/asap7/mdd/$(ECO_VARIANT)
eco_tool = export ECO_PHASE=$(1) ECO_MODE=$(2) ECO_SDC=$(LAYOUT_ROOT)/constraints/$(2).sdc \
  ECO_FROM=$(abspath $(ECO_START)) ECO_PLAN=$(ECO_RESULTS)/plan.tcl ECO_OUT=$(ECO_RESULTS) \
  ECO_REPORTS=$(ECO_REPORTS) ECO_VARIANT=$(ECO_VARIANT) ECO_LAYERS="$(ECO_LAYERS)" \
  ECO_HOLD_TARGET=$(LAYOUT_HOLD_MARGIN) $(LAYOUT_ROUTING_LAYERS); $(call layout_tool,metal_eco.tcl,$(ECO_VARIANT))

.PHONY: layout-metal-eco
layout-metal-eco:
	@test -n "$(ECO)" -a -n "$(ECO_VARIANT)" || { echo "metal eco: give ECO=FILE and ECO_VARIANT=NAME"; exit 1; }
	@test "$(ECO_VARIANT)" != base || { echo "metal eco: the variant may not be base"; exit 1; }
	@test -s $(ECO_START) || { echo "metal eco: no routed release $(ECO_START)"; exit 1; }
	@test -s $(LAYOUT_OBJECTS)/klayout.lyt || { echo "metal eco: no $(LAYOUT_OBJECTS)/klayout.lyt, make layout-gds first"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO) $(ECO_RESULTS)/description.eco
	$(PYTHON) $(LAYOUT_ROOT)/scripts/metal_eco.py plan $(ECO) --out $(ECO_RESULTS)/plan.tcl
	$(call layout_logged,$(call eco_tool,route,func),$(ECO_LOGS)/1_route.log)
	$(PYTHON) $(LAYOUT_ROOT)/scripts/metal_eco.py splice --base $(ECO_RESULTS)/edited.def \
	  --routed $(ECO_RESULTS)/routed_scratch.def --nets $(ECO_RESULTS)/touched_nets.txt \
	  --out $(ECO_RESULTS)/$(ECO_VARIANT).def
	$(call layout_logged,$(call eco_tool,finish,func),$(ECO_LOGS)/2_finish.log)
	@# the change is judged on the parasitics that sign-off extracts; the layout tool's own figures are given beside
	$(call layout_logged,export EXTRACT_DEF=$(abspath $(ECO_RESULTS))/$(ECO_VARIANT).def; \
	  $(call layout_extract_with,$(EXTRACT_RC),$(abspath $(ECO_RESULTS))/$(ECO_VARIANT).spef),$(ECO_LOGS)/3_extract.log)
	$(call layout_logged,cd $(ECO_RESULTS) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mdd \
	  -rd in_def=$(ECO_VARIANT).def -rd in_files="$(LAYOUT_CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(ECO_VARIANT).gds -rd tech_file=$(LAYOUT_OBJECTS)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py,$(ECO_LOGS)/4_gds.log)
	@status=0; for mode in func shift; do for extraction in signoff layout; do \
	  report=$(ECO_REPORTS)/timing_$${mode}_$$extraction.txt; \
	  ( export ECO_EXTRACTION=$$extraction; $(call eco_tool,timing,$$mode) ) > $$report 2>&1 \
	    || { [ $$extraction = layout ] || status=1; }; \
	  grep -h '^timing: \|^electrical: \|^metal eco: ' $$report \
	    || { echo "metal eco: FAIL no timing in $$report"; status=1; }; \
	done; done; cat $(ECO_REPORTS)/spares.txt; exit $$status
