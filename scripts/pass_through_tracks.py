#!/usr/bin/env python3
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"pass-through tracks: FAIL, {message}")
    sys.exit(2)


# masters, connections and routed segments {net: [(layer, x0, y0, x1, y1)]} of a routed DEF
def read_def(path):
    units = None
    lowest_row = None
    masters = {}
    connections = {}
    segments = {}
    section = None
    statement = []

    def finish_net(text):
        name = text.split()[1]
        head, _, routing = text.partition("+ ROUTED")
        connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        pieces = []
        for part in routing.split(" NEW "):
            words = part.split()
            if not words or "RECT" in words:
                continue
            points = POINT.findall(part)
            if len(points) < 2:
                continue
            x0, y0 = int(points[0][0]), int(points[0][1])
            x1 = x0 if points[1][0] == "*" else int(points[1][0])
            y1 = y0 if points[1][1] == "*" else int(points[1][1])
            pieces.append((words[0], x0, y0, x1, y1))
        segments[name] = pieces

    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    y = int(line.split()[4])
                    lowest_row = y if lowest_row is None else min(lowest_row, y)
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                elif line.startswith("END "):
                    if section == "nets" and statement:
                        finish_net(" ".join(statement))
                    section = None
                    statement = []
                elif section == "components":
                    words = line.split()
                    if len(words) > 2 and words[0] == "-":
                        masters[words[1]] = words[2]
                elif section == "nets":
                    if line.lstrip().startswith("- ") and statement:
                        finish_net(" ".join(statement))
                        statement = []
                    statement.append(line.strip())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if units is None or lowest_row is None or not segments:
        fail(f"{path} has no UNITS, no ROW or no routed NETS")
    return units, lowest_row, masters, connections, segments


# nets from the west station's registers to the D pins of the east station, through single-input cells
def bus_nets(masters, connections):
    net_of = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    west = [name for name, master in masters.items() if name.startswith("u_pass_west.") and master.startswith("SDF")]
    east = {name for name, master in masters.items() if name.startswith("u_pass_east.") and master.startswith("SDF")}
    if not west or not east:
        fail("no registers of u_pass_west or u_pass_east")

    def walk(net, seen, kept):
        if net is None or net in seen:
            return False
        seen.add(net)
        reached = False
        for instance, pin in connections[net]:
            if instance in east and pin == "D":
                reached = True
            elif pin == "A" and instance in masters and not masters[instance].startswith("SDF"):
                reached |= walk(net_of.get((instance, "Y")), seen, kept)
        if reached:
            kept.add(net)
        return reached

    nets = set()
    unreached = []
    for register in west:
        kept = set()
        output = net_of.get((register, "QN")) or net_of.get((register, "Q"))
        if walk(output, set(), kept):
            nets |= kept
        else:
            unreached.append(register)
    return west, nets, unreached


def main():
    parser = argparse.ArgumentParser(description="layers and M6 tracks of the routed pass-through bus")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--span", type=float, nargs=2, default=(20.0, 305.0), metavar=("X_FROM", "X_TO"),
                        help="stretch between the station columns, in um")
    parser.add_argument("--cuts", type=float, nargs="+", default=(86.96, 162.64, 238.32),
                        help="vertical lines at which the M6 tracks are counted, in um")
    parser.add_argument("--band-top", type=float, default=54.0, help="top of the pass-through band, in um")
    arguments = parser.parse_args()

    units, lowest_row, masters, connections, segments = read_def(arguments.def_file)
    west, nets, unreached = bus_nets(masters, connections)
    if unreached:
        fail(f"{len(unreached)} registers of u_pass_west reach no register of u_pass_east, first {unreached[0]}")
    print(f"{len(west)} registers of u_pass_west reach u_pass_east through {len(nets)} nets")

    span_from, span_to = (round(value * units) for value in arguments.span)
    total = collections.Counter()
    inside = collections.Counter()
    off_layers = collections.Counter()
    for net in nets:
        for layer, x0, y0, x1, y1 in segments[net]:
            length = abs(x1 - x0) + abs(y1 - y0)
            total[layer] += length
            if y0 == y1:
                part = max(0, min(max(x0, x1), span_to) - max(min(x0, x1), span_from))
            else:
                part = length if span_from < x0 < span_to else 0
            inside[layer] += part
            if layer not in ("M6", "M7") and part > units:
                off_layers[int(max(min(x0, x1), span_from) / units // 20 * 20)] += part

    def lengths(counter):
        return ", ".join(f"{layer} {counter[layer] / units:,.0f}" for layer in sorted(counter))

    print(f"routed wire (um): {lengths(total)}")
    print(f"between x = {arguments.span[0]} and {arguments.span[1]} um (um): {lengths(inside)}")
    print("there off M6 and M7 in pieces over 1 um, by 20 um of x (um): "
          + (", ".join(f"{start} {length / units:,.0f}" for start, length in sorted(off_layers.items())) or "none"))

    band_top = round(arguments.band_top * units)
    print(f"{'x (um)':>8} {'bus on M6':>9} {'tracks':>6} {'y range (um)':>16} {'below rows':>10} "
          f"{'above band':>10}  {'bus on other layers':20} other nets on M6 in the band")
    for cut in arguments.cuts:
        x = round(cut * units)
        bus_y = []
        bus_other = collections.Counter()
        others = 0
        for net, pieces in segments.items():
            for layer, x0, y0, x1, y1 in pieces:
                if y0 != y1 or not min(x0, x1) < x < max(x0, x1):
                    continue
                if net in nets:
                    if layer == "M6":
                        bus_y.append(y0)
                    else:
                        bus_other[layer] += 1
                elif layer == "M6" and y0 <= band_top:
                    others += 1
        if not bus_y:
            fail(f"no wire of the bus on M6 crosses x = {cut} um")
        y_range = f"{min(bus_y) / units:.2f} to {max(bus_y) / units:.2f}"
        other_layers = " ".join(f"{layer}:{count}" for layer, count in sorted(bus_other.items())) or "-"
        print(f"{cut:8.2f} {len(bus_y):9} {len(set(bus_y)):6} {y_range:>16} "
              f"{sum(y < lowest_row for y in bus_y):10} {sum(y > band_top for y in bus_y):10}  "
              f"{other_layers:20} {others}")


if __name__ == "__main__":
    main()
