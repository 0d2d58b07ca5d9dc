# release 1.2's layout, rebuilt from its commit, judged with the sources of this tree
RELEASE_BUILD := $(BUILD)/release_1_2/src/build
RELEASE_BASE_RESULTS := $(RELEASE_BUILD)/flow/results/asap7/ruhr_det/base
RELEASE_RESULTS := $(RELEASE_BUILD)/flow/results/asap7/ruhr_det/revision
RELEASE_OUTPUT := $(RELEASE_BUILD)/flow/ruhr_det
RELEASE_NETLIST := $(RELEASE_OUTPUT)/revision/final.v
RELEASE_SIGNOFF_CONFIG := signoff/ruhr_det_eco.toml

.PHONY: release-layout release-equivalence release-signoff-run frozen-run

release-layout:
	bash scripts/release_1_2.sh

# The ECO's routed netlist against this tree's RTL. The proof is called directly, because PLACED_NETLIST
# given to make would also rename the target of the placement's netlist rule, and make would then
# write the placed netlist of this tree over the ECO's.
release-equivalence: release-layout $(SYNTH_NETLIST)
	$(call prove_equivalence,$(RELEASE_NETLIST),$(EQUIV_DIR)/release)

# every check of the sign-off command on the ECO's layout
release-signoff-run: release-layout $(SYNTH_NETLIST)
	signoff run $(RELEASE_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/eco $(SIGNOFF_ARGS)

# The release bars refuse a single check, so the base's frozen check against release 1.0 runs alone, without
# them, and only its own verdict counts.
frozen-run: release-layout release-start
	signoff run $(SIGNOFF_CONFIG) --only frozen -D layout=$(RELEASE_OUTPUT)/final.def \
		-D layout_gds=$(RELEASE_OUTPUT)/final.gds -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/frozen
	python3 -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["frozen"]["status"]; \
		print("frozen check of the base:", status); sys.exit(status != "pass")' $(BUILD)/signoff/frozen/report.json

# the project's own checks take the ECO's layout with these settings
RELEASE_CHECK_SETTINGS = CHECK_NETLIST=$(RELEASE_NETLIST) CHECK_CHAINS=$(RELEASE_BASE_RESULTS)/scan_chains.tsv \
	VT_DEF=$(RELEASE_OUTPUT)/revision/final.def CLOCK_ODB=$(RELEASE_RESULTS)/6_final.odb \
	CLOCK_SPEF=$(RELEASE_RESULTS)/6_final.spef BUS_PLAN_ODB=$(RELEASE_RESULTS)/6_final.odb \
	BUS_PLAN_GRT_LOG=$(RELEASE_BUILD)/flow/logs/asap7/ruhr_det/base/5_1_grt.log BUS_PLAN_SIGNOFF=$(BUILD)/signoff/eco \
	READ_PATH_PARASITICS=$(BUILD)/signoff/eco/parasitics READ_PATH_NETLIST=$(RELEASE_NETLIST) \
	VIEWS_RESULTS=$(RELEASE_RESULTS) SELFTEST_NETLIST=$(RELEASE_OUTPUT)/placed.v \
	SELFTEST_DEF=$(RELEASE_OUTPUT)/placed.def

# one own check on the ECO's layout (make release-checks CHECK_TARGET=scan-shift)
.PHONY: release-checks
release-checks: release-layout
	$(MAKE) $(CHECK_TARGET) $(RELEASE_CHECK_SETTINGS)
