# Ruhr-DET

Ruhr-DET is the MMSE detector slice of a massive-MIMO uplink baseband chip. For each resource block it
takes the regularized 16 x 16 Gram matrix and up to 144 matched-filter vectors from the Gram block on its
east edge, factors the matrix by Cholesky, solves every vector by forward and back substitution on a chain
of four complex multiply-accumulate nodes, and sends the estimates to the demapper on its west edge. The
FFT cluster's 529-bit bus crosses the block through two pipeline stations. The block is built in ASAP7 at
1.0 GHz and placed flat as one level, `ruhr_det`. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and chip integration notes are in
[doc/integration.rst](doc/integration.rst).

![Routed layout, run R4](doc/images/routed.png)

The picture (written by `make doc/images/routed.png`) shows the routed layout of run R4: Gram, vector
and forward banks on the south edge, factor banks on the north edge, and the pass-through on M6 over
the south rows between its stations at the two edges.

## Targets and results

The block is signed off: `make signoff` on a clean checkout of commit `16e4b13` rebuilt the layout
of run R4 to GDS, bit for bit the same as the development run, and the sign-off command gave
`SIGNOFF PASS ruhr_det: 28 passed` (not applicable: frozen, antenna, rebuilt, levels, faults,
record), and all 18 steps of the rebuild and the project's own checks passed. R4 is the layout of
R3 with a hold ECO on the routed database ([runs/r4_hold_eco.rst](runs/r4_hold_eco.rst)). The one
miss still listed is the cell count against the planned size (see Status). The figures below come
from that run unless another run is named, at SS, 0.63 V, 100 C with 5% OCV and extracted
parasitics. The main figures are recorded in [runs/signoff.csv](runs/signoff.csv), and an excerpt
of the report is in [runs/r4_signoff_report.txt](runs/r4_signoff_report.txt).

| target | specification | measured | run or check |
|---|---|---|---|
| core clock `clk` | 1.0 GHz, 30 ps setup uncertainty | setup +47.3 ps at SS, met in every mode and corner | sign-off `slack` |
| fabric clock `hclk` | 500 MHz, 60 ps setup uncertainty | met in every corner, worst output path +78.3 ps at SS | sign-off `slack` |
| scan shift | 100 MHz | setup +309.7 ps at SS | sign-off `slack`, `shift` |
| hold | 8 ps uncertainty, SS and FF | +24.3 ps at SS, +9.1 ps at FF, both modes | sign-off `slack` |
| block time (`bench_rb_cycles`) | at most 11,000 cycles at four nodes | 9,612 cycles | sign-off `goals` |
| pivot loop | r(j) in every node at most 12 cycles after the last accumulation | 11 cycles, asserted in every Cholesky | all bench runs |
| accuracy | EVM at most -40 dB against double precision | -60.6 dB worst block, -60.7 dB overall | model self-check |
| size | about 50,000 cells and 16 SRAM macros | 79,937 cells after synthesis, 16 macros | sign-off `size`; listed in the pending file |
| outline | rectangle 2.5 : 1, long side west to east | die 324.0 x 129.6 um, frozen | R4 |
| starting utilization | 52% | 52.4% at the floorplan, 53.7% after placement, 57.1% routed | floorplan check, sign-off |
| scan | full scan, chains of at most 800 flip-flops | 32 chains of at most 656, all 20,392 scan flip-flops, every link traced and shifted | `make scan-shift` on the routed netlist |
| clock gates | on nodes and banks | 20 instantiated on nodes and banks, 783 more inferred | S2 |
| clock tree | own limits (specification, "Clock tree") | `clk` 267.9 to 307.6 ps at SS, skew 39.6 ps; west and east port registers 7.5 ps apart; `hclk` skew 0.7 ps | `make clock-report` |
| SLVT share | at most 28% of cells | 0% of 101,273 logic cells (LVT only) | `make vt-share` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | sign-off `routing` |
| pass-through | exactly two cycles on the netlist | proved by trace and by equivalence on the routed netlist | `make pass-through-proof` |
| reset | no control output unknown after reset | none unknown, RTL and routed netlist | `make reset-x`, `make reset-x-netlist` |
| static IR drop | at most 3% per rail | 1.87% VDD, 2.75% VSS | sign-off `ir` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | sign-off `coverage` |
| mutants | caught by the bench | 28 of 30 over all modules, 18 of 20 in control logic | sign-off `mutants` |
| DRC and LVS | no error beyond a stock block's | none; router 0 violations | sign-off `drc`, `lvs` |
| power | 5 mW per 256x64 SRAM and 3 mW per smaller one, in the IR-drop budget | 114.4 mW at SS on the workload run, 75.5 mW of it in the SRAMs | sign-off `power` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | `make signoff` |

The SRAM macros have typical timing views only, so the slacks of paths through them, their power and
the drop are estimates. The DRC deck ran on 86 of the die's 429 windows, as the sign-off command draws
them. The hold ECO of R4 added 48 delay cells on scan links, which took the worst hold at FF from
+2.1 ps (R3, on `scan_in[28]`) to +9.1 ps, on an internal path of node 1.

## Status

Closed in this state: the specification, interface, review and integration documents; the bit-exact
reference model and its test cases; the whole RTL at four nodes, frozen as of commit `0b13c9e`
together with the outline and the pin placement (Ruhr-DET Specification, section "RTL freeze");
the self-checking testbench with its eleven runs; constraints by mode; synthesis with clock-gate
inference; 32 scan chains; the floorplan, power grid, placement, clock tree, timing repair, routing
and GDS (run R3), and the hold ECO on the routed database (run R4, `make eco`); the whole sign-off
run in both modes and all three corners; the project's own
checks (floorplan, scan shift, reset X, pass-through proof, SLVT share, clock report), each of which
fails on a bad input in `make checks-selftest`; the routed bus plan ([Routed Bus Plan](doc/bus_plan_routed.rst));
and the hand-off views (`make views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both
modes).

Open, and why:

- The block is about 80,000 cells against a planned 50,000, because the credit-controlled substitution
  keeps queues in every node (run S1 has the breakdown). The sign-off size check passes against the
  locked setting, and the project's own row `cell_count` in [signoff/pending](signoff/pending) keeps
  the miss against the planned size.
- Four mutants survive the bench in R4. One sits on a path of the head's pivot broadcast that the
  fixed Cholesky schedule never takes, two are the same change to node 3's column window drawn in
  both sets, and one makes node 3's multiply-accumulate always prefer the forward stream; the last
  three change only timing. The design review (D6, D7) gives the reasons. The set counted differs a
  little between runs: R3 had three survivors, without the last one.
- The global route of R3 and R4 ends 3 tracks over the layer reserves on 3 edges at the mouth of the
  middle channel, none over capacity, and detailed routing closed with no violation.

## Building and testing

The test command, which the landing CI runs, is

    make ci

It runs the model's self-check, the bench in the four-state simulator, the control plane's unit bench,
the reset-X simulation, synthesis, `signoff run signoff/ruhr_det.toml --only lock,design,bench,coverage,size,goals`,
`signoff run signoff/ruhr_det.toml --only mutants`, the layout flow through detailed placement, the
floorplan check, equivalence of the placed netlist with the RTL, the scan-shift simulation, the
pass-through proof and `signoff run --early` on the placed DEF, and prints one pass and fail count. It
takes about 20 minutes. The mutant check runs in a call of its own: run together with the bench and
coverage checks, it once stopped because it could not start one of its own generated scripts (text
file busy). Every sign-off call uses 12 threads.

    make signoff

rebuilds the block from the sources to GDS (`make synth place cts global-route route eco final`), runs
every check of the sign-off command (`make signoff-run`, with `SIGNOFF_ARGS=--record` to renew
`runs/signoff.csv`), then the reset-X, scan-shift and pass-through checks on the routed netlist, the
SLVT share (`make vt-share`), the clock report (`make clock-report`), the routed bus plan
(`make bus-plan`, with `RUN_NAME` naming the run), the hand-off views (`make views`) and the self-test of
the own checks (`make checks-selftest`). It takes about 80 minutes, most of it in the sign-off
command's timing audit. Other targets are in the [Makefile](Makefile), [flow/flow.mk](flow/flow.mk),
[flow/checks.mk](flow/checks.mk), [flow/bus_plan.mk](flow/bus_plan.mk), [flow/views.mk](flow/views.mk)
and [tools/tools.mk](tools/tools.mk).

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, Python 3 with NumPy and pytest, and one synthesis, one layout, one simulation and
one equivalence tool. [tools/README.rst](tools/README.rst) names those four tools, their versions and
which one runs each step; nothing outside `tools/` depends on them by name. `build/` holds every result
and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file; `rtl/models/` holds SRAM simulation models |
| `tb/` | the top-level testbench, unit benches and the netlist checks' benches |
| `model/` | bit-exact reference model, double-precision reference and case generator |
| `tests/cases/` | test inputs and expected outputs written by the model, and the own checks' bad inputs |
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, pins, power grid, stations, bus layers, scan, placement, clock tree and routing hooks, the hold ECO, and the make includes of the checks, bus plan and views |
| `scripts/` | floorplan, netlist, SLVT and clock checks, their self-test, the bus plan and view writers, the layout picture and small generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `doc/` | specification, interface, routed bus plan, design review and integration notes |
