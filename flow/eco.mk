# metal-only ECO of release 1.2 on the finished base layout, with its patched copy of the sources
# It runs at the release commit 33369de, whose Makefile includes it. This tree builds that layout from the
# commit (flow/release.mk) and does not include this file.
ECO_COPY := $(BUILD)/eco/src
ECO_WORK := $(BUILD)/eco/work
ECO_DESIGN := $(BUILD)/eco/design.json
ECO_SYNTH_NETLIST := $(ECO_WORK)/flow/ruhr_det/synth.v
REVISION_RESULTS := $(FLOW_WORK)/results/asap7/ruhr_det/revision
REVISION_OUTPUT := $(FLOW_OUTPUT)/revision
ECO_SIGNOFF_CONFIG := signoff/ruhr_det_eco.toml

.PHONY: eco-copy eco-unit-tests eco-bench eco-design eco-synth eco-revision eco-final eco-equivalence eco-equivalence-synth eco-signoff-run \
	eco-signoff-sources frozen-run

eco-copy:
	bash scripts/eco_copy.sh

# both unit benches and the testbench's runs, by the copy's own make
# A variable given on this command line (BENCH_RUNS=registers, for one) reaches the copy's make too.
eco-unit-tests: eco-copy
	$(MAKE) -C $(ECO_COPY) unit-tests BUILD=$(abspath $(ECO_WORK))

eco-bench: eco-copy
	$(MAKE) -C $(ECO_COPY) bench BUILD=$(abspath $(ECO_WORK))

# the copy's design description names its sources from the project's root
eco-design: eco-copy
	python3 scripts/eco_design.py $(ECO_COPY)/design.json $(ECO_DESIGN) $(ECO_COPY)/

# synthesis of the patched RTL, by the copy's own make
eco-synth: eco-copy
	$(MAKE) -C $(ECO_COPY) synth BUILD=$(abspath $(ECO_WORK))

eco-revision: $(REVISION_RESULTS)/5_route.odb

eco-final: $(REVISION_OUTPUT)/final.def $(REVISION_OUTPUT)/final.gds $(REVISION_OUTPUT)/final.v

$(REVISION_RESULTS)/5_route.odb: $(FINAL_RESULTS)/6_final.gds flow/eco_revision.tcl
	@mkdir -p $(@D)
	ECO_RESULTS=$(REVISION_RESULTS) $(FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_revision.tcl \
		RUN_LOG_NAME_STEM=5_5_revision || { rm -f $@; exit 1; }
	cp $(FINAL_RESULTS)/6_final.sdc $(REVISION_RESULTS)/5_route.sdc

$(REVISION_RESULTS)/6_final.gds: $(REVISION_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	$(FLOW_MAKE) FLOW_VARIANT=revision do-final do-gds

$(REVISION_OUTPUT)/final.def $(REVISION_OUTPUT)/final.gds $(REVISION_OUTPUT)/final.v &: $(REVISION_RESULTS)/6_final.gds
	@mkdir -p $(REVISION_OUTPUT)
	cp $(REVISION_RESULTS)/6_final.def $(REVISION_OUTPUT)/final.def
	cp $(REVISION_RESULTS)/6_final.gds $(REVISION_OUTPUT)/final.gds
	cp $(REVISION_RESULTS)/6_final.v $(REVISION_OUTPUT)/final.v

# the ECO's netlist against the patched RTL, and the patched synthesis against it
eco-equivalence: eco-synth $(REVISION_OUTPUT)/final.v
	$(MAKE) -C $(ECO_COPY) -o $(abspath $(REVISION_OUTPUT)/final.v) equivalence BUILD=$(abspath $(ECO_WORK)) \
		PLACED_NETLIST=$(abspath $(REVISION_OUTPUT)/final.v)

eco-equivalence-synth: eco-synth
	$(MAKE) -C $(ECO_COPY) equivalence-synth BUILD=$(abspath $(ECO_WORK))

# design and bench checks of the patched copy, for every landing
eco-signoff-sources: eco-design
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/eco_sources

# every check of the sign-off command on the ECO's layout
eco-signoff-run: eco-design eco-synth eco-final
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/eco $(SIGNOFF_ARGS)

# The release bars refuse a single check, so the base's frozen check against release 1.0 runs alone, without
# them, and only its own verdict counts.
frozen-run: $(FLOW_OUTPUT)/final.def $(FLOW_OUTPUT)/final.gds release-start
	signoff run $(SIGNOFF_CONFIG) --only frozen -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/frozen
	python3 -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["frozen"]["status"]; \
		print("frozen check of the base:", status); sys.exit(status != "pass")' $(BUILD)/signoff/frozen/report.json

# the spare-cell map of the placed base, committed for later metal-only changes
SPARE_MAP ?= doc/spare_cell_map.tsv
.PHONY: spare-map
spare-map: $(PLACED_DEF)
	SPARE_DEF=$(abspath $(PLACED_DEF)) SPARE_MAP=$(abspath $(SPARE_MAP)) \
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/spare_map.tcl RUN_LOG_NAME_STEM=spare_map
