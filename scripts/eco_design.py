"""Writes the design description of the ECO copy, with its sources named from the project's root."""
import json
import sys

source, output, prefix = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
design["bench"]["inc"] = [prefix + path for path in design["bench"]["inc"]]

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
