# Refresh design.json's file lists from rtl/ and tb/ (packages first, then by name; the bench top last).
import json, pathlib, sys

root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ".")

def sources(folder):
    files = sorted(p.relative_to(root).as_posix() for p in (root / folder).glob("*.sv"))
    return [f for f in files if f.endswith("_pkg.sv")] + [f for f in files if not f.endswith("_pkg.sv")]

def dump(value, indent=0):
    flat = json.dumps(value)
    if len(flat) + indent <= 100 or not isinstance(value, (dict, list)):
        return flat
    pad = " " * (indent + 2)
    if isinstance(value, dict):
        items = [pad + json.dumps(key) + ": " + dump(item, indent + 2) for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + " " * indent + "}"
    items = [pad + dump(item, indent + 2) for item in value]
    return "[\n" + ",\n".join(items) + "\n" + " " * indent + "]"

path = root / "design.json"
design = json.loads(path.read_text())
design["files"] = sources("rtl")
top = "tb/" + design["bench"]["top"] + ".sv"
if (root / top).exists():
    design["bench"]["files"] = [f for f in sources("tb") if f != top] + [top]
path.write_text(dump(design) + "\n")
print("rtl:", len(design["files"]), "tb:", len(design["bench"]["files"]))
