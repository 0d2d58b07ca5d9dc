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

![Routed layout, run K1](doc/images/routed.png)

The picture (written by `make doc/images/routed.png` from the finished DEF of release 1.2)
shows the routed layout of run K1, the layout of release 1.2: Gram, vector and forward
banks on the south edge, factor banks on the north edge, and the pass-through on M6 over the south
rows between its stations at the two edges. The 44 islands of spare cells, about 8.5 um long each,
are too small to show at this scale; [doc/spare_cell_map.tsv](doc/spare_cell_map.tsv) gives their
places.

## Release 1.2

Release 1.2 is the released design: release 1.1 with 880 spare cells in its base layers, and a
read-only REVISION register at offset 0x1C (reading 0x0000_0102) that a metal-only ECO built from
22 of them on the finished base ([runs/b2_k1_spares_eco.rst](runs/b2_k1_spares_eco.rst)).

Release 1.2 is commit `33369de`. `make signoff SIGNOFF_ARGS=--release RUN_NAME=V6` on a clean
checkout of that commit rebuilt the base and the ECO from the sources, with the same netlists and
DEF files as the development builds B2 and K1, and passed all 27 steps in 104 minutes. The ECO's
configuration with the release bars gave `SIGNOFF PASS ruhr_det-eco: 30 passed` (not applicable:
antenna, rebuilt, levels, faults) with nothing open, the base's frozen check against release 1.0
passed, and every own check passed on the ECO's layout
([runs/v4_release_1_2.rst](runs/v4_release_1_2.rst), [runs/v6_signoff_report.txt](runs/v6_signoff_report.txt)).
The earlier release runs V4 (clean checkout of `dee3f47`, where the pass-through proof's tracer
stopped at the kit's clock inverters in the scan-enable tree, fixed by `33369de`) and V5 (V4's
build moved to `33369de`) are in the same record. Against the present lock, the commit's own
sign-off fails the lock comparison, because the lock gained files after it; it was signed off with
the lock of its release.

This tree holds release 1.2's function in its RTL, with the REVISION register folded in, and the
locked testbench of release 1.2. Its synthesized netlist is byte for byte release 1.2's synthesis of
the patched RTL. The layout of release 1.2 cannot be built from this RTL, because its base layers
lack the register, so `make release-layout` builds it from the release commit with that commit's
own make, and `make signoff` judges it with the RTL, testbench and synthesis of this tree. The
ECO's patch (`eco/revision.patch`), its stage (`flow/eco_revision.tcl`, `flow/eco.mk`) and its copy
script stay in the tree as the worked example of a metal-only change, outside the build and CI, and
run at `33369de`. Since that commit the RTL has changed in one assertion, which adds no logic
(Ruhr-DET Specification, section "RTL freeze"), and the locked limits give the planned size as the
required about 50,000 cells.

`make signoff SIGNOFF_ARGS=--release` judged the layout of release 1.2 with this tree's RTL, bench
and synthesis in runs V7 and V8 ([runs/v7_core_reset_check.rst](runs/v7_core_reset_check.rst),
[runs/v8_signoff_report.txt](runs/v8_signoff_report.txt)). V7, on a clean clone of `57575ed`,
rebuilt the layout with the DEF files of B2 and K1 and gave `SIGNOFF PASS ruhr_det-eco: 30 passed`
with the release bars, nothing open, the lock compared and the size check at 71,374 of at most
75,000 cells, but its equivalence step wrote this tree's placed netlist over the ECO's, and the scan
shift and the read-path report failed on it. V8, V7's build moved to `b3eb448`, which fixed that,
passed all 19 steps in 67 minutes with the same sign-off figures. The figures of this tree are
those of V8 at commit `b3eb448`; later commits change only documents and run records.

The figures come from the whole sign-off run of the ECO's layout K1 (`make eco-signoff-run
SIGNOFF_ARGS=--record` at commit `b05cc6f`, which renewed the ECO's rows of
[runs/signoff.csv](runs/signoff.csv)) and from the release runs V4 and V6, at SS, 0.63 V, 100 C with 5% OCV
and extracted parasitics unless another run is named. The base layout B2 was judged by its own whole
sign-off run. Those of release 1.1 come from R5 and V3, those of release 1.0 from V2.

| target | specification or goal | release 1.2 (K1, V4, V6, V8) | release 1.1 (R5, V3) | release 1.0 (V2) | check |
|---|---|---|---|---|---|
| standard cells after synthesis (`synth_cells`) | at most 71,940 | 71,662 of the patched RTL (K1), 71,751 of the base's (B2) | 71,751 | 79,937 | sign-off `goals` |
| standard-cell area, finished layout (`cell_area_um2`) | at most 14,300 um2 (14,080 and 220 for spare cells) | 14,177.8, of which 101.4 in spare cells | 14,061.3 | 15,643.6 | sign-off `goals` |
| energy of the workload run (`workload_energy_nj`) | at most 5,572 nJ | 5,488 | 5,486 | 5,768 | sign-off `goals` |
| power of the workload run | SRAMs at 5 mW per 256x64 and 3 mW per smaller one | 108.8 mW, 75.5 mW in the SRAMs | 108.8 mW | 114.4 mW | sign-off `power` |
| block time (`bench_rb_cycles`) | at most 9,800 cycles; derived 9,608 ± 396 in every interval | 9,612, every interval inside | 9,612 | 9,612 | sign-off `goals`, bench run workload |
| core clock `clk` | 1.0 GHz, 30 ps setup uncertainty | +48.8 ps at SS, met in every mode and corner | +43.4 ps | +47.3 ps | sign-off `slack` |
| fabric clock `hclk` | 500 MHz, 60 ps setup uncertainty | met in every corner, worst output path +68.1 ps at SS | met, worst output path +70.5 ps | +78.3 ps | sign-off `slack` |
| scan shift | 100 MHz | setup +267.7 ps at SS | +301.0 ps | +309.7 ps | sign-off `slack`, `shift` |
| hold | 8 ps uncertainty, SS and FF | +24.6 ps at SS, +9.5 ps at FF, both modes | +18.1 ps, +9.6 ps | +24.3 ps, +9.1 ps | sign-off `slack` |
| pivot loop | r(j) in every node at most 12 cycles after the last accumulation | usable after 11 cycles, asserted in every Cholesky; worst stage +56.3 ps | +48.1 ps | +55.3 ps | all bench runs, `make read-path-report` |
| SRAM read in the cycle of the read | bank multiplexer to operand register | worst read path +581.3 ps at SS (estimate) | +553.2 ps | +575.6 ps | `make read-path-report` |
| accuracy | EVM at most -40 dB against double precision | -60.6 dB worst block (RTL of release 1.1, bit-exact to 1.0) | the same | the same | model self-check, all bench runs |
| size | about 50,000 cells and 16 macros at four nodes, at most 1.5 times the cells (75,000) | 71,662 cells after synthesis (71,374 counted), 16 macros | 71,751 | 79,937 | sign-off `size` |
| utilization | 52% at the floorplan | 52.4% at the floorplan, 53.5% routed | 52.4%, 53.2% | 52.4%, 57.1% | floorplan check, sign-off |
| clock tree | own limits (specification, "Clock tree") | `clk` 264.4 to 294.1 ps at SS, skew 29.7 ps; west and east port registers 7.2 ps apart; `hclk` skew 0.8 ps | 251.6 to 284.1 ps, skew 32.4 ps | 267.9 to 307.6 ps, skew 39.6 ps | `make clock-report` |
| reset | no control output unknown after reset | none unknown, RTL and routed netlist | none unknown | none unknown | `make reset-x`, `make reset-x-netlist` |
| short resets | a core reset of at least one `clk` period leaves every assertion quiet | 202 core resets of one and two cycles in a Cholesky and 8 power-up resets of one to four cycles pass, and the blocks after them match the model (present RTL) | not run | not run | `make reset-pulses` |
| static IR drop | at most 3% per rail | 1.70% VDD, 2.36% VSS | 1.70%, 2.37% | 1.87%, 2.75% | sign-off `ir` |
| scan | full scan, chains of at most 800 flip-flops | 32 chains of at most 633, all 19,698 scan flip-flops; 88 spare flip-flops left out | 32 of at most 633 | 32 of at most 656 | floorplan check, `make scan-shift` |
| clock gates | on nodes and banks | 20 instantiated on nodes and banks, 931 more inferred | the same | 20 and 783 | synthesis, sign-off `slack` |
| SLVT share | at most 28% of cells | 0% of 85,430 logic cells (LVT only) | 0% | 0% | `make vt-share` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | the same | the same | sign-off `routing` |
| outline and pins | frozen at release 1.0 | unchanged: base against release 1.0 placed again, ECO against the base (base layers too) | unchanged | die 324.0 x 129.6 um | sign-off `frozen` |
| spare cells | about 1% of the logic cells, every point of the rows within about 40 um of an island | 880 cells in 44 islands, farthest row point 27.7 um from an island | none | none | `make spare-map` |
| REVISION register | 0x0000_0102 at 0x1C, read-only, by metal alone | 22 spare cells, 52 nets routed again; 0 cells removed, resized or moved | offset unmapped | offset unmapped | ECO's sign-off `frozen`, `equiv`, `rtl`, bench run registers |
| pass-through | exactly two cycles on the netlist | proved by trace and by equivalence on the ECO's routed netlist (V5, V6; V4's tracer stopped at clock inverters in the scan-enable tree, fixed in `33369de`) | proved | proved | `make pass-through-proof` |
| port paths through SRAM pins | none (timing models hold no SRAM arc) | none on the ECO's layout | none (R5, rerun) | none (R4) | `make port-sram-paths` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | the same | the same | sign-off `coverage` |
| mutants | both bars with the testbench alone | 29 of 30, 17 of 20 in K1, V6 and V8 (survivors 13, 91, 97, 112); 29 of 30, 18 of 20 in V4, V7 and the base's run B2 (13, 91, 98) | the same | 28 of 30, 19 of 20 | sign-off `mutants` |
| RTL comparison | every register paired, no `[[retimed]]` entry | 1,135 of 60,759 points rest on random cycles, the rest proved, no `[[retimed]]` | 3,696 of 58,521, arrays under `[[retimed]]` | proved | sign-off `rtl` |
| DRC and LVS | no error beyond a stock block's | none outside the stock classes, router 0; 360 of 429 windows over 26 draws on V6 (D3), short of the 95% aimed at (below) | none; 225 of 429 windows over four draws | none; 336 of 429 windows | sign-off `drc`, `lvs` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS ruhr_det-eco with the release bars, 30 passed, nothing open (V4 to V8); base frozen check PASS; own checks 27 of 27 steps (V5, V6) and 19 of 19 (V8) | SIGNOFF PASS (V3) | SIGNOFF PASS (V2) | `make signoff SIGNOFF_ARGS=--release` |

The goals stand in the two sign-off configurations: cells after synthesis and block time in
`signoff/ruhr_det.toml`, which CI judges on the placed base, the base's cell area and energy in
`signoff/ruhr_det.final.toml`, which its whole run adds, and all four in `signoff/ruhr_det_eco.toml`
for the ECO's layout. The SRAM macros have typical timing views only, so slacks through them,
their power and the drop are estimates.

Synthesis now names every register as the sign-off RTL check reads the RTL (slang's array names,
and a renaming of the two-row arrays that synthesis joins), so the check needs no `[[retimed]]`
entry (design review, F1; [runs/b2_k1_spares_eco.rst](runs/b2_k1_spares_eco.rst)). The layout,
the REVISION ECO and how a later metal-only change is made are described in the Ruhr-DET
Specification, section "Spare cells", and in the integration notes, section "Metal-only changes".

## Release 1.1

Release 1.1 is commit `b13e5d9` (layout R5, release run V3, SIGNOFF PASS with the release bars, with
the lock of its release). It
took area and energy out of the standard cells of release 1.0 and kept its function, schedule,
outline and pins ([runs/c1_c2_r5_recovery.rst](runs/c1_c2_r5_recovery.rst),
[runs/r5_v3_release.rst](runs/r5_v3_release.rst)). That commit is unchanged, and a clean checkout of
it builds release 1.1 with `make signoff SIGNOFF_ARGS=--release RUN_NAME=V3`. Its figures are in the
table above, and an excerpt of the report of V3 is in [runs/v3_signoff_report.txt](runs/v3_signoff_report.txt).

## Release 1.0

Release 1.0 is commit `1363d67` (layout R4, release run V2, SIGNOFF PASS with the release bars, with
the lock of its release).
That commit is unchanged, and a clean checkout of it builds release 1.0 with
`make signoff SIGNOFF_ARGS=--release RUN_NAME=R4`; the whole rebuild was last run as V2
([runs/v1_v2_release.rst](runs/v1_v2_release.rst)). Every sign-off run of the base since release 1.1 places it again
from its commit (`make release-start`, through detailed placement) as the start of the frozen check
of the pins and the outline. Its figures are in the table above.

## Status

Closed in this state: the specification, interface, review and integration documents; the bit-exact
reference model and its test cases; the whole RTL at four nodes, with the changes of release 1.1
and 1.2 (Ruhr-DET Specification, section "RTL freeze"); the self-checking testbench with its eleven
runs, which checks the block time of every workload interval against the figure derived from the
schedule and asserts that the pivot broadcast's held-entry path is never taken (run M1); the bench
of short core and power-up resets (`make reset-pulses`); the unit benches of the control plane and
of the item queues; constraints by mode; synthesis with
clock-gate inference and register names that the sign-off RTL check pairs one to one; 32 scan
chains; the floorplan with 44 islands of spare cells, power grid, placement, clock tree, timing
repair, routing, GDS and the hold ECO with its recovery of hold cells on the routed database; the
metal-only REVISION ECO on the finished base with its own sign-off configuration and frozen check;
the whole sign-off runs of the base (B2) and of the ECO (K1, recorded); the release run V6 with the
release bars on a clean checkout of the release commit, and V8, which signed that layout off with
the present RTL and bench; the project's own checks (floorplan, scan shift, reset X, pass-through
proof, port paths through SRAM pins, SLVT share, clock report), each of which fails on a bad input;
the routed bus plan and the read-path report; the spare-cell map; the area and power report
(`make area-report`); and the hand-off views (`make views`), which chip integration receives as the
integration notes describe. Findings F3 to F5 of the review of release 1.1 are recorded
([runs/f3_mutant_112.rst](runs/f3_mutant_112.rst), [runs/f4_grt_reserves_r5.rst](runs/f4_grt_reserves_r5.rst),
[runs/f5_port_sram_paths.rst](runs/f5_port_sram_paths.rst)).

Open, and why:

- DRC coverage (design review, F2 and G1): on the release layout of V6, with nothing else on the
  machine, the default draw of V6 and seeds 1 to 22 and 50 to 52 covered 360 of the 429 windows
  (83.9%) with no marker outside the stock classes; the eleven draws that F2 names covered 324
  (75.5%). The aim of 95% was not reached: the draw favours the middle rows, the last seeds added
  one window or none, and 69 windows, most on the north and south edges, have never been checked
  ([runs/drc_coverage_rel12.rst](runs/drc_coverage_rel12.rst), run D3, with the list). On R5 four
  draws covered 225 and on R4 twelve covered 336.
- Four mutants survive the testbench, as in release 1.1: 13 and 97 (the held-entry path of the head's
  pivot broadcast, and node 3's first column window), 91 (the write position of a one-entry fold
  queue) and 112 (the ring pointer of node 3's vector input queue, whose ring no bench run writes;
  design review, F3). The unit bench of the item queues kills 91 and 112, but the mutant check counts
  the testbench alone, so the figure in control logic is 17 of 20 against 19 of 20 in release 1.0.
  Both bars of the check hold, and the design is not changed to remove a mutant.
- The RTL check rests 1,135 of 60,759 compare points on random cycles, all in the multipliers that
  release 1.1 restructured, which are beyond its proof; the equivalence tool proves the synthesized,
  placed and ECO netlists equal to their RTL.
- The block-time check allows 396 cycles either way, the range that the derivation supports
  (Ruhr-DET Specification, section "Block time"). A change of the schedule smaller than that passes
  it, and the hop latency of 11 cycles in the derivation was measured in a bench run, not counted
  in the RTL.
- The abstract obstructs M8 as well as M1 to M7, because the block's own supply mesh runs there
  (integration notes, "Hand-off views").
- The global route of the base ends 74 tracks over the layer reserves on 74 edges after its repairs
  (97 on 91 in its first route), none over capacity, and detailed routing closed with no violation.
  72 of them lie in the south-west corner, as 103 of R5's 104 did, where the scan order by clock gate
  crowds the west station's fence (design review, F4; runs, record "F4", section "The base of
  release 1.2"); why the base ends below R5 was not traced.
- The node count is accepted from 3 to 5 by synthesis, but the stream ports are written for four
  lanes, so only four nodes elaborate cleanly (design review, W3). Only four nodes are built.
- The layout flow of this tree places the RTL with REVISION folded in, and CI judges it through
  placement, but no layout of it has been routed or signed off. The signed-off layout is that of
  release 1.2, built from its commit.
- The configuration crossing needs a `clk` period below 6/5 of the `hclk` period (Ruhr-DET
  Interface Specification, section "Resets"). The project's benches run the two clocks at period
  ratios from 0.30 to 0.67 only, so no run here shows the loss of the automatic commit from 5/4 up
  or its absence below 6/5.
- The short-reset bench runs in the four-state simulator only, not in the sign-off command's bench.

## Building and testing

The test command, which the landing CI runs, is

    make ci

It runs the model's self-check, the bench in the four-state simulator, the unit benches of the control
plane and the item queues, the reset-X simulation, the short-reset bench (`make reset-pulses`),
synthesis, `signoff run signoff/ruhr_det.toml --only mutants`, the layout flow through detailed
placement, `signoff run signoff/ruhr_det.toml --only lock,design,bench,coverage,size,placement,goals`
on the placed design (with `-D stage=placed`: the goals on cells after synthesis, the block time and the
frozen die area, but not those on the finished layout's cell area and energy, which the placed design
cannot show), the floorplan check, equivalence of the placed netlist with the RTL, the scan-shift
simulation, the pass-through proof and `signoff run --early` on the placed DEF, and prints one pass and
fail count. It takes about 19 minutes. The mutant check runs in a call of its own: run together with
the bench and coverage checks, it once stopped because it could not start one of its own generated
scripts (text file busy). Every sign-off call uses 12 threads. The layout flow of this tree places
the present RTL, REVISION included, and has not been routed since the register was folded in.

    make signoff

builds the layout of release 1.2 from its commit (`make release-layout`: the release's own make,
through the base, its hold ECO and the REVISION ECO), places release 1.0 again from its commit as the
start of the frozen check (`make release-start`), and judges the base by its frozen check against
release 1.0 (`make frozen-run`, whose verdict is PARTIAL and which fails unless that check passes). It
then synthesizes this tree's RTL with its equivalence proof, proves the ECO's routed netlist equal to
this RTL (`make release-equivalence`), and runs every check of the sign-off command on the ECO's
layout with this tree's RTL, bench and synthesis (`make release-signoff-run`, configuration
`signoff/ruhr_det_eco.toml`). The project's own checks follow: reset X on the RTL, the short-reset
bench, and on the ECO's layout (`make release-checks CHECK_TARGET=...`) reset X on the routed netlist,
scan shift, the pass-through proof, the SLVT share, the clock report, the read-path report, the port
paths through SRAM pins, the routed bus plan (with `RUN_NAME` naming the run), the hand-off views and
the self-test of the own checks. `SIGNOFF_ARGS` goes to the ECO's sign-off run, where `--release`
applies the release bars.
`make drc-seeds SEEDS="1 2"` runs the sign-off DRC on further window draws and tallies the windows
covered, on the layout that `SIGNOFF_CONFIG` and `DRC_DEF` name. `make area-report` writes the area
and power report of a finished layout.
`make doc/images/floorplan.png` draws the specification's floorplan picture. Other targets are
in the [Makefile](Makefile), [flow/flow.mk](flow/flow.mk), [flow/checks.mk](flow/checks.mk),
[flow/bus_plan.mk](flow/bus_plan.mk), [flow/views.mk](flow/views.mk),
[flow/timing_report.mk](flow/timing_report.mk), [flow/drc_coverage.mk](flow/drc_coverage.mk),
[flow/pictures.mk](flow/pictures.mk), [flow/area_report.mk](flow/area_report.mk),
[flow/release.mk](flow/release.mk) and [tools/tools.mk](tools/tools.mk).

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenSTA, KLayout with its Python module, Verilator, Python 3 with NumPy and pytest, and one
synthesis, one layout, one simulation and one equivalence tool. [tools/README.rst](tools/README.rst)
names those four tools, their versions and which one runs each step; nothing outside `tools/` depends
on them by name. `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file; `rtl/models/` holds SRAM simulation models |
| `tb/` | the locked top-level testbench, control-plane unit bench and netlist checks' benches, and the short-reset bench |
| `model/` | bit-exact reference model, double-precision reference and case generator |
| `tests/` | test inputs and expected outputs written by the model, the own checks' bad inputs, and the item queues' unit bench |
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, pins, power grid, stations, bus layers, spare cells, scan, placement, clock tree and routing hooks, the hold ECO and its recovery, the REVISION ECO of release 1.2 (run at its commit), and the make includes of the checks, reports, bus plan, pictures, views and release 1.2's layout |
| `scripts/` | floorplan, netlist, SLVT, clock and port-path checks, their self-test, the bus plan, read-path, DRC-window, area, spare-map and view writers, the register renaming after synthesis, the ECO copy, the release 1.0 start, the pictures and small generators |
| `signoff/` | sign-off configurations of this tree's layout flow and of release 1.2's layout, their common part, the goals of the finished layout and the locked limits, a 1.2 GHz grade's among them |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `eco/` | the REVISION patch of release 1.2 to the RTL and the benches, applied at the release commit `33369de` |
| `doc/` | specification, interface, routed bus plan, design review, integration notes and the spare-cell map |
