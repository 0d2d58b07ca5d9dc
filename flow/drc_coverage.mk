SEEDS ?= 1 2 3
DRC_SEEDS_DIR := $(BUILD)/drc_seeds
DRC_SEEDS_THREADS := 4
DRC_SEED_RUNS := $(foreach seed,$(SEEDS),$(DRC_SEEDS_DIR)/seed$(seed))

# The default draw (no seed) of the last whole sign-off run is tallied first
# when its windows are there.
DRC_DEFAULT_DRAW ?= $(BUILD)/signoff/full/drc
DRC_DRAWS = $(if $(wildcard $(DRC_DEFAULT_DRAW)/window*.gds*),$(DRC_DEFAULT_DRAW)) $(DRC_SEED_RUNS)

DRC_WINDOWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_DEF ?= $(FLOW_OUTPUT)/final.def
DRC_MACRO_LEFS := $(foreach master,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,\
	$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

.PHONY: drc-seeds $(DRC_SEED_RUNS)

drc-seeds: $(DRC_SEED_RUNS)
	@mkdir -p $(DRC_SEEDS_DIR)
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py --def $(DRC_DEF) \
		$(addprefix --lef ,$(DRC_MACRO_LEFS)) $(DRC_DRAWS) > $(DRC_SEEDS_DIR)/windows.txt 2>&1; \
		status=$$?; cat $(DRC_SEEDS_DIR)/windows.txt; exit $$status

# One seed a run, and make -j2 runs two at a time. The runs take the layout
# that the configuration names as it stands, and never start the flow.
$(DRC_SEED_RUNS): $(DRC_SEEDS_DIR)/seed%:
	@mkdir -p $(DRC_SEEDS_DIR)
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(DRC_SEEDS_THREADS) --out $@ > $@.log 2>&1; \
		status=$$?; cat $@.log; exit $$status
