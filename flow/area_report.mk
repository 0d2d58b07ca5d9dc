AREA_REPORT ?= $(BUILD)/reports/area_report.rst
AREA_REPORT_FINAL ?= $(FINAL_RESULTS)/6_final.v
AREA_REPORT_POWER ?= $(BUILD)/signoff/full/power/instances.tsv

.PHONY: area-report

# The report reads the netlists as they stand and never starts synthesis or
# the layout, so that it describes the netlist the finished layout came from.
area-report:
	@mkdir -p $(dir $(AREA_REPORT))
	@rm -f $(AREA_REPORT)
	python3 scripts/area_report.py --synth $(SYNTH_NETLIST) \
		$(if $(wildcard $(AREA_REPORT_FINAL)),--final $(AREA_REPORT_FINAL)) \
		$(if $(wildcard $(AREA_REPORT_POWER)),--power $(AREA_REPORT_POWER)) \
		--out $(AREA_REPORT)
