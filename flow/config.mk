export DESIGN_NAME = mdd
export DESIGN_NICKNAME = mdd
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_DIR := $(abspath $(FLOW_DIR))
PLATFORM_ROOT = $(FLOW_HOME)/platforms/asap7

# netlist, constraints and geometry from flow/layout.mk
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE = $(LAYOUT_SDC)
export FLOORPLAN_GEOMETRY = $(LAYOUT_GEOMETRY)/floorplan.tcl
-include $(LAYOUT_GEOMETRY)/floorplan.mk

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
SRAM_LEFS = $(PLATFORM_ROOT)/lef/fakeram7_256x34.lef $(PLATFORM_ROOT)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_ROOT)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_ROOT)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# floorplan; pins go in as a footprint script, so the flow's own pin placer leaves them where they are
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_repair.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions.tcl
# regions.tcl buffers the ports itself, before the regions take their groups
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/release_regions.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/case_ports.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 16
export ASYNC_INPUT_PORTS = rst_n hresetn

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 12 \
  -root_buf BUFx12f_ASAP7_75t_R -buf_list "BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R"
export SRAM_CLOCK_LEAD = 0.045
# Hold repair before routing aims just under zero on estimated wires, and the ECO stage keeps the margin on the
# extracted routed wires. Margins are in the constraints' time unit, which is ps on this kit. At zero the repair
# also pads paths that meet narrowly. Just under zero it still pads some: after global routing in run 47, 12
# endpoints missed and the repair inserted 1,434 cells, against 2,407 for 73 endpoints at zero in run 45.
export HOLD_SLACK_MARGIN = -0.01
# Sign-off must read 15 ps of hold at every corner. On the feed inputs it read 13.8 ps where the ECO stage aimed
# at 17 (run 90). An aim of 20 took 4,230 hold cells (run 91), over the 4,000 allowed, and 19 keeps 2.2 ps more than 17.
export ECO_HOLD_MARGIN = 19
export ECO_MERGE_HOLD_RUNS = 1
# The ECO rounds extract with the layout tool, as in release 1.3; signoff extracts them as sign-off does (run 103)
export ECO_EXTRACTOR = layout
# every setup repair aims past the worst functional slack that the layout has reached at the slow corner
export SETUP_SLACK_MARGIN = 125
export ECO_SETUP_MARGIN = 125
export CONSTRAINTS_SDC = $(LAYOUT_SDC)

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/routing.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/supply_rc.tcl

export SKIP_REPORT_METRICS = 1
