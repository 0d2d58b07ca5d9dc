include = ["signoff/ruhr_det.limits.toml", "signoff/ruhr_det.common.toml", "signoff/ruhr_det.$stage.toml"]
design = "design.json"

# CI reads the placed design as layout, with stage = "placed" to leave out the goals of the finished layout
[vars]
stage = "final"
layout = "build/flow/ruhr_det/final.def"
layout_gds = "build/flow/ruhr_det/final.gds"

[files]
synth = "build/flow/ruhr_det/synth.v"
def = "$layout"
gds = "$layout_gds"

# release 1.2 goals that every stage can show
[[goal]]
figure = "synth_cells"
max = 71940

[[goal]]
figure = "bench_rb_cycles"
max = 9800

# pins and outline of release 1.0, placed again from its commit by scripts/release_start.sh
[frozen]
start = "build/release_1_0/start.def"
keep = ["pins", "pin_order", "outline"]

