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

![Routed layout, run R4](doc/images/routed.png)

The picture (written by `make doc/images/routed.png`) shows the routed layout of run R4: Gram, vector
and forward banks on the south edge, factor banks on the north edge, and the pass-through on M6 over
the south rows between its stations at the two edges.

## Release 1.0

This is release 1.0 of the block. `make signoff SIGNOFF_ARGS=--release RUN_NAME=R4` on a clean checkout
of commit `2076425` (run V1) rebuilt layout R4 from the sources to GDS. Its DEF has the same checksum
as that of the development run, and its GDS differs only in the date stamps. The sign-off command's
timing audit ran into its time-out in that run, while other runs shared the machine. The same
checkout, moved to commit `8851cf6`, which only doubles the command's time-outs (`patience = 2`), was
run again (run V2). Every layout stage was up to date by content, and the sign-off command with its
release bars gave `SIGNOFF PASS ruhr_det: 29 passed` (not applicable: frozen, antenna, rebuilt,
levels, faults), with nothing open. All 19 steps of the rebuild and the project's own
checks passed. Later commits change only documents and run records
([runs/v1_v2_release.rst](runs/v1_v2_release.rst)). The figures below come from V2 unless another run
is named, at SS, 0.63 V, 100 C with 5% OCV and extracted parasitics. The release bars compare the main
figures with [runs/signoff.csv](runs/signoff.csv), which was recorded on R4, and an excerpt of the
report is in [runs/v2_signoff_report.txt](runs/v2_signoff_report.txt).

| target | specification | measured | run or check |
|---|---|---|---|
| core clock `clk` | 1.0 GHz, 30 ps setup uncertainty | setup +47.3 ps at SS, met in every mode and corner | sign-off `slack` |
| fabric clock `hclk` | 500 MHz, 60 ps setup uncertainty | met in every corner, worst output path +78.3 ps at SS | sign-off `slack` |
| scan shift | 100 MHz | setup +309.7 ps at SS | sign-off `slack`, `shift` |
| hold | 8 ps uncertainty, SS and FF | +24.3 ps at SS, +9.1 ps at FF, both modes | sign-off `slack` |
| block time (`bench_rb_cycles`) | at most 11,000 cycles at four nodes | 9,612 cycles; derived 9,608 ± 396, checked in every interval | sign-off `goals`, bench run workload |
| pivot loop | r(j) in every node at most 12 cycles after the last accumulation | usable after 11 cycles, asserted in every Cholesky; worst stage +55.3 ps | all bench runs, `make read-path-report` |
| SRAM read in the cycle of the read | bank multiplexer to operand register | worst read path +575.6 ps at SS (estimate) | `make read-path-report` |
| accuracy | EVM at most -40 dB against double precision | -60.6 dB worst block, -60.7 dB overall | model self-check |
| size | about 80,000 cells at four nodes, at most 1.5 times that | 79,937 cells after synthesis (79,705 counted), 16 macros | sign-off `size` |
| outline | rectangle 2.5 : 1, long side west to east, frozen | die 324.0 x 129.6 um, 41,990.4 um2 in the goal of 41,985 to 41,995 | sign-off `goals` |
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
| mutants | caught by the bench | 28 of 30 over all modules, 19 of 20 in control logic | sign-off `mutants` |
| DRC and LVS | no error beyond a stock block's | none; router 0 violations; DRC on 336 of the 429 windows over twelve draws (D1) | sign-off `drc`, `lvs` |
| power | 5 mW per 256x64 SRAM and 3 mW per smaller one, in the IR-drop budget | 114.4 mW at SS on the workload run, 75.5 mW of it in the SRAMs | sign-off `power` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, nothing open | `make signoff SIGNOFF_ARGS=--release` |

The SRAM macros have typical timing views only, so the slacks of paths through them, their power and
the drop are estimates.

## Status

Closed in this state: the specification, interface, review and integration documents; the bit-exact
reference model and its test cases; the whole RTL at four nodes, frozen together with the outline and
the pin placement (Ruhr-DET Specification, section "RTL freeze"); the self-checking testbench with its
eleven runs, which now also checks the block time of every workload interval against the figure
derived from the schedule and asserts that the pivot broadcast's held-entry path is never taken (run
M1); constraints by mode; synthesis with clock-gate inference, measured at three, four and five nodes
(run S1); 32 scan chains; the floorplan, power grid, placement, clock tree, timing repair, routing and
GDS (run R3), and the hold ECO on the routed database (run R4, `make eco`); the whole sign-off run in
both modes and all three corners, with the release bars; the project's own checks (floorplan, scan
shift, reset X, pass-through proof, SLVT share, clock report), each of which fails on a bad input in
`make checks-selftest`; the routed bus plan and the read-path report; the DRC windows of further
draws ([runs/drc_coverage.rst](runs/drc_coverage.rst)); and the hand-off views (`make views`: GDS,
LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes), which chip integration receives as the
integration notes describe.

Open, and why:

- Three mutants survive the bench in the release run: 13 sits on the held-entry path of the head's
  pivot broadcast, which the fixed Cholesky schedule never takes, and 33 and 96 are the same change
  to node 3's first column window drawn in both sets, which moves the block time by 19 cycles. The
  assertion added in run M1 shows that the path of 13 is never taken and fails on the change of 33
  and 96, but the mutant simulations of the sign-off command leave assertions out. The design is not
  changed to remove a mutant (design review, D6 and D7).
- The block-time check allows 396 cycles either way, the range that the derivation supports
  (Ruhr-DET Specification, section "Block time"). A change of the schedule smaller than that passes
  it, and the hop latency of 11 cycles in the derivation was measured in a bench run, not counted
  in the RTL.
- The sign-off DRC has run on 336 of the die's 429 windows (78.3%) over twelve draws, short of the
  95% aimed at, because the draw favours the middle rows. The 93 windows never drawn are listed in
  [runs/drc_coverage.rst](runs/drc_coverage.rst).
- The abstract obstructs M8 as well as M1 to M7, because the block's own supply mesh runs there
  (integration notes, "Hand-off views").
- The global route of R4 ends 3 tracks over the layer reserves on 3 edges at the mouth of the middle
  channel, none over capacity, and detailed routing closed with no violation.
- The routed bus plan counts 71 registers at each end of a chain link, against the 68 signals that
  the specification gives for it. The difference is not explained yet.

## Building and testing

The test command, which the landing CI runs, is

    make ci

It runs the model's self-check, the bench in the four-state simulator, the control plane's unit bench,
the reset-X simulation, synthesis, `signoff run signoff/ruhr_det.toml --only mutants`, the layout flow
through detailed placement, `signoff run signoff/ruhr_det.toml --only lock,design,bench,coverage,size,placement,goals`
on the placed design (the goals hold the block time and the frozen die area), the floorplan check,
equivalence of the placed netlist with the RTL, the scan-shift simulation, the pass-through proof and
`signoff run --early` on the placed DEF, and prints one pass and fail count. It takes about 20 minutes.
The mutant check runs in a call of its own: run together with the bench and coverage checks, it once
stopped because it could not start one of its own generated scripts (text file busy). Every sign-off
call uses 12 threads.

    make signoff

rebuilds the block from the sources to GDS (`make synth place cts global-route route eco final`), runs
every check of the sign-off command (`make signoff-run`; `SIGNOFF_ARGS=--release` applies the release
bars, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the reset-X, scan-shift and
pass-through checks on the routed netlist, the SLVT share (`make vt-share`), the clock report
(`make clock-report`), the read-path report (`make read-path-report`), the routed bus plan
(`make bus-plan`, with `RUN_NAME` naming the run), the hand-off views (`make views`) and the self-test of
the own checks (`make checks-selftest`). It takes about two hours from a clean checkout, most of it in the sign-off command, whose
timing audit alone runs about an hour. Other runs on the machine slow it down (run V1).
`make drc-seeds SEEDS="1 2"` runs the sign-off DRC on further window draws and tallies the windows
covered. `make doc/images/floorplan.png` draws the specification's floorplan picture. Other targets are
in the [Makefile](Makefile), [flow/flow.mk](flow/flow.mk), [flow/checks.mk](flow/checks.mk),
[flow/bus_plan.mk](flow/bus_plan.mk), [flow/views.mk](flow/views.mk),
[flow/timing_report.mk](flow/timing_report.mk), [flow/drc_coverage.mk](flow/drc_coverage.mk),
[flow/pictures.mk](flow/pictures.mk) and [tools/tools.mk](tools/tools.mk).

The project needs the machine's `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenSTA, KLayout with its Python module, Verilator, Python 3 with NumPy and pytest, and one
synthesis, one layout, one simulation and one equivalence tool. [tools/README.rst](tools/README.rst)
names those four tools, their versions and which one runs each step; nothing outside `tools/` depends
on them by name. `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file; `rtl/models/` holds SRAM simulation models |
| `tb/` | the top-level testbench, unit benches and the netlist checks' benches |
| `model/` | bit-exact reference model, double-precision reference and case generator |
| `tests/cases/` | test inputs and expected outputs written by the model, and the own checks' bad inputs |
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, pins, power grid, stations, bus layers, scan, placement, clock tree and routing hooks, the hold ECO, and the make includes of the checks, reports, bus plan, pictures and views |
| `scripts/` | floorplan, netlist, SLVT and clock checks, their self-test, the bus plan, read-path, DRC-window and view writers, the pictures and small generators |
| `signoff/` | sign-off configuration and locked limits |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `doc/` | specification, interface, routed bus plan, design review and integration notes |
