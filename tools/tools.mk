SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr || echo laypnr)
SIM_EXE := poppy
EQUIV_EXE := eqcheck
TOOL_THREADS := 4

# per-net layer ranges for the place-and-route hooks
PNR_NET_LAYERS_TCL := $(CURDIR)/tools/net_layers.tcl

.PHONY: synth eqcheck eqcheck-synth

# RTL sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif

# synthesis
SYNTH_DIR := $(BUILD)/flow/ruhr_det
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
SYNTH_SDC := constraints/flow.sdc
SYNTH_VT := LVT
SYNTH_MACROS := fakeram_256x64 fakeram7_128x64 fakeram7_256x32
SYNTH_PARAMETERS ?=

synth: $(SYNTH_NETLIST)

SYNTH_SDC_FILES := $(addprefix constraints/,flow.sdc clocks.sdc core.sdc fabric.sdc scan.sdc crossings.sdc)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC_FILES) tools/synth.tcl scripts/register_rows.tcl
	@mkdir -p $(@D)
	@rm -f $@
	SYNTH_DIR=$(@D) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_MACROS="$(SYNTH_MACROS)" \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	tclsh scripts/register_rows.tcl $@ $(@D)/synth_stages >> $(@D)/synth.log || { rm -f $@; exit 1; }
	@grep -h 'FLOW-04[0-2]\]' $(@D)/synth.log >> $(@D)/synth_summary.txt
	@cat $(@D)/synth_summary.txt

# one node count in a folder of its own (make synth-nodes NODES=3), for sizing only
.PHONY: synth-nodes
synth-nodes:
	@test -n "$(NODES)" || { echo "synth-nodes needs NODES, such as NODES=3"; exit 1; }
	$(MAKE) synth BUILD=$(BUILD)/node_count/$(NODES) SYNTH_PARAMETERS=NODE_COUNT=$(NODES)

# equivalence of a netlist with the RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
EQUIV_DIR := $(BUILD)/synth/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(foreach macro,$(SYNTH_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
PLACED_NETLIST ?= $(BUILD)/flow/ruhr_det/placed.v

define prove_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top ruhr_det --names slang --threads $(TOOL_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
		|| { tail -n 20 $(2)/ref.log; exit 1; }
	EQUIV_THREADS=$(TOOL_THREADS) EQUIV_BUDGET_S=900 tclsh tools/equiv_job.tcl $(1) $(SYNTH_DIR)/synth_stages $(2) $(EQUIV_LIBS)
	cd "$$(readlink -f $(2))" && $(EQUIV_EXE) --config job.yaml > equiv.out 2>&1; status=$$?; \
		grep -h 'Verdict' equiv.out || tail -n 20 equiv.out; exit $$status
endef

eqcheck-synth: $(SYNTH_NETLIST)
	$(call prove_equivalence,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth)

# The layout's makefile comes later and may name the placed netlist itself.
.SECONDEXPANSION:
eqcheck: $$(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prove_equivalence,$(PLACED_NETLIST),$(EQUIV_DIR)/placed)

# netlist and reset checks of the project
CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
SRAM_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv rtl/models/fakeram7_256x32.sv
# The netlist checks take the placed netlist unless CHECK_NETLIST names another,
# such as the routed one. These names are kept apart from the layout's own
# variables, which the layout stages read from the environment.
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv
SIM_NETLIST_OPTIONS := --timescale 1ns/1ps -nospecify --threads $(TOOL_THREADS)

.PHONY: checks scan-shift reset-x reset-x-netlist pass-through-proof

checks: scan-shift reset-x reset-x-netlist pass-through-proof

$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@

# The simulator's exit code and the bench's own verdict line must both show a pass.
scan-shift: $$(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	tclsh scripts/scan_shift.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_DIR)/scan_shift/chains.hex
	$(SIM_EXE) sim $(SIM_NETLIST_OPTIONS) --top scan_shift_tb tb/checks/scan_shift_tb.sv $(CHECK_NETLIST) \
		$(SRAM_MODELS) $(CELL_MODELS) +chains=$(CHECKS_DIR)/scan_shift/chains.hex \
		> $(CHECKS_DIR)/scan_shift/sim.log 2>&1; status=$$?; \
		grep -h 'scan shift: \(PASS\|FAIL\)' $(CHECKS_DIR)/scan_shift/sim.log || tail -n 20 $(CHECKS_DIR)/scan_shift/sim.log; \
		[ $$status -eq 0 ] && grep -q '^scan shift: PASS' $(CHECKS_DIR)/scan_shift/sim.log

reset-x:
	@mkdir -p $(CHECKS_DIR)/reset_x
	$(SIM_EXE) sim --timescale 1ns/1ps --threads $(TOOL_THREADS) --top reset_x_tb -y rtl/models -y tb/models \
		tb/checks/reset_x_tb.sv $(RTL_FILES) > $(CHECKS_DIR)/reset_x/rtl.log 2>&1; status=$$?; \
		grep -h 'reset x check: [^0-9]' $(CHECKS_DIR)/reset_x/rtl.log | tail -n 8; \
		[ $$status -eq 0 ] && grep -q '^reset x check: PASS' $(CHECKS_DIR)/reset_x/rtl.log

reset-x-netlist: $$(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/reset_x
	$(SIM_EXE) sim $(SIM_NETLIST_OPTIONS) --top reset_x_tb tb/checks/reset_x_tb.sv $(CHECK_NETLIST) \
		$(SRAM_MODELS) $(CELL_MODELS) > $(CHECKS_DIR)/reset_x/netlist.log 2>&1; status=$$?; \
		grep -h 'reset x check: [^0-9]' $(CHECKS_DIR)/reset_x/netlist.log | tail -n 8; \
		[ $$status -eq 0 ] && grep -q '^reset x check: PASS' $(CHECKS_DIR)/reset_x/netlist.log

# two-cycle proof of the pass-through on the placed netlist, by trace and by sequential equivalence
PASS_THROUGH_DIR := $(CHECKS_DIR)/pass_through
pass-through-proof: $$(CHECK_NETLIST)
	rm -rf $(PASS_THROUGH_DIR) && mkdir -p $(PASS_THROUGH_DIR)/in
	tclsh scripts/pass_through_proof.tcl $(CHECK_NETLIST) $(PASS_THROUGH_DIR)/in/net.v
	$(SYNTH_EXE) ref --top pass_through_reference --findings $(PASS_THROUGH_DIR)/in/findings.txt \
		-o $(PASS_THROUGH_DIR)/in/ref.v tb/checks/pass_through_reference.sv > $(PASS_THROUGH_DIR)/ref.log 2>&1 \
		|| { tail -n 20 $(PASS_THROUGH_DIR)/ref.log; exit 1; }
	EQUIV_THREADS=$(TOOL_THREADS) EQUIV_BUDGET_S=600 tclsh tools/pass_through_job.tcl $(PASS_THROUGH_DIR) $(EQUIV_LIBS)
	cd "$$(readlink -f $(PASS_THROUGH_DIR))" && $(EQUIV_EXE) --config job.yaml > equiv.out 2>&1; status=$$?; \
		grep -h 'Verdict' equiv.out || tail -n 20 equiv.out; exit $$status

# tool-neutral names used by the top Makefile and the landing script
.PHONY: equivalence equivalence-synth
equivalence: eqcheck
equivalence-synth: eqcheck-synth

# unit benches: the control plane (crossings with drifting clocks, resets in mid-transfer, every
# register) and the item queues at depths 1, 2, 3 and 8 (full-queue exchanges, which the block's
# schedule never brings to a one-entry queue)
UNIT_DIR := $(BUILD)/units
CONTROL_PLANE_RTL := rtl/control_plane.sv rtl/register_file.sv rtl/config_crossing.sv rtl/error_crossing.sv
.PHONY: unit-tests
unit-tests:
	@mkdir -p $(UNIT_DIR)
	for hclk in 2000 1500 3300; do \
		$(SIM_EXE) sim --timescale 1ns/1ps --top control_plane_tb tb/units/control_plane_tb.sv $(CONTROL_PLANE_RTL) \
			rtl/sync_2ff.sv +seed=1 +clk_ps=1000 +hclk_ps=$$hclk > $(UNIT_DIR)/control_plane_$$hclk.log 2>&1 || exit 1; \
		grep -q '^TEST PASS' $(UNIT_DIR)/control_plane_$$hclk.log || { tail -n 5 $(UNIT_DIR)/control_plane_$$hclk.log; exit 1; }; \
		$(SIM_EXE) sim --timescale 1ns/1ps --top control_plane_tb tb/units/control_plane_tb.sv $(CONTROL_PLANE_RTL) \
			tb/units/sync_2ff_jitter.sv +seed=2 +clk_ps=1000 +hclk_ps=$$hclk > $(UNIT_DIR)/control_plane_jitter_$$hclk.log 2>&1 || exit 1; \
		grep -q '^TEST PASS' $(UNIT_DIR)/control_plane_jitter_$$hclk.log || { tail -n 5 $(UNIT_DIR)/control_plane_jitter_$$hclk.log; exit 1; }; \
	done
	@echo "control plane unit bench: 6 runs passed"
	for seed in 1 2; do \
		$(SIM_EXE) sim --timescale 1ns/1ps --top item_fifo_tb tests/units/item_fifo_tb.sv rtl/item_fifo.sv \
			+seed=$$seed > $(UNIT_DIR)/item_fifo_$$seed.log 2>&1 || exit 1; \
		grep -q '^TEST PASS' $(UNIT_DIR)/item_fifo_$$seed.log || { grep -m 5 'TEST FAIL' $(UNIT_DIR)/item_fifo_$$seed.log; exit 1; }; \
	done
	@echo "item queue unit bench: 2 runs passed"

# core resets of one and two clk cycles at 101 points of a Cholesky, then power-up resets of one to
# four clk cycles from random register states, each followed by three blocks checked against the model
RESET_PULSE_DIR := $(BUILD)/reset_pulses
RESET_PULSE_OPTIONS := --timescale 1ns/1ps --threads $(TOOL_THREADS) --top core_reset_pulse_tb -y rtl/models -y tb/models
.PHONY: reset-pulses
reset-pulses:
	@mkdir -p $(RESET_PULSE_DIR)
	$(SIM_EXE) sim $(RESET_PULSE_OPTIONS) tb/core_reset_pulse_tb.sv $(RTL_FILES) +test=sweep \
		> $(RESET_PULSE_DIR)/sweep.log 2>&1; status=$$?; \
		grep -h '^TEST' $(RESET_PULSE_DIR)/sweep.log; grep -m 4 -h '^ERROR' $(RESET_PULSE_DIR)/sweep.log; \
		[ $$status -eq 0 ] && grep -q '^TEST PASS sweep' $(RESET_PULSE_DIR)/sweep.log
	@failed=0; for cycles in 1 2 3 4; do for seed in 1 2; do \
		log=$(RESET_PULSE_DIR)/power_up_$${cycles}_$$seed.log; \
		$(SIM_EXE) sim $(RESET_PULSE_OPTIONS) --two-state=random:$$seed --two-state-module ruhr_det \
			tb/core_reset_pulse_tb.sv $(RTL_FILES) +test=power_up +reset_cycles=$$cycles > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^TEST PASS power_up' $$log; then echo "pass  power-up reset of $$cycles cycles, seed $$seed"; \
		else echo "FAIL  power-up reset of $$cycles cycles, seed $$seed: $$(grep -m 1 -h '^ERROR\|TEST FAIL' $$log)"; failed=1; fi; \
	done; done; exit $$failed

# the testbench's runs in the four-state simulator, as listed in design.json
BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
		$(SIM_EXE) sim -f tb/bench.f --top ruhr_det_tb +test=$$run +period_ns=1.0 > $(BENCH_DIR)/$$run.log 2>&1; \
		status=$$?; verdict=$$(tail -n 1 $(BENCH_DIR)/$$run.log); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "pass  $$run  $$(grep -h '^FIGURE rb_cycles' $(BENCH_DIR)/$$run.log)"; \
		else echo "FAIL  $$run  $$(grep -m1 -h 'BENCH FAIL\|Error\|error' $(BENCH_DIR)/$$run.log)"; failed=1; fi; \
	done; exit $$failed
