#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BEGIN = ".. pin table from the abstract, written by make pin-table"
END = ".. end of the pin table"
EDGES = ("west", "east", "north", "south")


def fail(message):
    print(f"pin table: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path, macro):
    size = None
    pins = {}
    supplies = {}
    name = layer = None
    inside = False
    supply = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            supply = False
        elif words[0] == "USE" and name:
            supply = words[1].rstrip(";") in ("POWER", "GROUND")
        elif words[0] == "LAYER" and name:
            layer = words[1]
        elif words[0] == "RECT" and name:
            box = [float(value) for value in words[1:5]]
            (supplies if supply else pins).setdefault(name, []).append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "OBS":
            name = None
    if size is None:
        fail(f"{path} has no MACRO {macro} with a SIZE")
    if not pins:
        fail(f"{path} has no signal pins in MACRO {macro}")
    return size, pins, supplies


def place(size, shapes):
    width, height = size
    layer, (left, bottom, right, top) = shapes[0]
    if left <= 0:
        return "west", layer, (bottom + top) / 2
    if right >= width:
        return "east", layer, (bottom + top) / 2
    if top >= height:
        return "north", layer, (left + right) / 2
    if bottom <= 0:
        return "south", layer, (left + right) / 2
    return "inside", layer, (left + right) / 2


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def rows(size, pins):
    groups = {}
    for name, shapes in pins.items():
        edge, layer, position = place(size, shapes)
        base, bit = split_name(name)
        groups.setdefault((edge, layer, base), []).append((position, bit))
    table = []
    for (edge, layer, base), members in groups.items():
        members.sort()
        positions = [position for position, _ in members]
        bits = [bit for _, bit in members]
        if bits[0] is None:
            ports = base
        else:
            ports = f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
        steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        if not steps:
            pitch = ""
        elif len(steps) == 1:
            pitch = f"{steps.pop():.3f}"
        else:
            pitch = "varies"
        table.append((EDGES.index(edge) if edge in EDGES else len(EDGES), positions[0], edge, layer,
                      f"``{ports}``", str(len(members)), f"{positions[0]:.3f}", f"{positions[-1]:.3f}", pitch))
    table.sort()
    return [row[2:] for row in table]


def supply_rows(supplies):
    table = []
    for name, shapes in sorted(supplies.items()):
        for layer in sorted({layer for layer, _ in shapes}):
            centres = sorted((box[0] + box[2]) / 2 for shape_layer, box in shapes if shape_layer == layer)
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            pitch = f"{steps.pop():.3f}" if len(steps) == 1 else ("varies" if steps else "")
            table.append(("top", layer, f"``{name}``", str(len(centres)), f"{centres[0]:.3f}",
                          f"{centres[-1]:.3f}", pitch))
    return table


def render(table):
    header = ("edge", "layer", "ports", "pins", "first (um)", "last (um)", "pitch (um)")
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in table]
    lines.append(rule)
    return lines


def splice(document, table_lines):
    lines = document.read_text().splitlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        fail(f"{document} must hold the lines '{BEGIN}' and '{END}' once each")
    start = lines.index(BEGIN)
    stop = lines.index(END)
    if stop < start:
        fail(f"{document} has the end of the pin table before its start")
    return lines, lines[:start + 1] + [""] + table_lines + [""] + lines[stop:]


def main():
    parser = argparse.ArgumentParser(description="Pins of the block by edge, from its LEF abstract.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("--macro", default="ruhr_det")
    parser.add_argument("--doc", type=Path, help="document whose pin table is written or checked")
    parser.add_argument("--check", action="store_true", help="only compare the document's table")
    arguments = parser.parse_args()

    if not arguments.lef.is_file():
        fail(f"{arguments.lef} is missing")
    size, pins, supplies = read_pins(arguments.lef, arguments.macro)
    table_lines = render(rows(size, pins) + supply_rows(supplies))
    if arguments.doc is None:
        print("\n".join(table_lines))
        return
    old, new = splice(arguments.doc, table_lines)
    if arguments.check:
        if old != new:
            fail(f"the pin table of {arguments.doc} differs from {arguments.lef}, run make pin-table")
        print(f"pin table: PASS, {len(pins)} signal pins and {len(supplies)} supplies as in {arguments.doc}")
        return
    arguments.doc.write_text("\n".join(new) + "\n")
    print(f"pin table: {len(pins)} signal pins and {len(supplies)} supplies written into {arguments.doc}")


if __name__ == "__main__":
    main()
