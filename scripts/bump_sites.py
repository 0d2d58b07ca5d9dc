# bump feed points for power.sources from the placed DEF's M9 straps
# Supply bumps stand on a checkerboard of four M9 strap periods, centred on the die. Each bump's 16 um pad feeds
# every strap of its own rail that lies wholly under it, at four points along the strap.
import re, sys

text = open(sys.argv[1]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
straps = {"VDD": {}, "VSS": {}}
net = None
for line in text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")].splitlines():
    m = re.match(r"\s*- (\S+)", line)
    if m:
        net = m.group(1)
    m = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if m and net in straps:
        straps[net][int(m.group(2)) / dbu] = int(m.group(1)) / dbu
if not straps["VDD"] or not straps["VSS"]:
    sys.exit("bump_sites: no M9 straps of VDD and VSS in the DEF")

pad = 16.0
vdd = sorted(straps["VDD"])
pitch = 4 * (vdd[1] - vdd[0])
width = die[2] - die[0]
height = die[3] - die[1]
column_count = int(width / pitch + 0.5 + 1e-6)
row_count = int(height / pitch + 0.5 + 1e-6)
columns = [die[0] + (width - (column_count - 1) * pitch) / 2 + k * pitch for k in range(column_count)]
rows = [die[1] + (height - (row_count - 1) * pitch) / 2 + k * pitch for k in range(row_count)]

points = {"VDD": [], "VSS": []}
for r, y in enumerate(rows):
    for c, x in enumerate(columns):
        rail = "VDD" if (r + c) % 2 == 0 else "VSS"
        under = [s for s, w in straps[rail].items() if abs(s - x) + w / 2 <= pad / 2]
        if not under:
            sys.exit(f"bump_sites: no {rail} strap wholly under the bump at ({x:.2f}, {y:.2f})")
        points[rail].append([(s, round(y + dy, 3)) for s in sorted(under) for dy in (-6, -2, 2, 6)])

print(f"# die {die}, bump pitch {pitch:.2f} um, columns {[round(x, 2) for x in columns]}, rows {[round(y, 2) for y in rows]}")
for rail in ("VDD", "VSS"):
    print(f"{rail} = [")
    print(",\n".join("  " + ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in bump) for bump in points[rail]))
    print("]")
