# bump feed points for power.sources from the placed DEF's M9 straps
# A checkerboard of bumps on two strap periods, each pad 16 um long on its own rail's strap, fed at four points under the pad.
import re, sys
text = open(sys.argv[1]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
straps = {"VDD": set(), "VSS": set()}
net = None
for line in text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")].splitlines():
    m = re.match(r"\s*- (\S+)", line)
    if m:
        net = m.group(1)
    m = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if m and net in straps:
        straps[net].add(int(m.group(1)) / dbu)
vdd = sorted(straps["VDD"])
vss = sorted(straps["VSS"])
pitch = vdd[1] - vdd[0]
centre_y = (die[1] + die[3]) / 2
rows = [centre_y - 2 * pitch, centre_y, centre_y + 2 * pitch]
columns = list(range(1, len(vdd), 2))
points = {"VDD": [], "VSS": []}
for r, y in enumerate(rows):
    for c, k in enumerate(columns):
        rail = "VDD" if (r + c) % 2 == 0 else "VSS"
        x = (vdd if rail == "VDD" else vss)[k]
        for dy in (-6, -2, 2, 6):
            points[rail].append((x, round(y + dy, 3)))
print("# die", die, "pitch", pitch, "rows", rows)
for rail in ("VDD", "VSS"):
    bumps = [points[rail][i:i + 4] for i in range(0, len(points[rail]), 4)]
    print(f"{rail} = [")
    print(",\n".join("  " + ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in bump) for bump in bumps))
    print("]")
