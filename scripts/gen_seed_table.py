#!/usr/bin/env python3
"""Write the seed tables of rtl/rsqrt_unit.sv.

SEED[i] = round(2^14 / sqrt((i + 0.5) / 64)), rounded to nearest with ties up, for
i = 16 to 63, and SEED_SQUARE[i] = (SEED[i] * SEED[i]) >> 14. With --check the file is
only compared with the tables and the exit code is 1 if they differ.
"""

import argparse
import math
import pathlib
import sys

RTL_FILE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "rsqrt_unit.sv"
BEGIN_MARK = "// seed tables, written by python3 scripts/gen_seed_table.py"
END_MARK = "// end of seed tables"


def seed(index):
    # largest n with (2n - 1)^2 (2i + 1) <= 2^37, which is the rounded value with ties up
    root = math.isqrt((1 << 37) // (2 * index + 1))
    return (root + 1) // 2


def array_lines(indent, name, values):
    lines = [f"{indent}localparam logic [15:0] {name} [64] = '{{"]
    for row in range(0, 64, 8):
        entries = ", ".join(f"16'd{value}" for value in values[row:row + 8])
        lines.append(f"{indent}  {entries}{',' if row < 56 else ''}")
    lines.append(f"{indent}}};")
    return lines


def table_lines(indent):
    seeds = [seed(index) if index >= 16 else 0 for index in range(64)]
    squares = [(value * value) >> 14 for value in seeds]
    return array_lines(indent, "SEED", seeds) + array_lines(indent, "SEED_SQUARE", squares)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare only")
    parser.add_argument("--file", type=pathlib.Path, default=RTL_FILE)
    arguments = parser.parse_args()

    text = arguments.file.read_text().split("\n")
    begin = [n for n, line in enumerate(text) if line.strip() == BEGIN_MARK]
    end = [n for n, line in enumerate(text) if line.strip() == END_MARK]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        sys.exit(f"{arguments.file}: table markers missing or repeated")
    indent = text[begin[0]][: len(text[begin[0]]) - len(text[begin[0]].lstrip())]
    updated = text[: begin[0] + 1] + table_lines(indent) + text[end[0]:]

    if arguments.check:
        if updated != text:
            sys.exit(f"{arguments.file}: seed tables differ from the generator")
        print(f"{arguments.file}: seed tables match")
        return
    arguments.file.write_text("\n".join(updated))


if __name__ == "__main__":
    main()
