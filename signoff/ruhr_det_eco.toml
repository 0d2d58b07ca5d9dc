# The REVISION register of release 1.2, added by a metal-only ECO on the finished base layout. The patched
# RTL and bench are those of the copy that make builds from eco/revision.patch.
include = ["signoff/ruhr_det.limits.toml", "signoff/ruhr_det.common.toml"]
name = "ruhr_det-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/work/flow/ruhr_det/synth.v"
def = "build/flow/ruhr_det/revision/final.def"
gds = "build/flow/ruhr_det/revision/final.gds"

# release 1.2 goals
[[goal]]
figure = "synth_cells"
max = 71940

[[goal]]
figure = "bench_rb_cycles"
max = 9800

[[goal]]
figure = "cell_area_um2"
max = 14300

[[goal]]
figure = "workload_energy_nj"
max = 5572

# only metal may change against the finished base layout
[frozen]
start = "build/flow/ruhr_det/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
