export DESIGN_NAME = ruhr_det
export DESIGN_NICKNAME = ruhr_det
export PLATFORM = asap7

# netlist and constraints
PROJECT_ROOT = $(abspath $(DESIGN_DIR)/..)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/flow/ruhr_det/synth.v

# libraries
export ASAP7_USE_VT = LVT
MACRO_MASTERS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# corners
# The SRAMs have a typical view only, so it stands in both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 324.0 129.6
export CORE_AREA = 2.16 2.16 321.84 127.44
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export NODE_COUNT = 4
export TARGET_UTILIZATION = 52
export UTILIZATION_TOLERANCE = 5
export STATION_COLUMN_WIDTH = 8.1
export MIN_CHANNEL_WIDTH = 14

# macros
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/stations.tcl

# power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pdn_stacks.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/spare_cells.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/first_place.tcl
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/bus_layers.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/port_buffers.tcl
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export LINK_SPAN = 40
export TNS_END_PERCENT = 100

# scan
export MAX_SCAN_CHAIN = 800

# clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# repair aims under the slew limit, since routed nets come out slower than estimated
export SLEW_MARGIN = 10

# The stage scripts drop SDC_FILE before the clock tree, so the hooks that read
# the constraints again after the tree take the path under this name.
export FLOW_SDC_FILE = $(SDC_FILE)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_layers.tcl

# hold ECO on the routed database
# Flat timing at the top can read a block's hold a few ps worse than the block
# alone, so every endpoint that meets hold at the fast corner by less than
# 10 ps gets a delay cell, where setup has 100 ps to spare.
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_RESERVE = 100
export ECO_DELAY_CELL = HB1xp67_ASAP7_75t_L
# Before that, a hold cell that the extracted wires no longer need is taken out where every hold path
# through it keeps the margin and this guard (ps) without the cell's delay, at both corners, in up to
# so many rounds of taking out and routing again.
export ECO_RECOVER_GUARD = 5
export ECO_RECOVER_ROUNDS = 3

# finishing
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl
export GDS_ALLOW_EMPTY = fakeram.*
