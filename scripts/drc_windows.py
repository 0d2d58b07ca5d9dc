#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

NOMINAL_WINDOW_UM = 10.0
ROUTING_MARGIN_UM = 1.0

# stream layers of M2 to M9 and V1 to V8 in the platform's map
ROUTING_LAYERS = {20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85}


def fail(message):
    print(f"drc windows: FAIL, {message}")
    sys.exit(2)


def read_die(def_path, macro_sizes):
    units = None
    die = None
    macros = []
    inside = False
    try:
        with open(def_path) as handle:
            for line in handle:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif die is None and line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and macro_sizes:
                    words = line.split()
                    if len(words) > 2 and words[0] == "-" and words[2] in macro_sizes:
                        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                        if place is None:
                            fail(f"cannot read the placement of macro {words[1]}")
                        macros.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")

    if units is None or die is None or len(die) != 4:
        fail(f"{def_path} has no UNITS or no rectangular DIEAREA")
    x0, y0, x1, y1 = (value / units for value in die)

    placed = []
    for name, master, x, y, orient in macros:
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name.replace("\\", ""), master, x / units, y / units, x / units + width, y / units + height))
    return (x0, y0, x1, y1), placed


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size is None:
                fail(f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        if not sizes:
            fail(f"{path} defines no macro")
    return sizes


class Grid:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / NOMINAL_WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - self.y0) / NOMINAL_WINDOW_UM - 1e-9)
        self.width = (x1 - self.x0) / self.columns
        self.height = (y1 - self.y0) / self.rows

    def __len__(self):
        return self.columns * self.rows

    def box(self, window):
        column, row = window
        x = self.x0 + column * self.width
        y = self.y0 + row * self.height
        return x, y, x + self.width, y + self.height


def window_files(folder):
    path = pathlib.Path(folder)
    if (path / "drc").is_dir():
        path = path / "drc"
    if not path.is_dir():
        fail(f"{folder} is not a folder")
    files = [item for item in path.iterdir() if re.fullmatch(r"window\d+\.gds(\.gz)?", item.name)]
    if not files:
        fail(f"{path} holds no window*.gds")
    return path, sorted(files, key=lambda item: int(re.search(r"\d+", item.name).group()))


# the run's own count of windows, from the notes of its drc check
def stated_windows(drc_folder):
    report = drc_folder.parent / "report.json"
    if not report.is_file():
        return None
    try:
        notes = json.loads(report.read_text())["checks"]["drc"]["notes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the drc notes of {report}: {error}")
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    fail(f"{report} states no count of windows")


# The cut keeps whole every wire and via that reaches within about 0.6 um of
# its window, and every cell that reaches into it, so a window's bounding box
# is wider than the window. Only the routing layers are read, and the window
# is the one grid cell that all of their shapes touch once it is widened by
# ROUTING_MARGIN_UM.
def place_window(path, grid):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")

    top = tops[0]
    layout.flatten(top.cell_index(), -1, True)
    left = bottom = -math.inf
    right = top_edge = math.inf
    shapes = 0
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in ROUTING_LAYERS:
            continue
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            left = max(left, box.left)
            right = min(right, box.right)
            bottom = max(bottom, box.bottom)
            top_edge = min(top_edge, box.top)
            shapes += 1
    if shapes == 0:
        fail(f"{path} holds no wire or via above M1")

    fits = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
            if touches(grid.box((column, row)), left, right, bottom, top_edge)]
    if len(fits) != 1:
        fail(f"{path} fits {len(fits)} windows of the grid ({' '.join(label(window) for window in fits) or 'none'})")
    return fits[0]


def touches(box, left, right, bottom, top):
    x0, y0, x1, y1 = box
    return (x0 - ROUTING_MARGIN_UM <= right and x1 + ROUTING_MARGIN_UM >= left
            and y0 - ROUTING_MARGIN_UM <= top and y1 + ROUTING_MARGIN_UM >= bottom)


def describe(window, grid, macros):
    x0, y0, x1, y1 = grid.box(window)
    area = (x1 - x0) * (y1 - y0)
    covered = []
    for name, master, mx0, my0, mx1, my1 in macros:
        overlap = max(0.0, min(x1, mx1) - max(x0, mx0)) * max(0.0, min(y1, my1) - max(y0, my0))
        if overlap > 0:
            covered.append((overlap / area, name, master))
    if not covered:
        return "rows"
    covered.sort(reverse=True)
    macro_share = sum(part for part, _, _ in covered)
    names = ", ".join(f"{name} ({master})" for _, name, master in covered)
    if macro_share >= 0.995:
        return f"macro {names}"
    return f"{macro_share:.0%} macro {names}, rest rows"


def label(window):
    return f"{window[0]},{window[1]}"


def main():
    parser = argparse.ArgumentParser(description="Which windows of the die the DRC runs drew, and which none did.")
    parser.add_argument("folders", nargs="+", help="drc folders of finished runs, or the run folders above them")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for DIEAREA and the macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro master, to name what lies in a window")
    arguments = parser.parse_args()

    if kdb is None:
        fail("the klayout Python module is not installed in this interpreter")

    die, macros = read_die(arguments.def_file, read_macro_sizes(arguments.lef))
    grid = Grid(die)
    print(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um: {grid.columns} x {grid.rows} = {len(grid)} windows "
          f"of {grid.width:.3f} x {grid.height:.3f} um, column from the west, row from the south")

    union = set()
    for folder in arguments.folders:
        drc_folder, files = window_files(folder)
        stated = stated_windows(drc_folder)
        if stated is not None and stated != (len(files), len(grid)):
            fail(f"{folder} holds {len(files)} of {len(grid)} windows, and its report states {stated[0]} of {stated[1]}")
        drawn = {}
        for path in files:
            window = place_window(path, grid)
            if window in drawn:
                fail(f"{path.name} and {drawn[window]} of {folder} both lie in window {label(window)}")
            drawn[window] = path.name
        new = sorted(set(drawn) - union)
        union |= set(drawn)
        print(f"{folder}: {len(drawn)} drawn, {len(new)} new, {len(union)} in all ({100 * len(union) / len(grid):.1f}%)")
        print(f"  drawn: {' '.join(label(window) for window in sorted(drawn))}")
        print(f"  new:   {' '.join(label(window) for window in new) or '-'}")

    never = [(column, row) for row in range(grid.rows) for column in range(grid.columns) if (column, row) not in union]
    print(f"union: {len(union)} of {len(grid)} windows, {100 * len(union) / len(grid):.1f}%")
    print(f"never drawn: {len(never)}")
    for window in never:
        x0, y0, x1, y1 = grid.box(window)
        print(f"  {label(window):6} x {x0:6.2f} to {x1:6.2f}, y {y0:6.2f} to {y1:6.2f}: {describe(window, grid, macros)}")


if __name__ == "__main__":
    main()
