# routed figures of the bus plan
# The run is always named. The database and the sign-off folder are those of
# the current flow unless given, for example BUS_PLAN_SIGNOFF=build/signoff/full1.
# The commit is that of the checkout. Name it with BUS_PLAN_COMMIT when the
# layout and the sign-off run were made from another one.
BUS_PLAN_RUN ?=
BUS_PLAN_COMMIT ?= $(shell git describe --always --dirty --abbrev=7 2>/dev/null)
BUS_PLAN_ODB ?= $(FINAL_RESULTS)/6_final.odb
# global routing runs before the hold ECO, in the flow's first variant
BUS_PLAN_GRT_LOG ?= $(subst /results/,/logs/,$(FLOW_RESULTS))/5_1_grt.log
BUS_PLAN_SIGNOFF ?= $(BUILD)/signoff/full
BUS_PLAN_SLOW_SPEF ?= $(BUS_PLAN_SIGNOFF)/parasitics/SS.spef
BUS_PLAN_FAST_SPEF ?= $(BUS_PLAN_SIGNOFF)/parasitics/FF.spef
BUS_PLAN_SDC ?= constraints/func.sdc
BUS_PLAN_DIR ?= $(BUILD)/bus_plan/$(BUS_PLAN_RUN)
BUS_PLAN_DOC ?= doc/bus_plan_routed.rst
bus_plan_path = $(patsubst $(PROJECT_ROOT)/%,%,$(abspath $(1)))

.PHONY: bus-plan

# One session a step: the wires, then each check with one corner alone. Hold
# is taken at both corners, since the sign-off run checks it at both.
bus-plan:
	@test -n "$(BUS_PLAN_RUN)" || { echo "bus-plan: name the run, for example BUS_PLAN_RUN=R1"; exit 1; }
	@test -n "$(BUS_PLAN_COMMIT)" || { echo "bus-plan: no commit, name it with BUS_PLAN_COMMIT"; exit 1; }
	rm -rf $(BUS_PLAN_DIR) && mkdir -p $(BUS_PLAN_DIR)
	@for step in wires setup_slow hold_fast hold_slow; do \
		spef=$$(case $$step in *_slow) echo $(abspath $(BUS_PLAN_SLOW_SPEF));; \
			*_fast) echo $(abspath $(BUS_PLAN_FAST_SPEF));; esac); \
		start=$$(date +%s); \
		BUS_PLAN_STEP=$$step BUS_PLAN_DIR=$(abspath $(BUS_PLAN_DIR)) BUS_PLAN_ODB=$(abspath $(BUS_PLAN_ODB)) \
		BUS_PLAN_GRT_LOG=$(BUS_PLAN_GRT_LOG) BUS_PLAN_SPEF=$$spef BUS_PLAN_SDC=$(abspath $(BUS_PLAN_SDC)) \
		$(FLOW_MAKE) NUM_CORES=$(TOOL_THREADS) WORK_HOME=$(abspath $(BUS_PLAN_DIR))/work run \
			RUN_SCRIPT=$(PROJECT_ROOT)/scripts/bus_plan.tcl RUN_LOG_NAME_STEM=bus_plan_$$step \
			> $(BUS_PLAN_DIR)/$$step.log 2>&1 \
			|| { grep -h 'ERROR\|^Error' $(BUS_PLAN_DIR)/$$step.log || tail -n 20 $(BUS_PLAN_DIR)/$$step.log; exit 1; }; \
		echo "bus plan: $$step done in $$(( $$(date +%s) - start )) s"; \
	done
	python3 scripts/bus_plan_table.py $(BUS_PLAN_DIR) $(BUS_PLAN_DOC) --run $(BUS_PLAN_RUN) --commit $(BUS_PLAN_COMMIT) \
		--odb $(call bus_plan_path,$(BUS_PLAN_ODB)) --grt-log $(call bus_plan_path,$(BUS_PLAN_GRT_LOG)) \
		--signoff $(BUS_PLAN_SIGNOFF) --slow-spef $(BUS_PLAN_SLOW_SPEF) --fast-spef $(BUS_PLAN_FAST_SPEF) \
		--sdc $(call bus_plan_path,$(BUS_PLAN_SDC))
