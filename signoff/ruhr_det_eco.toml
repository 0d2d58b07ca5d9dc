# The layout of release 1.2: the base layers of its commit with the metal-only REVISION ECO, rebuilt from that
# commit by scripts/release_1_2.sh and judged with the RTL, bench and synthesis of this tree.
include = ["signoff/ruhr_det.limits.toml", "signoff/ruhr_det.common.toml"]
name = "ruhr_det-eco"
design = "design.json"

[files]
synth = "build/flow/ruhr_det/synth.v"
def = "build/release_1_2/src/build/flow/ruhr_det/revision/final.def"
gds = "build/release_1_2/src/build/flow/ruhr_det/revision/final.gds"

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
start = "build/release_1_2/src/build/flow/ruhr_det/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
