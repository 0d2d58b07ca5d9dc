# Ruhr-DET

Ruhr-DET is the MMSE detector slice of a massive-MIMO uplink baseband chip. For each resource block it
takes the regularized 16 x 16 Gram matrix and up to 144 matched-filter vectors from the Gram block on its
east edge, factors the matrix by Cholesky, solves every vector by forward and back substitution on a chain
of four complex multiply-accumulate nodes, and sends the estimates to the demapper on its west edge. The
FFT cluster's 529-bit bus crosses the block through two pipeline stations. The block is built in ASAP7 at
1.0 GHz and placed flat as one level, `ruhr_det`. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), the routed bus plan is in
[doc/bus_plan_routed.rst](doc/bus_plan_routed.rst), and chip integration notes are in
[doc/integration.rst](doc/integration.rst).

![Routed layout, run R5](doc/images/routed.png)

The picture (written by `make doc/images/routed.png`) shows the routed layout of run R5: Gram, vector
and forward banks on the south edge, factor banks on the north edge, and the pass-through on M6 over
the south rows between its stations at the two edges.

## Release 1.1

This is release 1.1 of the block. It takes area and energy out of the standard cells of release 1.0
and keeps its function, schedule, outline and pins. `make signoff SIGNOFF_ARGS=--release RUN_NAME=V3`
on a clean checkout of commit `b13e5d9` rebuilt layout R5 from the sources to GDS, and the sign-off
command with its release bars gave `SIGNOFF PASS ruhr_det: 30 passed` (not applicable: antenna,
rebuilt, levels, faults), with nothing open. All 20 steps of the rebuild and the project's own checks
passed ([runs/r5_v3_release.rst](runs/r5_v3_release.rst)). Later commits
change only documents, run records, log excerpts and the wording of one comment and one reason in
the sign-off configuration. The figures below come from the whole
sign-off run on R5 (`--record`, which renewed [runs/signoff.csv](runs/signoff.csv)) and from V3,
which measured the same figures, at SS, 0.63 V, 100 C with 5% OCV and extracted parasitics, unless
another run is named. Those of release 1.0 come from its release run V2. An excerpt of the report
of V3 is in [runs/v3_signoff_report.txt](runs/v3_signoff_report.txt).

| target | specification or goal | release 1.1 (R5, V3) | release 1.0 (V2) | check |
|---|---|---|---|---|
| standard cells after synthesis (`synth_cells`) | at most 71,940 (10% below 1.0) | 71,751 | 79,937 | sign-off `goals` |
| standard-cell area, finished layout (`cell_area_um2`) | at most 14,080 um2 | 14,061.3 | 15,643.6 | sign-off `goals` |
| energy of the workload run (`workload_energy_nj`) | at most 5,572 nJ | 5,486 | 5,768 | sign-off `goals` |
| power of the workload run | 5 mW per 256x64 SRAM, 3 mW per smaller one, in the IR-drop budget | 108.8 mW, 75.5 mW in the SRAMs | 114.4 mW, 75.5 mW in the SRAMs | sign-off `power` |
| block time (`bench_rb_cycles`) | at most 9,800 cycles; derived 9,608 ± 396 in every interval | 9,612 cycles, every interval inside | 9,612 | sign-off `goals`, bench run workload |
| core clock `clk` | 1.0 GHz, 30 ps setup uncertainty | +43.4 ps at SS, met in every mode and corner | +47.3 ps at SS | sign-off `slack` |
| fabric clock `hclk` | 500 MHz, 60 ps setup uncertainty | met in every corner, worst output path +70.5 ps at SS | +78.3 ps at SS | sign-off `slack` |
| scan shift | 100 MHz | setup +301.0 ps at SS | +309.7 ps at SS | sign-off `slack`, `shift` |
| hold | 8 ps uncertainty, SS and FF | +18.1 ps at SS, +9.6 ps at FF, both modes | +24.3 ps at SS, +9.1 ps at FF | sign-off `slack` |
| pivot loop | r(j) in every node at most 12 cycles after the last accumulation | usable after 11 cycles, asserted in every Cholesky; worst stage +48.1 ps | worst stage +55.3 ps | all bench runs, `make read-path-report` |
| SRAM read in the cycle of the read | bank multiplexer to operand register | worst read path +553.2 ps at SS (estimate) | +575.6 ps at SS (estimate) | `make read-path-report` |
| accuracy | EVM at most -40 dB against double precision | -60.6 dB worst block, -60.7 dB overall (bit-exact to 1.0) | the same | model self-check, all bench runs |
| size | about 80,000 cells at four nodes, at most 1.5 times that | 71,751 cells after synthesis (71,526 counted), 16 macros | 79,937, 16 macros | sign-off `size` |
| outline and pins | frozen at release 1.0 | pins, pin order and outline unchanged against release 1.0 placed again; die 324.0 x 129.6 um | die 324.0 x 129.6 um | sign-off `frozen`, `goals` |
| utilization | 52% at the floorplan | 52.4% at the floorplan, 53.2% routed | 52.4%, 53.7%, 57.1% | floorplan check, sign-off |
| scan | full scan, chains of at most 800 flip-flops | 32 chains of at most 633, all 19,698 scan flip-flops, every link traced and shifted | 32 chains of at most 656, 20,392 flip-flops | `make scan-shift` on the routed netlist |
| clock gates | on nodes and banks | 20 instantiated on nodes and banks, 931 more inferred | 20 and 783 | synthesis (C2), sign-off `slack` (gating checks) |
| clock tree | own limits (specification, "Clock tree") | `clk` 251.6 to 284.1 ps at SS, skew 32.4 ps; west and east port registers 0.5 ps apart; `hclk` skew 1.0 ps | 267.9 to 307.6 ps, skew 39.6 ps | `make clock-report` |
| SLVT share | at most 28% of cells | 0% of 84,322 logic cells (LVT only) | 0% (LVT only) | `make vt-share` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | the same | sign-off `routing` |
| pass-through | exactly two cycles on the netlist | proved by trace and by equivalence on the routed netlist | proved | `make pass-through-proof` |
| reset | no control output unknown after reset | none unknown, RTL and routed netlist | none unknown | `make reset-x`, `make reset-x-netlist` |
| static IR drop | at most 3% per rail | 1.70% VDD, 2.37% VSS | 1.87% VDD, 2.75% VSS | sign-off `ir` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | 100%, 99.6% | sign-off `coverage` |
| mutants | both bars of the mutant check with the testbench alone | 29 of 30 over all modules, 17 of 20 in control logic (bars 85% and 70%) | 28 of 30, 19 of 20 | sign-off `mutants` |
| DRC and LVS | no error beyond a stock block's | none; router 0 violations; DRC on 225 of the 429 windows over four draws (D2) | none; 336 of 429 windows over twelve draws | sign-off `drc`, `lvs` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, nothing open (V3) | SIGNOFF PASS with the release bars | `make signoff SIGNOFF_ARGS=--release` |

The goals of release 1.1 stand in the sign-off configuration: cells after synthesis, block time and
the frozen die area in `signoff/ruhr_det.toml`, which CI judges on the placed design, and the cell area
and energy of the finished layout in `signoff/ruhr_det.final.toml`, which the whole run adds.

The SRAM macros have typical timing views only, so the slacks of paths through them, their power and
the drop are estimates.

What changed, and why, is in [runs/c1_c2_r5_recovery.rst](runs/c1_c2_r5_recovery.rst), each change with
the line of the area and power report of release 1.0 ([runs/a1_area_power.rst](runs/a1_area_power.rst))
that motivates it: item queues with a head register and a ring, clock gates from 20 register bits,
two partial products a multiplier in place of five and three, scan chains stitched by clock gate, hold
repaired with delay cells after setup, ties without a load removed, and hold cells that the routed
wires no longer need taken out before the hold ECO. The outline, the pins and every cycle latency of
the schedule are those of release 1.0, and the estimates are bit-exact to it.

## Release 1.0

Release 1.0 is commit `1363d67` (layout R4, release run V2, SIGNOFF PASS with the release bars).
That commit is unchanged, and a clean checkout of it builds release 1.0 with
`make signoff SIGNOFF_ARGS=--release RUN_NAME=R4`; the whole rebuild was last run as V2
([runs/v1_v2_release.rst](runs/v1_v2_release.rst)). Every sign-off run of release 1.1 places it again
from its commit (`make release-start`, through detailed placement) as the start of the frozen check
of the pins and the outline. Its figures are in the table above.

## Status

Closed in this state: the specification, interface, review and integration documents; the bit-exact
reference model and its test cases; the whole RTL at four nodes, with the changes of release 1.1
(Ruhr-DET Specification, section "RTL freeze"); the self-checking testbench with its eleven runs, which
checks the block time of every workload interval against the figure derived from the schedule and
asserts that the pivot broadcast's held-entry path is never taken (run M1); the unit benches of the
control plane and of the item queues; constraints by mode; synthesis with clock-gate inference; 32
scan chains; the floorplan, power grid, placement, clock tree, timing repair, routing, GDS and the
hold ECO with its recovery of hold cells on the routed database (run R5, `make eco`); the whole
sign-off run in both modes and all three corners, with the release bars and the goals of release
1.1; the project's own checks (floorplan, scan shift, reset X, pass-through proof, SLVT share, clock
report), each of which fails on a bad input in `make checks-selftest`; the routed bus plan and the
read-path report; the area and power report (`make area-report`, run A1); and the hand-off views
(`make views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes), which chip
integration receives as the integration notes describe.

Open, and why:

- Four mutants survive the testbench in the whole run on R5: 13 sits on the held-entry path of the
  head's pivot broadcast, which the fixed Cholesky schedule never takes, and 97 shortens node 3's
  first column window (the change of 33 and 96 in release 1.0), both as in release 1.0. 91 (the
  write position of a one-entry fold queue) and 112 (the write pointer of a two-entry queue reset to
  1) are new with the queue change of release 1.1. The assertion of run M1 covers 13 and 97 and the
  unit bench of the item queues kills 91 and 112, but the mutant check counts the testbench alone
  and leaves assertions out, so the figure in control logic is 17 of 20 against 19 of 20 in release
  1.0. Both bars of the check hold. The design is not changed to remove a mutant (design review,
  D6, D7 and U4).
- The RTL check proves most of the netlist and rests 3,696 of 58,521 compare points on random cycles,
  because the restructured multipliers are beyond its proof. Its random runs name the two-dimensional
  arrays `block_size`, `fold_gap`, `layers` and the CMACs' partial products otherwise than the netlist,
  so these are listed under `[[retimed]]` in the sign-off configuration. The equivalence tool proves
  the synthesized and the placed netlist equal to the RTL ([runs/r5_v3_release.rst](runs/r5_v3_release.rst)).
- The block-time check allows 396 cycles either way, the range that the derivation supports
  (Ruhr-DET Specification, section "Block time"). A change of the schedule smaller than that passes
  it, and the hop latency of 11 cycles in the derivation was measured in a bench run, not counted
  in the RTL.
- The sign-off DRC has run on 225 of the die's 429 windows of R5 (52.4%) over four draws, the default
  draw and seeds 1 to 3, all without a marker outside the stock classes. The further seeds that run
  D1 drew on R4 (4 to 8 and 50 to 52, 336 windows there) were not run on R5 before this state
  ([runs/drc_coverage_r5.rst](runs/drc_coverage_r5.rst); design review, W2).
- The abstract obstructs M8 as well as M1 to M7, because the block's own supply mesh runs there
  (integration notes, "Hand-off views").
- The global route of R5 ends 104 tracks over the layer reserves on 102 edges, none over capacity
  (R4: 3 tracks on 3 edges), and detailed routing closed with no violation.
- The node count is accepted from 3 to 5 by synthesis, but the stream ports are written for four
  lanes, so only four nodes elaborate cleanly (design review, W3). Only four nodes are built.

Closed with release 1.1: the count of 71 registers at each end of a chain link in the routed bus
plan, against the 68 signals of the specification, is explained in the Routed Bus Plan, which now
gives both ends (design review, W1).

## Building and testing

The test command, which the landing CI runs, is

    make ci

It runs the model's self-check, the bench in the four-state simulator, the unit benches of the control
plane and the item queues, the reset-X simulation, synthesis, `signoff run signoff/ruhr_det.toml --only mutants`,
the layout flow through detailed placement, `signoff run signoff/ruhr_det.toml --only lock,design,bench,coverage,size,placement,goals`
on the placed design (with `-D stage=placed`: the goals on cells after synthesis, the block time and the
frozen die area, but not those on the finished layout's cell area and energy, which the placed design
cannot show), the floorplan check, equivalence of the placed netlist with the RTL, the scan-shift
simulation, the pass-through proof and `signoff run --early` on the placed DEF, and prints one pass and
fail count. It takes about 20 minutes. The mutant check runs in a call of its own: run together with
the bench and coverage checks, it once stopped because it could not start one of its own generated
scripts (text file busy). Every sign-off call uses 12 threads.

    make signoff

rebuilds the block from the sources to GDS (`make synth place cts global-route route eco final`), places
release 1.0 again from its commit as the start of the frozen check (`make release-start`), runs every
check of the sign-off command (`make signoff-run`; `SIGNOFF_ARGS=--release` applies the release bars,
and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the reset-X, scan-shift and pass-through
checks on the routed netlist, the SLVT share (`make vt-share`), the clock report (`make clock-report`),
the read-path report (`make read-path-report`), the routed bus plan (`make bus-plan`, with `RUN_NAME`
naming the run), the hand-off views (`make views`) and the self-test of the own checks
(`make checks-selftest`), 20 steps in all. It takes about 110 minutes from a clean checkout (run V3), most
of it in the sign-off command. Other runs on the machine slow it down (run V1).
`make drc-seeds SEEDS="1 2"` runs the sign-off DRC on further window draws and tallies the windows
covered. `make area-report` writes the area and power report of the finished layout.
`make doc/images/floorplan.png` draws the specification's floorplan picture. Other targets are
in the [Makefile](Makefile), [flow/flow.mk](flow/flow.mk), [flow/checks.mk](flow/checks.mk),
[flow/bus_plan.mk](flow/bus_plan.mk), [flow/views.mk](flow/views.mk),
[flow/timing_report.mk](flow/timing_report.mk), [flow/drc_coverage.mk](flow/drc_coverage.mk),
[flow/pictures.mk](flow/pictures.mk), [flow/area_report.mk](flow/area_report.mk) and
[tools/tools.mk](tools/tools.mk).

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenSTA, KLayout with its Python module, Verilator, Python 3 with NumPy and pytest, and one
synthesis, one layout, one simulation and one equivalence tool. [tools/README.rst](tools/README.rst)
names those four tools, their versions and which one runs each step; nothing outside `tools/` depends
on them by name. `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file; `rtl/models/` holds SRAM simulation models |
| `tb/` | the top-level testbench, the control plane's unit bench and the netlist checks' benches |
| `model/` | bit-exact reference model, double-precision reference and case generator |
| `tests/` | test inputs and expected outputs written by the model, the own checks' bad inputs, and the item queues' unit bench |
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, pins, power grid, stations, bus layers, scan, placement, clock tree and routing hooks, the hold ECO and its recovery, and the make includes of the checks, reports, bus plan, pictures and views |
| `scripts/` | floorplan, netlist, SLVT and clock checks, their self-test, the bus plan, read-path, DRC-window, area and view writers, the release 1.0 start, the pictures and small generators |
| `signoff/` | sign-off configuration, the goals of the finished layout and locked limits |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `doc/` | specification, interface, routed bus plan, design review and integration notes |
