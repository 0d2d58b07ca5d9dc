FLOW_WORK := $(PROJECT_ROOT)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ruhr_det/base
FINAL_RESULTS := $(FLOW_WORK)/results/asap7/ruhr_det/eco
FLOW_OUTPUT := $(BUILD)/flow/ruhr_det
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC := $(PROJECT_ROOT)/constraints/flow.sdc
FLOW_THREADS := 6
PLACED_DEF := $(FLOW_OUTPUT)/placed.def
PLACED_NETLIST := $(FLOW_OUTPUT)/placed.v

# The stock flow remakes every stage from synthesis unless its own synthesis
# results are marked old, so the netlist and the constraints are put in place
# here and each stage is started by its do- target.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	PNR_NET_LAYERS_TCL=$(PNR_NET_LAYERS_TCL) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS := $(wildcard flow/config.mk flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/stations.tcl flow/pdn.tcl flow/pdn_stacks.tcl)
PLACE_SCRIPTS := $(wildcard flow/spare_cells.tcl flow/first_place.tcl flow/scan_stitch.tcl flow/bus_layers.tcl flow/port_buffers.tcl $(PNR_NET_LAYERS_TCL))
CTS_SCRIPTS := $(wildcard flow/clock_tree.tcl flow/cts.tcl flow/hold_repair.tcl)
ROUTE_SCRIPTS := $(wildcard flow/route_layers.tcl flow/hold_repair.tcl)
ECO_SCRIPTS := $(wildcard flow/eco_hold.tcl flow/hold_recover.tcl)
FINAL_SCRIPTS := $(wildcard flow/final.tcl)

.PHONY: floorplan place cts global-route route eco final check-floorplan layout-picture FORCE

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(PLACED_DEF) $(PLACED_NETLIST)

# A copy is made only when the netlist differs, so that a new netlist of the
# same content keeps the stages that follow.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) FORCE
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

FORCE:

# The constraints source their neighbours from their own folder, so they are
# read in place. A digest of the files that the flow reads makes the stages
# follow their content, and the mode and view files stay out of it.
FLOW_SDC_FILES := $(addprefix constraints/,flow.sdc clocks.sdc core.sdc fabric.sdc scan.sdc crossings.sdc)

$(FLOW_RESULTS)/1_2_yosys.sdc: FORCE
	@mkdir -p $(@D)
	@{ echo "source $(FLOW_SDC)"; echo "# $$(cat $(FLOW_SDC_FILES) | md5sum | cut -d ' ' -f 1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_SCRIPTS)
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(FLOW_MAKE) do-place

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_RESULTS)/3_place.odb flow/placed.tcl
	@mkdir -p $(FLOW_OUTPUT)
	PLACED_DEF=$(abspath $(PLACED_DEF)) PLACED_NETLIST=$(abspath $(PLACED_NETLIST)) \
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/placed.tcl RUN_LOG_NAME_STEM=3_7_placed \
		|| { rm -f $(PLACED_DEF) $(PLACED_NETLIST); exit 1; }

cts: $(FLOW_RESULTS)/4_cts.odb

global-route: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

eco: $(FINAL_RESULTS)/5_route.odb

final: $(FLOW_OUTPUT)/final.def $(FLOW_OUTPUT)/final.gds

# the sign-off configuration reads the finished layout under these names
$(FLOW_OUTPUT)/final.def: $(FINAL_RESULTS)/6_final.gds
	cp $(FINAL_RESULTS)/6_final.def $@

$(FLOW_OUTPUT)/final.gds: $(FINAL_RESULTS)/6_final.gds
	cp $< $@

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(FLOW_MAKE) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(FLOW_MAKE) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The hold ECO works on the routed database and writes its own flow variant,
# from which the finished layout is made.
$(FINAL_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(ECO_SCRIPTS) $(ROUTE_SCRIPTS)
	@mkdir -p $(@D)
	ECO_RESULTS=$(FINAL_RESULTS) $(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
		|| { rm -f $@; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(FINAL_RESULTS)/5_route.sdc

$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(FLOW_MAKE) FLOW_VARIANT=eco do-final do-gds

# floorplan and scan targets on the placed design, or on CHECK_DEF
CHECK_DEF ?= $(PLACED_DEF)
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(abspath $(CHECK_DEF)) \
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# the picture of the placed design, or of LAYOUT_DEF
LAYOUT_DEF ?= $(PLACED_DEF)
LAYOUT_PNG ?= $(FLOW_OUTPUT)/placed.png
layout-picture: $(LAYOUT_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(LAYOUT_DEF)) LAYOUT_PNG=$(abspath $(LAYOUT_PNG)) \
	$(FLOW_MAKE) run OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/layout_picture.tcl \
		RUN_LOG_NAME_STEM=layout_picture

# the spare-cell map of the placed design, committed for later metal-only changes
SPARE_MAP ?= doc/spare_cell_map.tsv
.PHONY: spare-map
SPARE_DEF ?= $(PLACED_DEF)
spare-map: $(SPARE_DEF)
	SPARE_DEF=$(abspath $(SPARE_DEF)) SPARE_MAP=$(abspath $(SPARE_MAP)) \
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/spare_map.tcl RUN_LOG_NAME_STEM=spare_map
