# the specification's floorplan picture, from the placed design
FLOORPLAN_DEF ?= $(PLACED_DEF)
FLOORPLAN_WIDTH ?= 1200
PICTURES_DIR ?= $(BUILD)/pictures

# Highlights are drawn only in a GUI session, so the viewer starts with its GUI
# on the offscreen platform.
doc/images/floorplan.png: $(FLOORPLAN_DEF) scripts/floorplan_picture.tcl
	@mkdir -p $(PICTURES_DIR)
	QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$(abspath $(FLOORPLAN_DEF)) FLOORPLAN_PNG=$(abspath $@) \
	FLOORPLAN_WIDTH=$(FLOORPLAN_WIDTH) \
	$(FLOW_MAKE) WORK_HOME=$(abspath $(PICTURES_DIR))/work NUM_CORES=1 run OPENROAD_EXE=$$(command -v openroad) \
		OR_ARGS=-gui RUN_SCRIPT=$(PROJECT_ROOT)/scripts/floorplan_picture.tcl RUN_LOG_NAME_STEM=floorplan_picture \
		> $(PICTURES_DIR)/floorplan_picture.log 2>&1 || { grep -h 'ERROR' $(PICTURES_DIR)/floorplan_picture.log; rm -f $@; exit 1; }
