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
.PHONY: change-reach change-reach-bad change-paths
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
# The project's views and checks on a change's layout. Every target reads the change's files alone and the
# release's floorplan DEF and chain report through LAYOUT_RESULTS and LAYOUT_REPORTS, so that nothing
# of the release is made again.
CHANGE_STAGE = $(CHANGE)
CHANGE_VIEWS_DIR = build/views-$(CHANGE)
CHANGE_VIEWS_COPY = views/$(CHANGE)
CHANGE_CHECKS_DIR = $(CHECKS_DIR)/$(CHANGE)
CHANGE_LOGS = $(PNR_DIR)/logs/asap7/mdd/$(CHANGE)
# $(1) reports folder
change_layout_to = LAYOUT_RESULTS=$(CHANGE_RESULTS) LAYOUT_REPORTS=$(1) LAYOUT_LOGS=$(CHANGE_LOGS)
CHANGE_LAYOUT = $(call change_layout_to,$(abspath $(CHANGE_REPORTS)))
CHANGE_VIEWS = $(CHANGE_LAYOUT) VIEWS_STAGE=$(CHANGE_STAGE) VIEWS_DIR=$(abspath $(CHANGE_VIEWS_DIR)) \
  VIEWS_ORDER="odb:def v:odb gds:def spef:def" TRIAL_TOP_DIR=$(abspath build/trial_top-$(CHANGE))
CHANGE_COMMITTED_VIEWS = mdd.lef $(foreach mode,func shift,$(foreach corner,slow typical fast,mdd_$(mode)_$(corner).lib))

.PHONY: change-views change-views-copy change-views-checks change-checks change-checks-bad

# the release's recipe on the change's layout; the committed copies must equal the build
change-views:
	@test -s $(CHANGE_RESULTS)/$(CHANGE_STAGE).odb || { echo "change views FAIL: no $(CHANGE_RESULTS)/$(CHANGE_STAGE).odb"; exit 1; }
	$(MAKE) --no-print-directory views $(CHANGE_VIEWS)
	@status=0; for view in $(CHANGE_COMMITTED_VIEWS); do \
	  cmp -s $(CHANGE_VIEWS_DIR)/$$view $(CHANGE_VIEWS_COPY)/$$view \
	    || { echo "change views FAIL: $(CHANGE_VIEWS_COPY)/$$view differs from the build (make change-views-copy)"; status=1; }; \
	done; \
	test $$status = 0 && echo "change views PASS: $(CHANGE_VIEWS_COPY) equals $(CHANGE_VIEWS_DIR)"

change-views-copy:
	mkdir -p $(CHANGE_VIEWS_COPY)
	cd $(CHANGE_VIEWS_DIR) && cp $(CHANGE_COMMITTED_VIEWS) $(abspath $(CHANGE_VIEWS_COPY))/

# views-compare, views-sdc-compare, the trial top and its DRC band, each on the change's views
CHANGE_VIEWS_CHECKS = views-compare views-sdc-compare trial-top trial-top-drc

change-views-checks:
	@failed=""; for step in $(CHANGE_VIEWS_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step $(CHANGE_VIEWS) || failed="$$failed $$step"; \
	  echo "change-views-checks: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "change-views-checks: FAIL in$$failed"; exit 1; fi; \
	echo "change-views-checks: PASS"

# the registers and clock leaves that the change takes, by its spare report
CHANGE_SPARES_REPORT = $(CHANGE_REPORTS)/spares.txt
change_registers = $(shell sed -n 's/^spare: register [^ ]* on \([^ ,]*\),.*/\1/p' $(CHANGE_SPARES_REPORT))
change_leaves = $(sort $(shell sed -n 's/^spare: .*clock leaf \([^ ,]*\).*/\1/p' $(CHANGE_SPARES_REPORT)))
CHANGE_PROBES = tests/eco/$(CHANGE)/irq_probe.sv

.PHONY: change-scan change-xprop change-cells change-spares change-clock-slew change-port-timing change-clock-arrival

# the release's 16 chains through the change's netlist; the taken registers must be on none of them
change-scan:
	@test -n "$(change_registers)" || { echo "check-scan: FAIL no taken register in $(CHANGE_SPARES_REPORT)"; exit 1; }
	@for register in $(change_registers); do \
	  ! grep -qw "$$register" $(LAYOUT_REPORTS)/scan_chains.txt || { echo "check-scan: FAIL $$register is on a chain"; exit 1; }; \
	done; echo "check-scan: $(change_registers) on no chain of $(LAYOUT_REPORTS)/scan_chains.txt"
	$(MAKE) --no-print-directory check-scan SCAN_NETLISTS=$(CHANGE_RESULTS)/$(CHANGE_STAGE).v SCAN_DIR=$(CHANGE_CHECKS_DIR)/scan

# the change's RTL and netlist, with the new interrupt bits watched beside the ports
change-xprop:
	$(MAKE) --no-print-directory check-xprop XPROP_DIR=$(CHANGE_CHECKS_DIR)/xprop XPROP_RTL="$(CHANGE_RTL_FILES)" \
	  XPROP_NETLIST=$(CHANGE_RESULTS)/$(CHANGE_STAGE).v \
	  XPROP_RTL_PROBES="$(CHANGE_PROBES) tests/eco/$(CHANGE)/irq_probe_rtl.sv" \
	  XPROP_NETLIST_PROBES="$(CHANGE_PROBES) tests/eco/$(CHANGE)/irq_probe_netlist.sv"
	@for run in rtl netlist; do \
	  grep -h "^XPROP IRQ_ENABLE\[2\] and IRQ_STATUS\[2\] known" $(CHANGE_CHECKS_DIR)/xprop/$$run.log \
	    || { echo "check-xprop: FAIL no verdict on the interrupt bits in $(CHANGE_CHECKS_DIR)/xprop/$$run.log"; exit 1; }; \
	done

change-cells:
	$(MAKE) --no-print-directory check-cells-all CHECKS_DIR=$(CHANGE_CHECKS_DIR) \
	  CELL_CHECK_DESIGNS="$(CHANGE_RESULTS)/$(CHANGE_STAGE).v $(CHANGE_RESULTS)/$(CHANGE_STAGE).def"

# against the floorplan that placed the spares, with what the description and the spare report say it takes
change_spare_census = $(PYTHON) scripts/change_spares.py $(LAYOUT_RESULTS)/2_floorplan.def $(1) \
  --description $(CHANGE_SOURCE)/change.eco --report $(CHANGE_SPARES_REPORT)

change-spares:
	@mkdir -p $(CHANGE_REPORTS)
	@$(call change_spare_census,$(CHANGE_RESULTS)/$(CHANGE_STAGE).def) > $(CHANGE_REPORTS)/spare_census.txt 2>&1; \
	  status=$$?; cat $(CHANGE_REPORTS)/spare_census.txt; exit $$status

# every clock pin, with each pin of the leaves that the taken registers join
change-clock-slew:
	@test -n "$(change_leaves)" || { echo "clock slew FAIL: no clock leaf in $(CHANGE_SPARES_REPORT)"; exit 1; }
	$(MAKE) --no-print-directory layout-clock-slew $(CHANGE_LAYOUT) LAYOUT_CLOCK_SLEW_STAGE=$(CHANGE_STAGE) \
	  LAYOUT_CLOCK_SLEW_NETS="$(change_leaves)"
	@for report in $(CHANGE_REPORTS)/clock_slew_$(CHANGE_STAGE)_*.txt; do for register in $(change_registers); do \
	  grep -q "^clock slew: net .* $$register/CLK [0-9]" $$report || { echo "clock slew FAIL: $$register/CLK is not in $$report"; exit 1; }; \
	done; done; echo "clock slew: $(addsuffix /CLK,$(change_registers)) timed in every mode and corner"

change-port-timing:
	$(MAKE) --no-print-directory layout-port-timing $(CHANGE_LAYOUT) LAYOUT_PORT_TIMING_STAGE=$(CHANGE_STAGE)

change-clock-arrival:
	$(MAKE) --no-print-directory layout-clock-arrival $(CHANGE_LAYOUT) LAYOUT_CLOCK_ARRIVAL_STAGE=$(CHANGE_STAGE)

CHANGE_CHECK_STEPS = change-scan change-xprop change-cells change-spares change-reach change-clock-slew change-port-timing \
  change-clock-arrival

change-checks:
	@failed=""; for step in $(CHANGE_CHECK_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "change-checks: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "change-checks: FAIL in$$failed"; exit 1; fi; \
	echo "change-checks: PASS"

# bad inputs of the change's own checks: an untaken spare rewired and a taken one moved, a clock net asked for
# that is not on the tree, and the status register fed from its own output, so that reset never reaches it
CHANGE_BAD_DIR = $(CHANGE_CHECKS_DIR)/bad

change-checks-bad:
	rm -rf $(CHANGE_BAD_DIR)
	mkdir -p $(CHANGE_BAD_DIR)/spares $(CHANGE_BAD_DIR)/clock_slew $(CHANGE_BAD_DIR)/xprop
	sed -e 's/( spare_010_nand2_0 A ) //' -e 's/^\( *- _3923_ \)/\1( spare_010_nand2_0 A ) /' \
	  -e 's/^\( *- spare_152_dff0 [^ ]* + FIXED ( \)[0-9]*/\1999999/' \
	  $(CHANGE_RESULTS)/$(CHANGE_STAGE).def > $(CHANGE_BAD_DIR)/spares/$(CHANGE_STAGE).def
	! $(call change_spare_census,$(CHANGE_BAD_DIR)/spares/$(CHANGE_STAGE).def) > $(CHANGE_BAD_DIR)/spares/check.txt 2>&1
	grep -q "^spare census: spare_010_nand2_0/A (not taken) is on _3923_, should be on spare_010_tie0" $(CHANGE_BAD_DIR)/spares/check.txt
	grep -q "^spare census: spare_152_dff0 moved" $(CHANGE_BAD_DIR)/spares/check.txt
	! $(MAKE) --no-print-directory layout-clock-slew $(call change_layout_to,$(abspath $(CHANGE_BAD_DIR))/clock_slew) \
	  LAYOUT_CLOCK_SLEW_STAGE=$(CHANGE_STAGE) LAYOUT_CLOCK_SLEW_NETS=rev_enable > $(CHANGE_BAD_DIR)/clock_slew/check.txt 2>&1
	test $$(grep -c "^clock slew FAIL: .* 0 over" $(CHANGE_BAD_DIR)/clock_slew/check.txt) -eq 6
	test $$(cat $(CHANGE_BAD_DIR)/clock_slew/clock_slew_*.txt | grep -c "^clock slew: net rev_enable is not on the clock tree") -eq 6
	sed 's/\.D(rev_drop_d)/.D(rev_drop)/' $(CHANGE_RESULTS)/$(CHANGE_STAGE).v > $(CHANGE_BAD_DIR)/xprop/netlist.v
	test $$(grep -c "\.D(rev_drop)" $(CHANGE_BAD_DIR)/xprop/netlist.v) -eq 1
	! $(MAKE) --no-print-directory check-xprop XPROP_DIR=$(CHANGE_BAD_DIR)/xprop XPROP_RTL="$(CHANGE_RTL_FILES)" \
	  XPROP_NETLIST=$(CHANGE_BAD_DIR)/xprop/netlist.v \
	  XPROP_RTL_PROBES="$(CHANGE_PROBES) tests/eco/$(CHANGE)/irq_probe_rtl.sv" \
	  XPROP_NETLIST_PROBES="$(CHANGE_PROBES) tests/eco/$(CHANGE)/irq_probe_netlist.sv" > $(CHANGE_BAD_DIR)/xprop/check.txt 2>&1
	grep -q "^XPROP FAIL: IRQ_ENABLE\[2\] and IRQ_STATUS\[2\] unknown in [1-9][0-9]* of" $(CHANGE_BAD_DIR)/xprop/netlist.log
	grep -q "^XPROP IRQ_ENABLE\[2\] and IRQ_STATUS\[2\] known" $(CHANGE_BAD_DIR)/xprop/rtl.log
	@echo "change-checks-bad: the rewired and the moved spare, the clock net off the tree and the status register without reset fail as they should"

# the worst paths of the change's sign-off run, and those through the cells that it took
change-paths: $(PATHS_DIR)/$(CHANGE)_cells.txt
	$(MAKE) --no-print-directory worst-paths RUN=$(SIGNOFF_CHANGE_OUT) CELLS=$(PATHS_DIR)/$(CHANGE)_cells.txt

# without a layout: the patches apply, the design description is written, the description reads, and a run list
# that drops a release run fails
.PHONY: change-ci
change-ci: change-sources
	@mkdir -p $(CHANGE_DIR)
	$(PYTHON) scripts/metal_eco.py plan $(CHANGE_SOURCE)/change.eco --out $(CHANGE_DIR)/plan.tcl
	$(MAKE) --no-print-directory change-design-bad

# the change's corner of the layout, for the records; highlighting needs the viewer, which runs offscreen
.PHONY: change-picture
change-picture:
	export CHANGE_DEF=$(abspath $(CHANGE_RESULTS))/$(CHANGE).def CHANGE_SPARES=$(abspath $(CHANGE_REPORTS))/spares.txt \
	  CHANGE_NETS=$(abspath $(CHANGE_RESULTS))/touched_nets.txt CHANGE_PICTURE=$(abspath $(PNR_DIR))/mdd_$(CHANGE).png; \
	  $(LAYOUT_ENV) LAYOUT_STAGE=$(CHANGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -threads $(LAYOUT_THREADS) \
	  -exit $(LAYOUT_ROOT)/flow/change_picture.tcl
	convert $(PNR_DIR)/mdd_$(CHANGE).png -resize 640x -colors 64 runs/mdd_$(CHANGE).png
