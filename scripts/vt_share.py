#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    print(f"vt share: FAIL, {message}")
    sys.exit(2)


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))

    # A component may run over several lines, up to its semicolon.
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"cannot read the component '{' '.join(words)[:80]}'")
        masters.append(words[2])
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard logic cells of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("limit_percent", type=float)
    arguments = parser.parse_args()

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = {flavour: 0 for flavour in FLAVOURS.values()}
    macros = 0
    unknown = set()
    for master in read_components(arguments.def_file):
        if master.startswith("fakeram"):
            macros += 1
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", master)
        if match is None:
            unknown.add(master)
            continue
        flavour = FLAVOURS[match.group(1)]
        if master.startswith(PHYSICAL_PREFIXES):
            physical[flavour] += 1
        else:
            counts[flavour] += 1
    if unknown:
        fail(f"masters of no known flavour: {', '.join(sorted(unknown)[:5])}")

    logic_cells = sum(counts.values())
    if logic_cells == 0:
        fail(f"{arguments.def_file} holds no standard logic cells")
    share = 100.0 * counts["SLVT"] / logic_cells

    print(f"vt share of {arguments.def_file}")
    print(f"{'flavour':8} {'logic':>8} {'physical':>9}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {counts[flavour]:8d} {physical[flavour]:9d}")
    print(f"left out of the share: {macros} macro instances (fakeram*), "
          f"{sum(physical.values())} physical-only cells (FILLER*, TAPCELL*, DECAP*)")
    for flavour in FLAVOURS.values():
        print(f"figure vt_{flavour.lower()}_cells {counts[flavour]} cells")
    print(f"figure vt_slvt_share {share:.2f} %")

    if share > arguments.limit_percent:
        print(f"vt share: FAIL, SLVT is {share:.2f}% of {logic_cells} standard logic cells, "
              f"above the limit of {arguments.limit_percent:g}%")
        return 1
    print(f"vt share: PASS, SLVT is {share:.2f}% of {logic_cells} standard logic cells, "
          f"limit {arguments.limit_percent:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
