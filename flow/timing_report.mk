READ_PATH_DIR := $(BUILD)/timing_report
READ_PATH_THREADS := 4

# parasitics and figures of the whole sign-off run
READ_PATH_PARASITICS ?= $(BUILD)/signoff/full/parasitics
READ_PATH_SIGNOFF_REPORT ?= $(READ_PATH_PARASITICS)/../report.json
READ_PATH_CORNER := SS
READ_PATH_FIGURE := setup_slack_func_$(READ_PATH_CORNER)_ns
READ_PATH_TOLERANCE_PS := 1

READ_PATH_NETLIST ?= $(FINAL_RESULTS)/6_final.v
READ_PATH_SDC := $(PROJECT_ROOT)/constraints/func.sdc

# slow-corner libraries, SRAM views last
# The sign-off command reads its own copy of the sequential libraries, whose clock gate arcs lack their when
# conditions. That copy changed no slack of this report on R4, so the kit's files are read here.
READ_PATH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
READ_PATH_LIBS := $(foreach vt,RVT LVT,$(addprefix $(READ_PATH_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(READ_PATH_LIB_DIR)/$(macro).lib)

.PHONY: read-path-report

read-path-report:
	@mkdir -p $(READ_PATH_DIR)
	@rm -f $(READ_PATH_DIR)/read_paths.txt
	READ_PATH_LIBS="$(READ_PATH_LIBS)" READ_PATH_NETLIST=$(abspath $(READ_PATH_NETLIST)) \
	READ_PATH_SPEF=$(abspath $(READ_PATH_PARASITICS)/$(READ_PATH_CORNER).spef) READ_PATH_SDC=$(READ_PATH_SDC) \
	READ_PATH_SIGNOFF_REPORT=$(abspath $(READ_PATH_SIGNOFF_REPORT)) READ_PATH_FIGURE=$(READ_PATH_FIGURE) \
	READ_PATH_TOLERANCE_PS=$(READ_PATH_TOLERANCE_PS) READ_PATH_REPORT=$(abspath $(READ_PATH_DIR)/read_paths.txt) \
	sta -no_init -no_splash -threads $(READ_PATH_THREADS) -exit scripts/read_path_report.tcl \
		> $(READ_PATH_DIR)/read_path_report.log 2>&1; status=$$?; \
		grep -h '^read path report: ' $(READ_PATH_DIR)/read_path_report.log || tail -n 20 $(READ_PATH_DIR)/read_path_report.log; \
		[ $$status -eq 0 ] && grep -q '^read path report: done' $(READ_PATH_DIR)/read_path_report.log \
		&& cat $(READ_PATH_DIR)/read_paths.txt

# no timed path from or to a port passes through an SRAM pin, on the finished netlist and the same parasitics
.PHONY: port-sram-paths
port-sram-paths:
	@mkdir -p $(READ_PATH_DIR)
	PORT_SRAM_LIBS="$(READ_PATH_LIBS)" PORT_SRAM_NETLIST=$(abspath $(READ_PATH_NETLIST)) \
	PORT_SRAM_SPEF=$(abspath $(READ_PATH_PARASITICS)/$(READ_PATH_CORNER).spef) \
	PORT_SRAM_SDC=$(PROJECT_ROOT)/constraints/views.sdc PORT_SRAM_REPORT=$(abspath $(READ_PATH_DIR)/port_sram_paths.txt) \
	sta -no_init -no_splash -threads $(READ_PATH_THREADS) -exit scripts/port_sram_paths.tcl \
		> $(READ_PATH_DIR)/port_sram_paths.log 2>&1; status=$$?; \
		grep -h '^port sram paths: ' $(READ_PATH_DIR)/port_sram_paths.log || tail -n 20 $(READ_PATH_DIR)/port_sram_paths.log; \
		[ $$status -eq 0 ] && tail -n 1 $(READ_PATH_DIR)/port_sram_paths.log | grep -q '^port sram paths: PASS'
