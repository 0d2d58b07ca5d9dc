#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# preferred directions of the routing layers of the platform
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\s*\n\s*srcs: (.*)\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def fail(message):
    print(f"grt edges: FAIL, {message}")
    sys.exit(2)


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    edges = []
    for match in ENTRY.finditer(text):
        direction, sources, capacity, usage, over = match.group(1, 2, 3, 4, 5)
        box = [round(float(value) * 1000) for value in match.group(6, 7, 8, 9)]
        nets = [word[4:] for word in sources.split() if word.startswith("net:")]
        edges.append({"direction": direction, "nets": nets, "capacity": int(capacity),
                      "usage": int(usage), "over": int(over), "box": box})
    if text.count("violation type:") != len(edges):
        fail(f"{path} holds {text.count('violation type:')} entries, {len(edges)} of them readable")
    return edges


# guides of the wanted nets, or of every net
def read_guides(path, wanted=None):
    guides = collections.defaultdict(list)
    net = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 1 and words[0] not in "()":
                    net = words[0].replace("\\", "")
                elif len(words) == 5 and (wanted is None or net in wanted):
                    guides[net].append((*map(int, words[:4]), words[4]))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return guides


# layers of the guides that cross the edge from a gcell to its east or north neighbour
def edge_layers(edge, guides):
    x0, y0, x1, y1 = edge["box"]
    layers = collections.Counter()
    for net in edge["nets"]:
        for gx0, gy0, gx1, gy1, layer in guides.get(net.replace("\\", ""), []):
            if edge["direction"] == "Vertical":
                crosses = layer in VERTICAL and gx0 <= x0 and gx1 >= x1 and gy0 <= y0 and gy1 >= 2 * y1 - y0
            else:
                crosses = layer in HORIZONTAL and gy0 <= y0 and gy1 >= y1 and gx0 <= x0 and gx1 >= 2 * x1 - x0
            if crosses:
                layers[layer] += 1
    return layers


def main():
    parser = argparse.ArgumentParser(description="gcell edges over the layer reserves, with the layers that use them")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("guides", help="route guides of the same route")
    parser.add_argument("--cut", type=float, nargs=3, metavar=("Y", "X_FROM", "X_TO"),
                        help="also count the vertical guides that cross the line y = Y between X_FROM and X_TO (um)")
    arguments = parser.parse_args()

    edges = read_report(arguments.report)
    wanted = None if arguments.cut else {net.replace("\\", "") for edge in edges for net in edge["nets"]}
    guides = read_guides(arguments.guides, wanted)

    print(f"{'dir':3} {'gcell (um)':31} {'cap':>4} {'use':>4} {'over':>4}  {'use by layer':24} pass_in nets")
    totals = collections.Counter()
    layer_totals = collections.Counter()
    for edge in sorted(edges, key=lambda edge: (edge["box"][0], edge["box"][1], edge["direction"])):
        layers = edge_layers(edge, guides)
        if sum(layers.values()) != edge["usage"]:
            fail(f"the guides give {sum(layers.values())} nets on the edge at {edge['box']}, the report "
                 f"{edge['usage']}, so the two files are not of one route")
        x0, y0, x1, y1 = (value / 1000 for value in edge["box"])
        by_layer = " ".join(f"{layer}:{layers[layer]}" for layer in sorted(layers) if layers[layer])
        pass_in = sum(net.startswith("pass_in") for net in edge["nets"])
        print(f"{edge['direction'][0]:3} ({x0:6.2f}, {y0:6.2f})-({x1:6.2f}, {y1:6.2f}) {edge['capacity']:4} "
              f"{edge['usage']:4} {edge['over']:4}  {by_layer:24} {pass_in}")
        totals[edge["direction"]] += edge["over"]
        layer_totals.update(layers)
    print(f"{len(edges)} gcell entries, {sum(totals.values())} tracks over: "
          f"{totals['Vertical']} on vertical and {totals['Horizontal']} on horizontal layers")
    if layer_totals:
        print("use of these edges by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_totals.items())))

    if arguments.cut:
        y, x_from, x_to = (round(value * 1000) for value in arguments.cut)
        crossings = collections.Counter()
        for net, boxes in guides.items():
            for gx0, gy0, gx1, gy1, layer in boxes:
                if layer in VERTICAL and gy0 < y < gy1 and gx0 < x_to and gx1 > x_from:
                    crossings[layer] += 1
                    crossings["pass_in nets"] += net.startswith("pass_in")
        layers = " ".join(f"{layer} {crossings[layer]}" for layer in VERTICAL)
        print(f"vertical guides across y = {arguments.cut[0]} um, x {arguments.cut[1]} to {arguments.cut[2]} um: "
              f"{sum(crossings[layer] for layer in VERTICAL)} ({layers}), {crossings['pass_in nets']} of them "
              f"of pass_in nets")


if __name__ == "__main__":
    main()
