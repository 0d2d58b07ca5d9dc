CHECKS_FIGURES ?= $(CHECKS_DIR)/figures

.PHONY: vt-share clock-report checks-selftest

# Each check prints its figures as "figure NAME VALUE UNIT". They are kept one
# file a figure, with the input they were measured on, also when the check fails.
save_figures = mkdir -p $(CHECKS_FIGURES) && awk -v folder=$(CHECKS_FIGURES) -v source=$(2) \
	'$$1 == "figure" { file = folder "/" $$2 ".txt"; print $$2, $$3, $$4, source > file; close(file) }' $(1)
project_path = $(patsubst $(PROJECT_ROOT)/%,%,$(abspath $(1)))

# threshold flavours of the finished layout
VT_DEF ?= $(FLOW_OUTPUT)/final.def
VT_SLVT_LIMIT_PCT ?= 28

vt-share: $(VT_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/vt_share.py $(VT_DEF) $(VT_SLVT_LIMIT_PCT) > $(CHECKS_DIR)/vt_share.log 2>&1; status=$$?; \
		cat $(CHECKS_DIR)/vt_share.log; \
		$(call save_figures,$(CHECKS_DIR)/vt_share.log,$(call project_path,$(VT_DEF))) || status=1; \
		[ $$status -eq 0 ] && grep -q '^vt share: PASS' $(CHECKS_DIR)/vt_share.log

# clock arrivals on the routed database, at each corner of the flow
CLOCK_ODB ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(FINAL_RESULTS)/6_final.spef
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF)
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF)
CLOCK_INSERTION_LIMIT_PS ?= 400
CLOCK_SKEW_LIMIT_PS ?= 80
CLOCK_EDGE_OFFSET_LIMIT_PS ?= 30
HCLK_SKEW_LIMIT_PS ?= 30

clock-report:
	@mkdir -p $(CHECKS_DIR)
	CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC=$(FLOW_SDC) \
	CLOCK_SPEF_SLOW=$(abspath $(CLOCK_SPEF_SLOW)) CLOCK_SPEF_FAST=$(abspath $(CLOCK_SPEF_FAST)) \
	CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	CLOCK_EDGE_OFFSET_LIMIT_PS=$(CLOCK_EDGE_OFFSET_LIMIT_PS) HCLK_SKEW_LIMIT_PS=$(HCLK_SKEW_LIMIT_PS) \
	$(FLOW_MAKE) NUM_CORES=$(TOOL_THREADS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_report > $(CHECKS_DIR)/clock_report.log 2>&1; status=$$?; \
		grep -h '^figure \|^sram \|^registers \|^clock report: ' $(CHECKS_DIR)/clock_report.log \
			|| tail -n 20 $(CHECKS_DIR)/clock_report.log; \
		$(call save_figures,$(CHECKS_DIR)/clock_report.log,$(call project_path,$(CLOCK_ODB))) || status=1; \
		[ $$status -eq 0 ] && grep -q '^clock report: PASS' $(CHECKS_DIR)/clock_report.log

# Every check of the project is run on a bad input and must fail there with
# its own message. The inputs are written into SELFTEST_DIR from the layout.
SELFTEST_DIR ?= $(CHECKS_DIR)/selftest
SELFTEST_NETLIST ?= $(PLACED_NETLIST)
SELFTEST_CHAINS ?= $(CHECK_CHAINS)
SELFTEST_DEF ?= $(PLACED_DEF)
SELFTEST_ODB ?= $(CLOCK_ODB)
SELFTEST_SPEF ?= $(CLOCK_SPEF)
CHECKS_SUBMAKE ?= $(MAKE) --no-print-directory

checks-selftest: $(SELFTEST_NETLIST) $(SELFTEST_CHAINS) $(SELFTEST_DEF) $(CELL_MODELS)
	SELFTEST_DIR=$(abspath $(SELFTEST_DIR)) SELFTEST_NETLIST=$(abspath $(SELFTEST_NETLIST)) \
	SELFTEST_CHAINS=$(abspath $(SELFTEST_CHAINS)) SELFTEST_DEF=$(abspath $(SELFTEST_DEF)) \
	SELFTEST_ODB=$(abspath $(SELFTEST_ODB)) SELFTEST_SPEF=$(abspath $(SELFTEST_SPEF)) \
	CELL_MODELS=$(abspath $(CELL_MODELS)) RTL_FILES="$(RTL_FILES)" CHECKS_SUBMAKE="$(CHECKS_SUBMAKE)" \
	bash scripts/checks_selftest.sh
