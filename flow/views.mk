VIEWS_RESULTS ?= $(FINAL_RESULTS)
VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := slow fast
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/ruhr_det,.gds .lef .v .sdc _shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

# Every view is written again when the database folder changes. The final
# stage writes its GDS after its database, so the GDS dates both.
VIEWS_SOURCE := $(VIEWS_DIR)/database.txt
VIEWS_INPUTS := $(VIEWS_SOURCE) $(VIEWS_RESULTS)/6_final.gds scripts/write_views.tcl

VIEWS_RUN = VIEWS_DATABASE=$(abspath $(VIEWS_RESULTS)/6_final.odb) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/write_views.tcl \
	NUM_CORES=$(TOOL_THREADS) LOG_DIR=$(abspath $(VIEWS_DIR)/logs)

.PHONY: views

# Each session takes the tool's threads, so the views are written one at a time.
.NOTPARALLEL: views

$(VIEWS_SOURCE): FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(VIEWS_RESULTS)) | cmp -s - $@ || echo $(abspath $(VIEWS_RESULTS)) > $@

$(VIEWS_DIR)/ruhr_det.gds: $(VIEWS_INPUTS)
	cp $(VIEWS_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/ruhr_det.lef $(VIEWS_DIR)/ruhr_det.v &: $(VIEWS_INPUTS)
	rm -f $(VIEWS_DIR)/ruhr_det.lef $(VIEWS_DIR)/ruhr_det.v
	VIEWS_KIND=abstract $(VIEWS_RUN) RUN_LOG_NAME_STEM=abstract

# each corner in a session of its own
$(VIEWS_DIR)/ruhr_det_%.lib $(VIEWS_DIR)/ruhr_det_%.spef: $(VIEWS_INPUTS) $(wildcard constraints/*.sdc)
	rm -f $(VIEWS_DIR)/ruhr_det_$*.lib $(VIEWS_DIR)/ruhr_det_$*.spef
	VIEWS_KIND=corner VIEWS_CORNER=$* VIEWS_SDC=$(PROJECT_ROOT)/constraints/views.sdc \
		$(VIEWS_RUN) RUN_LOG_NAME_STEM=corner_$*

# constraints of each mode
$(VIEWS_DIR)/ruhr_det.sdc: $(VIEWS_INPUTS) $(wildcard constraints/*.sdc)
	rm -f $@
	VIEWS_KIND=mode VIEWS_SDC=$(PROJECT_ROOT)/constraints/func.sdc VIEWS_SDC_OUT=$(abspath $@) \
		$(VIEWS_RUN) RUN_LOG_NAME_STEM=mode_func

$(VIEWS_DIR)/ruhr_det_shift.sdc: $(VIEWS_INPUTS) $(wildcard constraints/*.sdc)
	rm -f $@
	VIEWS_KIND=mode VIEWS_SDC=$(PROJECT_ROOT)/constraints/shift.sdc VIEWS_SDC_OUT=$(abspath $@) \
		$(VIEWS_RUN) RUN_LOG_NAME_STEM=mode_shift

# checks of the written views
VIEWS_DIE := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)
# port and load of the clock-to-output comparison
VIEWS_PORT := estimate_valid
VIEWS_LOAD := 4

# ports of the netlist, one bit a line with its direction
define VIEWS_NETLIST_PORTS
/^module ruhr_det[ (]/ { inside = 1 }
inside && /^endmodule/ { exit }
inside && $1 ~ /^(input|output|inout)$/ {
  name = $NF
  sub(/;$/, "", name)
  if (NF == 2) {
    print name, $1
    next
  }
  bits = $2
  gsub(/[^0-9:]/, "", bits)
  split(bits, range, ":")
  low = range[1] + 0
  high = range[2] + 0
  if (low > high) {
    low = range[2] + 0
    high = range[1] + 0
  }
  for (bit = low; bit <= high; bit++) {
    print name "[" bit "]", $1
  }
}
endef

# signal pins of the abstract, and its size
define VIEWS_LEF_PINS
$1 == "MACRO" { inside = ($2 == "ruhr_det") }
inside && $1 == "SIZE" { print "SIZE", $2, $4 }
inside && $1 == "PIN" {
  name = $2
  direction = ""
  use = ""
}
inside && $1 == "DIRECTION" { direction = tolower($2) }
inside && $1 == "USE" { use = $2 }
inside && $1 == "END" && $2 == name {
  if (use != "POWER" && use != "GROUND") {
    print name, direction
  }
  name = ""
}
endef

# pins of the timing model's cell, and the counts of its checks on clk
define VIEWS_LIBERTY_PINS
/^ *cell *\(/ {
  inside = ($0 ~ /\( *"?ruhr_det"? *\)/)
  if (inside) {
    cells++
  }
}
inside && /^ *pin *\(/ {
  name = $0
  sub(/^ *pin *\( *"?/, "", name)
  sub(/"? *\).*/, "", name)
  pending = 1
}
inside && pending && /^ *direction *:/ {
  direction = $0
  sub(/^ *direction *: */, "", direction)
  sub(/ *;.*/, "", direction)
  print name, direction
  pending = 0
}
inside && /^ *timing *\( *\)/ { related = "" }
inside && /^ *related_pin *:/ { related = $0 }
inside && /^ *timing_type *:/ && related ~ /"clk"/ {
  type = $0
  sub(/^ *timing_type *: */, "", type)
  sub(/ *;.*/, "", type)
  checks[type]++
}
END { print "CHECKS", cells + 0, checks["setup_rising"] + 0, checks["hold_rising"] + 0 }
endef

# The clock-to-output delay of a port at a given load, from the first row of
# each rising_edge table on clk (no clock transition). The tables count the
# port's own capacitance into the load, and the model has a late and an early
# table, so the largest and the smallest delay are printed.
define VIEWS_CLOCK_TO_OUTPUT
/^ *lu_table_template *\(/ {
  template = $0
  sub(/^ *lu_table_template *\( */, "", template)
  sub(/ *\).*/, "", template)
}
/^ *variable_2 *: *total_output_net_capacitance/ { loaded[template] = 1 }
/^ *index_2 *\(/ {
  text = $0
  gsub(/^ *index_2 *\( *"|" *\).*/, "", text)
  loads[template] = text
}
index($0, "pin(\"" port "\")") {
  inside = 1
  next
}
inside && /^ *(pin|bus) *\(/ { exit }
inside && /^ *capacitance *:/ && !own {
  own = $0
  gsub(/[^0-9.]/, "", own)
  load += own
}
inside && /^ *timing *\( *\)/ {
  related = ""
  edge = 0
}
inside && /^ *related_pin *:/ { related = $0 }
inside && /^ *timing_type *: *rising_edge/ && related ~ /"clk"/ { edge = 1 }
inside && edge && /^ *cell_(rise|fall) *\(/ {
  table = $0
  sub(/^ *cell_(rise|fall) *\( */, "", table)
  sub(/ *\).*/, "", table)
  getline
  row = $0
  gsub(/^[^"]*"|".*$/, "", row)
  count = split(row, values, ",")
  split(loads[table], axis, ",")
  if (!loaded[table] || count < 2) {
    failed = 1
    next
  }
  point = 1
  while (point < count - 1 && axis[point + 1] < load) {
    point++
  }
  delay = values[point] + (values[point + 1] - values[point]) * (load - axis[point]) / (axis[point + 1] - axis[point])
  if (tables == 0 || delay < early) {
    early = delay
  }
  if (tables == 0 || delay > late) {
    late = delay
  }
  tables++
}
END {
  if (tables && !failed) {
    printf "%.1f %.1f\n", early, late
  }
}
endef

views: $(VIEWS_FILES)
	$(file >$(VIEWS_DIR)/netlist_ports.awk,$(value VIEWS_NETLIST_PORTS))
	$(file >$(VIEWS_DIR)/lef_pins.awk,$(value VIEWS_LEF_PINS))
	$(file >$(VIEWS_DIR)/liberty_pins.awk,$(value VIEWS_LIBERTY_PINS))
	$(file >$(VIEWS_DIR)/clock_to_output.awk,$(value VIEWS_CLOCK_TO_OUTPUT))
	@cd $(VIEWS_DIR) && failed=0; \
	result() { if [ $$1 -eq 0 ]; then echo "ok    $$2"; else echo "FAIL  $$2"; failed=1; fi; }; \
	for view in $(notdir $(VIEWS_FILES)); do \
		[ -s $$view ]; result $$? "$$view: $$(wc -c 2>/dev/null < $$view || echo no) bytes"; \
	done; \
	awk -f netlist_ports.awk ruhr_det.v | sort > ports.txt; \
	[ -s ports.txt ]; result $$? "netlist: $$(wc -l < ports.txt) port bits"; \
	awk -f lef_pins.awk ruhr_det.lef > lef_pins.txt; \
	size="$$(grep '^SIZE' lef_pins.txt)"; \
	echo "$$size $(VIEWS_DIE)" | awk '{ exit !(NF == 7 && $$2 == $$6 - $$4 && $$3 == $$7 - $$5) }'; \
	result $$? "abstract: MACRO ruhr_det, $${size:-no SIZE} against a die of $(word 3,$(VIEWS_DIE)) by $(word 4,$(VIEWS_DIE))"; \
	grep -v '^SIZE' lef_pins.txt | sort | cmp -s - ports.txt; \
	result $$? "abstract: $$(grep -vc '^SIZE' lef_pins.txt) signal pins, names and directions as in the netlist"; \
	for corner in $(VIEWS_CORNERS); do \
		awk -f liberty_pins.awk ruhr_det_$$corner.lib > liberty_$$corner.txt; \
		grep -v '^CHECKS' liberty_$$corner.txt | sort | cmp -s - ports.txt; \
		result $$? "timing model $$corner: $$(grep -vc '^CHECKS' liberty_$$corner.txt) pins, names and directions as in the netlist"; \
		set -- $$(grep '^CHECKS' liberty_$$corner.txt); \
		[ "$$2" = 1 ] && [ "$$3" -gt 0 ] && [ "$$4" -gt 0 ]; \
		result $$? "timing model $$corner: $$2 cell ruhr_det, $$3 setup and $$4 hold checks on clk"; \
	done; \
	slow="$$(awk -v port=$(VIEWS_PORT) -v load=$(VIEWS_LOAD) -f clock_to_output.awk ruhr_det_slow.lib)"; \
	fast="$$(awk -v port=$(VIEWS_PORT) -v load=$(VIEWS_LOAD) -f clock_to_output.awk ruhr_det_fast.lib)"; \
	echo "$$slow $$fast" | awk '{ exit !(NF == 4 && $$1 > $$3 && $$2 > $$4) }'; \
	result $$? "clock to $(VIEWS_PORT) at $(VIEWS_LOAD) fF, early and late: slow $${slow:-unread} ps, fast $${fast:-unread} ps"; \
	exit $$failed
