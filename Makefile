export PROJECT_ROOT := $(CURDIR)
BUILD := build
SIGNOFF_CONFIG := signoff/ruhr_det.toml

.PHONY: all cases model-test bench ci signoff-ci early check-floorplan clean

all: place

-include tools/tools.mk
-include flow/flow.mk

# reference model and its test inputs
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# sign-off checks that need only the sources
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,size,goals --out $(BUILD)/signoff/ci

# constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

# the README's picture, from the placed design
doc/images/placed.png: layout-picture scripts/shrink_png.py
	python3 scripts/shrink_png.py $(BUILD)/flow/ruhr_det/placed.png $@ 600
