export PROJECT_ROOT := $(CURDIR)
BUILD := build
SIGNOFF_CONFIG := signoff/ruhr_det.toml

.PHONY: all cases model-test bench ci signoff-ci signoff-mutants signoff signoff-run early check-floorplan clean

all: place

-include tools/tools.mk
-include flow/flow.mk
-include flow/checks.mk
-include flow/bus_plan.mk
-include flow/views.mk
-include flow/drc_coverage.mk
-include flow/timing_report.mk
-include flow/pictures.mk
-include flow/area_report.mk
-include flow/release.mk

# reference model and its test inputs
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# sign-off checks that need only the sources
# The mutant check runs alone, because it writes scripts and starts them while
# other checks start processes, and it once stopped on such a script (text file
# busy) when all ran together.
SIGNOFF_THREADS := 12

# The goals include the frozen die area, which the placement check measures,
# so this call reads the placed design in place of the finished one. Its stage
# leaves out the goals on cell area and workload energy, which need the finished layout.
signoff-ci: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,size,placement,goals \
		-D stage=placed -D layout=$(PLACED_DEF) \
		-j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/mutants

# constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/early

ci:
	bash scripts/ci.sh

# release 1.0 placed again, the start of the frozen check
.PHONY: release-start
release-start:
	bash scripts/release_start.sh

# every check of the sign-off command on the finished layout
SIGNOFF_ARGS ?=
signoff-run: $(FLOW_OUTPUT)/final.def $(FLOW_OUTPUT)/final.gds release-start
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/full $(SIGNOFF_ARGS)

# the whole rebuild from the sources, the sign-off command and the project's own checks
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/*

# the README's picture, from the finished layout of release 1.2
doc/images/routed.png: scripts/shrink_png.py
	$(MAKE) layout-picture LAYOUT_DEF=$(RELEASE_OUTPUT)/revision/final.def LAYOUT_PNG=$(BUILD)/pictures/routed.png
	python3 scripts/shrink_png.py $(BUILD)/pictures/routed.png $@ 600
