VIEWS_RESULTS ?= $(FINAL_RESULTS)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CORNERS := slow fast
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/ruhr_det,.gds _empty_cells.txt .lef .v .sdc _shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

# Every view is written again when the database folder changes. The final
# stage writes its GDS after its database, so the GDS dates both.
VIEWS_SOURCE := $(VIEWS_DIR)/database.txt
VIEWS_INPUTS := $(VIEWS_SOURCE) $(VIEWS_RESULTS)/6_final.gds scripts/write_views.tcl

# VIEWS_DIR goes on the layout make's command line, where it overrides a
# relative VIEWS_DIR that the command line of this make passes down.
VIEWS_RUN = VIEWS_DATABASE=$(abspath $(VIEWS_RESULTS)/6_final.odb) \
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/write_views.tcl VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	NUM_CORES=$(TOOL_THREADS) LOG_DIR=$(abspath $(VIEWS_DIR)/logs)

.PHONY: views views-check pin-table

# Each session takes the tool's threads, so the views are written one at a time.
.NOTPARALLEL: views

$(VIEWS_SOURCE): FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(VIEWS_RESULTS)) | cmp -s - $@ || echo $(abspath $(VIEWS_RESULTS)) > $@

# cells of the GDS without layout, with their references from the top cell
define VIEWS_GDS_CELLS
import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
references = {}
for instance in top.each_inst():
    name = instance.cell.name
    references[name] = references.get(name, 0) + instance.cell_inst.size()
print("# cell references, of", top.name, "in", gds.split("/")[-1])
for cell in layout.each_cell():
    if cell.is_empty():
        print(cell.name, references.get(cell.name, 0))
endef

# The SRAM macros stay empty cells of their own names, which integration fills
# with the platform's layout when it merges the GDS.
$(VIEWS_DIR)/ruhr_det.gds $(VIEWS_DIR)/ruhr_det_empty_cells.txt &: $(VIEWS_INPUTS)
	$(file >$(VIEWS_DIR)/gds_cells.py,$(value VIEWS_GDS_CELLS))
	rm -f $(VIEWS_DIR)/ruhr_det.gds $(VIEWS_DIR)/ruhr_det_empty_cells.txt
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/ruhr_det.gds
	klayout -zz -r $(VIEWS_DIR)/gds_cells.py -rd gds=$(abspath $(VIEWS_DIR)/ruhr_det.gds) \
		> $(VIEWS_DIR)/ruhr_det_empty_cells.txt || { rm -f $(VIEWS_DIR)/ruhr_det_empty_cells.txt; exit 1; }

$(VIEWS_DIR)/ruhr_det.lef $(VIEWS_DIR)/ruhr_det.v $(VIEWS_DIR)/macros.txt &: $(VIEWS_INPUTS)
	rm -f $(VIEWS_DIR)/ruhr_det.lef $(VIEWS_DIR)/ruhr_det.v $(VIEWS_DIR)/macros.txt
	VIEWS_KIND=abstract $(VIEWS_RUN) RUN_LOG_NAME_STEM=abstract

# each corner in a session of its own
$(VIEWS_DIR)/ruhr_det_%.lib $(VIEWS_DIR)/ruhr_det_%.spef: $(VIEWS_INPUTS) $(wildcard constraints/*.sdc)
	rm -f $(VIEWS_DIR)/ruhr_det_$*.lib $(VIEWS_DIR)/ruhr_det_$*.spef $(VIEWS_DIR)/ruhr_det_$*_model.sdc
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

# the pin table of the integration notes, from the abstract
pin-table: $(VIEWS_DIR)/ruhr_det.lef
	python3 scripts/pin_table.py $< --doc doc/integration.rst

# checks of the written views
VIEWS_DIE := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)
# port and load of the clock-to-output comparison
VIEWS_PORT := estimate_valid
VIEWS_LOAD := 4

# Pin edges and layers (Ruhr-DET Specification, section "Stations and pins").
# The abstract keeps obstructions on every routing layer below the supply pins.
VIEWS_EDGE_LAYERS := west:M4 east:M4 north:M5
VIEWS_OBS_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8
VIEWS_SUPPLY_LAYERS := M9

# Ports without timing arcs in func: the inputs that the register file ignores
# and the read data bits that no register sets (Ruhr-DET Interface
# Specification, sections "Ports" and "Registers"), and the scan enable, which
# func holds at 0.
VIEWS_UNTIMED := scan_en ahb_htrans[0] \
	$(foreach bit,0 1 2,ahb_hburst[$(bit)]) $(foreach bit,0 1 2 3,ahb_hprot[$(bit)]) \
	$(foreach bit,12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,ahb_haddr[$(bit)]) \
	$(foreach bit,16 17 19 20 21 23 24 26 27 29 31,ahb_hrdata[$(bit)])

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

# The abstract as records: SIZE, PIN with direction, SHAPE with layer, edge and
# position along it, SUPPLY with layer, and OBS with layer and box.
define VIEWS_LEF_RECORDS
$1 == "MACRO" { inside = ($2 == "ruhr_det") }
!inside { next }
$1 == "SIZE" {
  width = $2 + 0
  height = $4 + 0
  print "SIZE", $2, $4
}
$1 == "PIN" {
  name = $2
  direction = ""
  use = ""
}
$1 == "DIRECTION" { direction = tolower($2) }
$1 == "USE" { use = $2 }
$1 == "OBS" {
  name = ""
  obs = 1
}
$1 == "LAYER" { layer = $2 }
$1 == "RECT" && obs { print "OBS", layer, $2 + 0, $3 + 0, $4 + 0, $5 + 0 }
$1 == "RECT" && name != "" && (use == "POWER" || use == "GROUND") { print "SUPPLY", name, layer }
$1 == "RECT" && name != "" && use != "POWER" && use != "GROUND" {
  if ($2 <= 0) {
    print "SHAPE", name, layer, "west", ($3 + $5) / 2
  } else if ($4 >= width) {
    print "SHAPE", name, layer, "east", ($3 + $5) / 2
  } else if ($5 >= height) {
    print "SHAPE", name, layer, "north", ($2 + $4) / 2
  } else if ($3 <= 0) {
    print "SHAPE", name, layer, "south", ($2 + $4) / 2
  } else {
    print "SHAPE", name, layer, "inside", ($2 + $4) / 2
  }
}
$1 == "END" && $2 == name && name != "" {
  if (use != "POWER" && use != "GROUND") {
    print "PIN", name, direction
  }
  name = ""
}
$1 == "END" && NF == 1 && obs { obs = 0 }
endef

# Every pin shape against the edge of its interface and that edge's layer. The
# pass-through pins must stand at equal heights on both edges, and the clock pin
# at the middle of the north edge, within two M5 pitches.
define VIEWS_LEF_EDGES
BEGIN {
  count = split(layers, pairs, " ")
  for (i = 1; i <= count; i++) {
    split(pairs[i], pair, ":")
    edge_layer[pair[1]] = pair[2]
  }
}
$1 == "SIZE" { width = $2 }
$1 != "SHAPE" { next }
{
  name = $2
  edge = "north"
  if (name ~ /^(estimate_|pass_in_)/) {
    edge = "west"
  } else if (name ~ /^(gram_|mf_|pass_out_)/) {
    edge = "east"
  }
  shapes[$4 " on " $3]++
  if ($4 != edge || $3 != edge_layer[edge]) {
    wrong++
    if (wrong <= 3) {
      print "  " name " on the " $4 " edge on " $3 ", not on the " edge " edge on " edge_layer[edge]
    }
  }
  if (name ~ /^pass_in_/) {
    west_height[substr(name, 9)] = $5
  }
  if (name ~ /^pass_out_/) {
    east_height[substr(name, 10)] = $5
  }
  if (name == "clk") {
    clock = $5
  }
}
END {
  for (bus in west_height) {
    pairs_found++
    if (!(bus in east_height) || east_height[bus] != west_height[bus]) {
      uneven++
      if (uneven <= 3) {
        print "  pass_in_" bus " at " west_height[bus] " um, pass_out_" bus " at " east_height[bus] " um"
      }
    }
  }
  summary = ""
  for (key in shapes) {
    summary = summary ", " shapes[key] " " key
  }
  if (clock == "" || clock - width / 2 > 0.1 || width / 2 - clock > 0.1) {
    wrong++
    print "  clk at " clock " um, the middle of the north edge is " width / 2 " um"
  }
  print "SUMMARY " substr(summary, 3) ", " pairs_found + 0 " pass-through pairs, " uneven + 0 " uneven, clk at " clock " um"
  exit (wrong + uneven > 0 || pairs_found == 0)
}
endef

# pins of the timing model's cell, and its arcs as pin, related pin and type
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
  print "PIN", name, direction
  pending = 0
}
inside && /^ *timing *\( *\)/ { related = "-" }
inside && /^ *related_pin *:/ {
  related = $0
  sub(/^ *related_pin *: *"?/, "", related)
  sub(/"? *;.*/, "", related)
}
inside && /^ *timing_type *:/ {
  type = $0
  sub(/^ *timing_type *: */, "", type)
  sub(/ *;.*/, "", type)
  arcs[name " " related " " type] = 1
}
END {
  for (arc in arcs) {
    print "ARC", arc
  }
  print "CELLS", cells + 0
}
endef

# The arcs that the model must have in func: setup and hold at every timed
# input and a clock-to-output arc at every timed output, each to its own
# clock, and the insertion delay at both clock pins. rst_n is bounded by a
# maximum delay and has no hold check. It reaches the stream handshakes, and
# the write data and hresetn reach the AHB-Lite response, combinationally.
define VIEWS_EXPECTED_ARCS
BEGIN {
  count = split(untimed, names, " ")
  for (i = 1; i <= count; i++) {
    skip[names[i]] = 1
  }
}
function clock_of(name) {
  if (name ~ /^(ahb_|hresetn$)/ || name == "scan_in[31]" || name == "scan_out[31]") {
    return "hclk"
  }
  return "clk"
}
$1 in skip { next }
$1 == "clk" || $1 == "hclk" {
  print $1, "-", "max_clock_tree_path"
  print $1, "-", "min_clock_tree_path"
  print $1, $1, "min_pulse_width"
  print $1, $1, "minimum_period"
  next
}
$1 == "rst_n" {
  print $1, "clk", "setup_rising"
  next
}
$2 == "input" {
  print $1, clock_of($1), "setup_rising"
  print $1, clock_of($1), "hold_rising"
  next
}
{
  print $1, clock_of($1), "rising_edge"
}
$1 == "gram_ready" || $1 == "mf_ready" || $1 == "estimate_valid" {
  print $1, "rst_n", "combinational"
}
$1 == "ahb_hreadyout" || $1 == "ahb_hresp" {
  print $1, "hresetn", "combinational"
  for (bit = 0; bit < 32; bit++) {
    print $1, "ahb_hwdata[" bit "]", "combinational"
  }
}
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

# The checks read only the files in VIEWS_DIR and the integration notes, so
# views-check can judge a folder of views that were written elsewhere.
define VIEWS_CHECKS
	$(file >$(VIEWS_DIR)/gds_cells.py,$(value VIEWS_GDS_CELLS))
	$(file >$(VIEWS_DIR)/netlist_ports.awk,$(value VIEWS_NETLIST_PORTS))
	$(file >$(VIEWS_DIR)/lef_records.awk,$(value VIEWS_LEF_RECORDS))
	$(file >$(VIEWS_DIR)/lef_edges.awk,$(value VIEWS_LEF_EDGES))
	$(file >$(VIEWS_DIR)/liberty_pins.awk,$(value VIEWS_LIBERTY_PINS))
	$(file >$(VIEWS_DIR)/expected_arcs.awk,$(value VIEWS_EXPECTED_ARCS))
	$(file >$(VIEWS_DIR)/clock_to_output.awk,$(value VIEWS_CLOCK_TO_OUTPUT))
	@document=$(abspath doc/integration.rst); cd $(VIEWS_DIR) && failed=0; \
	result() { if [ $$1 -eq 0 ]; then echo "ok    $$2"; else echo "FAIL  $$2"; failed=1; fi; }; \
	for view in $(notdir $(VIEWS_FILES)); do \
		[ -s $$view ]; result $$? "$$view: $$(wc -c 2>/dev/null < $$view || echo no) bytes"; \
	done; \
	awk -f netlist_ports.awk ruhr_det.v | sort > ports.txt; \
	[ -s ports.txt ]; result $$? "netlist: $$(wc -l < ports.txt) port bits"; \
	awk -f lef_records.awk ruhr_det.lef > lef_records.txt; \
	size="$$(grep '^SIZE' lef_records.txt)"; \
	echo "$$size $(VIEWS_DIE)" | awk '{ exit !(NF == 7 && $$2 == $$6 - $$4 && $$3 == $$7 - $$5) }'; \
	result $$? "abstract: MACRO ruhr_det, $${size:-no SIZE} against a die of $(word 3,$(VIEWS_DIE)) by $(word 4,$(VIEWS_DIE))"; \
	awk '$$1 == "PIN" { print $$2, $$3 }' lef_records.txt | sort > lef_pins.txt; \
	cmp -s lef_pins.txt ports.txt; \
	result $$? "abstract: $$(wc -l < lef_pins.txt) signal pins, names and directions as in the netlist"; \
	awk -v layers="$(VIEWS_EDGE_LAYERS)" -f lef_edges.awk lef_records.txt > lef_edges.txt; status=$$?; \
	grep -v '^SUMMARY' lef_edges.txt; \
	result $$status "abstract: pins by edge and layer, $$(sed -n 's/^SUMMARY //p' lef_edges.txt)"; \
	obstructions="$$(awk -v width=$(word 3,$(VIEWS_DIE)) -v height=$(word 4,$(VIEWS_DIE)) \
		'$$1 == "OBS" { whole = ($$3 <= 0 && $$4 <= 0 && $$5 >= width && $$6 >= height); \
			print $$2 (whole ? "" : "(part)") }' lef_records.txt | sort -u | sort -V | tr '\n' ' ')"; \
	[ "$$obstructions" = "$(VIEWS_OBS_LAYERS) " ]; \
	result $$? "abstract: obstructions over the whole die on $${obstructions:-no layer}(required $(VIEWS_OBS_LAYERS))"; \
	supplies="$$(awk '$$1 == "SUPPLY" { print $$2 " on " $$3 }' lef_records.txt | sort -u | tr '\n' ' ')"; \
	[ "$$supplies" = "$(strip $(foreach net,VDD VSS,$(net) on $(VIEWS_SUPPLY_LAYERS))) " ]; \
	result $$? "abstract: supply pins $${supplies:-none }(required on $(VIEWS_SUPPLY_LAYERS))"; \
	awk -v untimed="$(VIEWS_UNTIMED)" -f expected_arcs.awk ports.txt | sort > expected_arcs.txt; \
	for corner in $(VIEWS_CORNERS); do \
		awk -f liberty_pins.awk ruhr_det_$$corner.lib > liberty_$$corner.txt; \
		awk '$$1 == "PIN" { print $$2, $$3 }' liberty_$$corner.txt | sort | cmp -s - ports.txt; \
		result $$? "timing model $$corner: $$(grep -c '^PIN' liberty_$$corner.txt) pins, names and directions as in the netlist"; \
		awk '$$1 == "ARC" { print $$2, $$3, $$4 }' liberty_$$corner.txt | sort > arcs_$$corner.txt; \
		diff expected_arcs.txt arcs_$$corner.txt > arcs_$$corner.diff; \
		missing=$$(grep -c '^<' arcs_$$corner.diff); extra=$$(grep -c '^>' arcs_$$corner.diff); \
		grep '^[<>]' arcs_$$corner.diff | head -n 4 | sed 's/^</  missing/; s/^>/  unexpected/'; \
		[ "$$(awk '$$1 == "CELLS" { print $$2 }' liberty_$$corner.txt)" = 1 ] && [ -s arcs_$$corner.txt ] \
			&& [ $$missing -eq 0 ] && [ $$extra -eq 0 ]; \
		result $$? "timing model $$corner: $$(wc -l < arcs_$$corner.txt) arcs, $$missing missing and $$extra unexpected in func, $(words $(VIEWS_UNTIMED)) ports untimed"; \
		model=ruhr_det_$${corner}_model.sdc; \
		drivers=$$(grep -v '^#' $$model 2>/dev/null | grep -c 'set_driving_cell'); \
		[ -s $$model ] && [ "$$drivers" = 0 ] && grep -q 'set_case_analysis 0 .*scan_en' $$model; \
		result $$? "timing model $$corner: written in func, $$drivers set_driving_cell lines in $$model"; \
	done; \
	slow="$$(awk -v port=$(VIEWS_PORT) -v load=$(VIEWS_LOAD) -f clock_to_output.awk ruhr_det_slow.lib)"; \
	fast="$$(awk -v port=$(VIEWS_PORT) -v load=$(VIEWS_LOAD) -f clock_to_output.awk ruhr_det_fast.lib)"; \
	echo "$$slow $$fast" | awk '{ exit !(NF == 4 && $$1 > $$3 && $$2 > $$4) }'; \
	result $$? "clock to $(VIEWS_PORT) at $(VIEWS_LOAD) fF, early and late: slow $${slow:-unread} ps, fast $${fast:-unread} ps"; \
	for mode in func:ruhr_det.sdc:0 shift:ruhr_det_shift.sdc:1; do \
		set -- $$(echo $$mode | tr ':' ' '); \
		grep -q "set_case_analysis $$3 .*scan_en" $$2; \
		result $$? "constraints $$1: $$2 holds scan_en at $$3"; \
	done; \
	klayout -zz -r gds_cells.py -rd gds=$$PWD/ruhr_det.gds > gds_cells.txt 2> gds_cells.log || : > gds_cells.txt; \
	grep -v '^#' gds_cells.txt | sort > gds_empty.txt; \
	sort macros.txt 2>/dev/null > gds_expected.txt; \
	[ -s gds_expected.txt ] && cmp -s gds_empty.txt gds_expected.txt \
		&& grep -v '^#' ruhr_det_empty_cells.txt | sort | cmp -s - gds_expected.txt; \
	result $$? "GDS: $$(wc -l < gds_empty.txt) cells without layout, the database's macros by name and count ($$(paste -sd, gds_empty.txt))"; \
	python3 $(PROJECT_ROOT)/scripts/pin_table.py ruhr_det.lef --doc $$document --check; \
	result $$? "integration notes: pin table as in the abstract"; \
	exit $$failed
endef

views: $(VIEWS_FILES)
	$(VIEWS_CHECKS)

views-check:
	$(VIEWS_CHECKS)
