#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

def fail(message):
    print(f"bus plan table: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(folder, name, columns):
    path = folder / name
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        fail(f"{path} has no rows")
    missing = set(columns) - set(rows[0])
    if missing:
        fail(f"{path} lacks the columns {', '.join(sorted(missing))}")
    for number, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            fail(f"{path}, line {number}: wrong number of fields")
    return rows


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}: '{text}' is not a finite number")
    return value


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, mark="-"):
    return f"{title}\n{mark * len(title)}"


# Long station lists are given by pattern and count.
def station_list(text):
    names = text.split()
    if not names:
        return "none"
    if len(names) <= 3:
        return ", ".join(names)
    patterns = {}
    for name in names:
        pattern = re.sub(r"\[\d+\]", "[*]", name)
        patterns[pattern] = patterns.get(pattern, 0) + 1
    return ", ".join(f"{pattern} ({count})" for pattern, count in patterns.items())


# buses that every plan must measure
LISTED_BUSES = ["pass-through", "node input lane 0", "node input common", "pivot request", "pivot broadcast",
                "chain links", "return path", "estimate gather"]

CORNERS = {"slow": "SS", "fast": "FF"}


# Paths are shown from the project's root, or else from the sign-off folder,
# so that no folder outside the project is named.
def shown(path, signoff):
    path = Path(path).resolve()
    for root in (Path.cwd().resolve(), Path(signoff).resolve()):
        if path.is_relative_to(root):
            return str(path.relative_to(root))
    return path.name


def signoff_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing, so the parasitics cannot be tied to a sign-off run")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be read: {error}")
    for key in ("version", "verdict", "not_run"):
        if key not in report:
            fail(f"{path} has no {key}")
    if report["verdict"] == "PARTIAL" or report["not_run"]:
        fail(f"{path} is not a whole sign-off run (verdict {report['verdict']}, not run: "
             f"{', '.join(report['not_run']) or 'none'})")
    return report


def span(values):
    low, high = min(values), max(values)
    return grouped(low) if low == high else f"{grouped(low)} to {grouped(high)}"


def segment_name(row):
    name = f"{row['from']} to {row['to']}"
    return f"{name} ({row['carries']})" if row["carries"] else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("page", type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--grt-log", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--sdc", required=True)
    options = parser.parse_args()
    folder = options.folder
    report = signoff_report(options.signoff)
    slow_spef = shown(options.slow_spef, options.signoff)
    fast_spef = shown(options.fast_spef, options.signoff)

    buses = read_rows(folder, "buses.csv", ["bus", "bits", "nets", "stations", "length_um", "longest_net", "longest_um"])
    layers = read_rows(folder, "bus_layers.csv", ["bus", "layer", "length_um", "y_10_um", "y_50_um", "y_90_um"])
    segments = read_rows(folder, "segments.csv",
                         ["segment", "bus", "from", "to", "carries", "bits", "sources", "receivers", "nets",
                          "length_um"])
    slack_columns = ["segment", "bus", "from", "to", "slack_ps", "startpoint", "endpoint"]
    setup = read_rows(folder, "slack_setup_slow.csv", slack_columns)
    hold_corners = {corner: read_rows(folder, f"slack_hold_{corner}.csv", slack_columns) for corner in CORNERS}
    stations = read_rows(folder, "stations.csv", ["station", "registers", "x_um", "boundary", "from_boundary_um"])
    boundaries = read_rows(folder, "boundaries.csv",
                           ["boundary", "x_um", "layer", "crossings", "tracks_free", "tracks_through",
                            "used_percent", "through_percent"])
    boundary_buses = read_rows(folder, "boundary_buses.csv", ["boundary", "bus", "layer", "crossings"])
    overflow = read_rows(folder, "overflow.csv",
                         ["layer", "resource", "demand", "usage_percent", "overflow"])

    # slack of every segment, setup at the slow corner and hold at the worse corner
    setup_by_index = {row["segment"]: row for row in setup}
    hold_by_index = {}
    for corner, rows in hold_corners.items():
        if {row["segment"] for row in rows} != setup_by_index.keys():
            fail(f"the setup run and the hold run at the {corner} corner timed different segments")
        for row in rows:
            row["corner"] = CORNERS[corner]
            kept = hold_by_index.get(row["segment"])
            if kept is None or number(row["slack_ps"], f"slack_hold_{corner}.csv") < number(kept["slack_ps"], ""):
                hold_by_index[row["segment"]] = row
    for row in segments:
        for check, found in (("setup", setup_by_index), ("hold", hold_by_index)):
            timed = found.get(row["segment"])
            if timed is None or (timed["bus"], timed["from"], timed["to"]) != (row["bus"], row["from"], row["to"]):
                fail(f"no {check} slack for segment {row['segment']} ({row['bus']}, {segment_name(row)})")
        if int(number(row["bits"], "segments.csv")) < 1 or number(row["length_um"], "segments.csv") <= 0:
            fail(f"segment {row['segment']} ({row['bus']}, {segment_name(row)}) has no registers or no routed "
                 "length")

    # every listed bus, with its segments and layers
    measured = {row["bus"] for row in buses}
    for bus in LISTED_BUSES:
        if bus not in measured:
            fail(f"the bus '{bus}' was not measured")
    by_bus = {}
    for row in layers:
        by_bus.setdefault(row["bus"], {})[row["layer"]] = row
    for row in buses:
        if row["bus"] not in by_bus:
            fail(f"the bus '{row['bus']}' has no routed length on any layer")
        if not any(segment["bus"] == row["bus"] for segment in segments):
            fail(f"the bus '{row['bus']}' has no segment")
        m6 = by_bus[row["bus"]].get("M6")
        if m6 and number(m6["length_um"], "bus_layers.csv") > 0 and not m6["y_10_um"]:
            fail(f"the bus '{row['bus']}' has wire on M6 but no height")

    # the items of the chain links, counted at both ends
    link_items = [row for row in segments if row["bus"] == "chain links" and row["carries"].endswith("items")]
    if not link_items:
        fail("the chain links have no item segment")
    link_senders = [int(number(row["sources"], "segments.csv")) for row in link_items]
    link_receivers = [int(number(row["receivers"], "segments.csv")) for row in link_items]

    total_overflow = [row for row in overflow if row["layer"] == "Total"]
    if len(total_overflow) != 1:
        fail("overflow.csv has no total line")
    overflow_tracks = int(number(total_overflow[0]["overflow"], "overflow.csv"))

    out = []
    out.append(f".. Generated by scripts/bus_plan.tcl and scripts/bus_plan_table.py through ``make bus-plan "
               f"BUS_PLAN_RUN={options.run}``. Edit those scripts, not this file.")
    out.append("")
    out.append(section("Routed Bus Plan", "="))
    out.append("")
    out.append(
        f"The figures on this page were measured by ``make bus-plan`` on run {options.run}, built from commit "
        f"{options.commit}. The wires are read from the routed database ``{options.odb}``. The slacks are timed "
        f"with the parasitics of the whole sign-off run on the same layout (sign-off {report['version']}, verdict "
        f"{report['verdict']}), ``{slow_spef}`` at the slow corner (SS) and ``{fast_spef}`` at the fast corner "
        f"(FF). The constraints are those of the ``func`` mode (``{options.sdc}``), and one corner is loaded at a "
        "time. Setup slack is taken at SS. Hold slack is taken at both corners, and the worse one is given.")
    out.append("")
    out.append(
        "A bus is found from the registers at the ends of each of its segments. The nets of a segment are those "
        "through which a sending register reaches a receiving register, repeaters and gates included. The "
        "registers of a segment are counted at its narrower end, as the registers that send or those that "
        "receive, whichever are fewer, and a bus is given the largest count of its segments. The count equals "
        "the width in the bus table of the Ruhr-DET Specification (section \"Long buses\") where each signal "
        "leaves a register of its own. A signal that the sender decodes from several registers counts each of "
        "them. A net that serves two buses is counted in both.")
    out.append("")

    out.append(section("Buses"))
    out.append("")
    out.append("The main layers are those that carry at least a tenth of a bus's routed length, the largest first.")
    out.append("")
    rows = []
    for row in buses:
        lengths = {layer: number(entry["length_um"], "bus_layers.csv") for layer, entry in by_bus[row["bus"]].items()}
        total = sum(lengths.values())
        main = [layer for layer in sorted(lengths, key=lengths.get, reverse=True) if lengths[layer] >= 0.1 * total]
        rows.append([row["bus"], row["bits"], grouped(int(row["nets"])), station_list(row["stations"]), ", ".join(main),
                     grouped(number(row["length_um"], "buses.csv")), grouped(number(row["longest_um"], "buses.csv"), 1)])
    out.append(table(["bus", "registers", "nets", "stations", "main layers", "routed length (um)",
                      "longest net (um)"], rows))
    out.append("")
    out.append(
        f"The chain links are counted at their sending end, the CMAC result register of the sending node, with "
        f"{span(link_senders)} registers on each item segment. Besides the item of 66 bits and the own flag, "
        "this register holds the result valid and the route and direction bits of the tag, from which the node "
        "decodes the link's valid. These four registers are counted as well, while the link itself carries the "
        "68 signals of the specification's bus table (item, own flag and valid). At the receiving end the items "
        f"enter the queues of the next node, {span(link_receivers)} registers on a segment.")
    out.append("")

    out.append(section("Layers"))
    out.append("")
    out.append(
        "Routed length of each bus by layer, in um. The heights give the middle 80% of the bus's wire on M6, from "
        "the 10th to the 90th percentile of its length, in um from the die's south edge.")
    out.append("")
    signal_layers = list(dict.fromkeys(row["layer"] for row in layers))
    rows = []
    for row in buses:
        lengths = by_bus.get(row["bus"], {})
        cells = [row["bus"]]
        for layer in signal_layers:
            cells.append(grouped(number(lengths[layer]["length_um"], "bus_layers.csv")) if layer in lengths else "0")
        m6 = lengths.get("M6")
        cells.append(f"{m6['y_10_um']} to {m6['y_90_um']}" if m6 and m6["y_10_um"] else "none")
        rows.append(cells)
    out.append(table(["bus"] + signal_layers + ["M6 height"], rows))
    out.append("")

    out.append(section("Segments"))
    out.append("")
    out.append(
        "Each segment runs from the registers that send to those that receive, where a station, a node, a unit "
        "at the end of the block or a port stands at either end. Its slack is the worst of its paths. The "
        "segments at the pass-through ports are timed against the port budgets, which count from the mean clock "
        "arrival as the layout tool finds it, so they can differ from the sign-off run's own figures for those "
        "ports.")
    out.append("")

    def slack(row):
        return f"{number(row['slack_ps'], 'slack csv'):+.1f}"

    rows = []
    for row in segments:
        hold = hold_by_index[row["segment"]]
        rows.append([row["bus"], segment_name(row), row["bits"], grouped(number(row["length_um"], "segments.csv")),
                     slack(setup_by_index[row["segment"]]), slack(hold), hold["corner"]])
    out.append(table(["bus", "segment", "registers", "routed length (um)", "setup slack (ps)", "hold slack (ps)",
                      "hold corner"], rows))
    out.append("")
    listed = {row["segment"] for row in segments}
    worst_setup = min((setup_by_index[index] for index in listed), key=lambda row: number(row["slack_ps"], ""))
    worst_hold = min((hold_by_index[index] for index in listed), key=lambda row: number(row["slack_ps"], ""))
    out.append(
        f"The worst setup slack of a segment is {slack(worst_setup)} ps ({worst_setup['bus']}, "
        f"``{worst_setup['startpoint']}`` to ``{worst_setup['endpoint']}``), and the worst hold slack is "
        f"{slack(worst_hold)} ps at {worst_hold['corner']} ({worst_hold['bus']}, ``{worst_hold['startpoint']}`` "
        f"to ``{worst_hold['endpoint']}``).")
    out.append("")

    # The clock-gate enables are timed from every register, so they have no
    # bits or length of their own.
    gates = [index for index in sorted(setup_by_index, key=int) if index not in listed]
    if not gates:
        fail("no node clock-gate enables were timed")
    out.append(
        "Every valid that enters a node also reaches the enable of the node's clock gate. These ends are timed "
        "from any register and belong to no single bus.")
    out.append("")
    rows = []
    for index in gates:
        timed = setup_by_index[index]
        hold = hold_by_index[index]
        rows.append([timed["to"], slack(timed), slack(hold), hold["corner"]])
    out.append(table(["clock gate of", "setup slack (ps)", "hold slack (ps)", "hold corner"], rows))
    out.append("")

    out.append(section("Stations"))
    out.append("")
    out.append("Positions are the mean of the station's register origins, in um from the die's west edge.")
    out.append("")
    rows = [[row["station"].removesuffix(".u_station"), row["registers"], row["x_um"], row["boundary"],
             row["from_boundary_um"]] for row in stations if "u_pass_" not in row["station"]]
    out.append(table(["station", "registers", "x (um)", "nearest boundary", "offset from it (um)"], rows))
    out.append("")
    input_widths = [row["registers"] for row in stations if row["station"].startswith("g_input_station")]
    if not input_widths:
        fail("stations.csv has no node input station")
    out.append(f"The node input stations hold {', '.join(input_widths[:-1])} and {input_widths[-1]} registers, "
               "which is the width of the node input bus at each node boundary, valid included.")
    out.append("")
    for row in stations:
        if "u_pass_" in row["station"]:
            out.append(f"``{row['station']}`` holds {row['registers']} registers between x = {row['x_low_um']} "
                       f"and {row['x_high_um']} um.")
    out.append("")

    out.append(section("Node Boundaries"))
    out.append("")
    out.append(
        "Boundary b lies between node b and node b+1, midway between their outer macros in the south row. Each "
        "routed wire piece on a horizontal layer that crosses the boundary counts once. Free tracks are those of "
        "the core at the boundary that no macro and no supply wire covers. Through tracks are also clear of "
        "every macro along the block, as a wire from one end to the other needs. The stations stand on the "
        "boundaries, so a bit whose wires end at its station's pins on either side does not cross the line.")
    out.append("")
    rows = []
    for row in boundaries:
        rows.append([row["boundary"], row["x_um"], row["layer"], grouped(int(row["crossings"])),
                     grouped(int(row["tracks_free"])), row["used_percent"], grouped(int(row["tracks_through"])),
                     row["through_percent"]])
    out.append(table(["boundary", "x (um)", "layer", "wires", "free tracks", "share (%)", "through tracks",
                      "share (%)"], rows))
    out.append("")
    boundary_ids = sorted({row["boundary"] for row in boundaries}, key=int)
    crossing = {}
    for row in boundary_buses:
        key = (row["bus"], row["boundary"])
        crossing.setdefault(key, {}).setdefault(row["layer"], 0)
        crossing[key][row["layer"]] += int(row["crossings"])
    out.append("The wires of each bus that cross each boundary are counted on all layers, and in parentheses on "
               "M4 and on M6.")
    out.append("")
    rows = []
    totals = {boundary: 0 for boundary in boundary_ids}
    for row in buses:
        cells = [row["bus"]]
        for boundary in boundary_ids:
            counts = crossing.get((row["bus"], boundary), {})
            all_layers = sum(counts.values())
            if row["bus"] != "pass-through":
                totals[boundary] += all_layers
            cells.append(f"{all_layers} ({counts.get('M4', 0)}, {counts.get('M6', 0)})" if all_layers else "0")
        rows.append(cells)
    rows.append(["all but the pass-through"] + [str(totals[boundary]) for boundary in boundary_ids])
    out.append(table(["bus"] + [f"boundary {boundary}" for boundary in boundary_ids], rows))
    out.append("")

    out.append(section("Global Route"))
    out.append("")
    out.append(
        f"The final congestion report of the global route (``{options.grt_log}``) gives {overflow_tracks} tracks "
        "of overflow.")
    out.append("")
    rows = [[row["layer"], grouped(int(row["resource"])), grouped(int(row["demand"])), row["usage_percent"],
             row["overflow"]] for row in overflow if row["resource"] != "0" or row["layer"] == "Total"]
    out.append(table(["layer", "resource", "demand", "usage (%)", "overflow"], rows))
    out.append("")

    options.page.write_text("\n".join(out))
    print(f"bus plan table: {len(buses)} buses, {len(segments)} segments, overflow {overflow_tracks}, "
          f"written to {options.page}")


if __name__ == "__main__":
    main()
