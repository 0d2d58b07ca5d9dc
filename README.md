# Ruhr-DET

Ruhr-DET is the MMSE detector slice of a massive-MIMO uplink baseband chip. For each resource block it
takes the regularized 16 x 16 Gram matrix and up to 144 matched-filter vectors from the Gram block on its
east edge, factors the matrix by Cholesky, solves every vector by forward and back substitution on a chain
of four complex multiply-accumulate nodes, and sends the estimates to the demapper on its west edge. The
FFT cluster's 529-bit bus crosses the block through two pipeline stations. The block is built in ASAP7 at
1.0 GHz and placed flat as one level, `ruhr_det`. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and chip integration notes are in
[doc/integration.rst](doc/integration.rst).

![Placed layout, run P6](doc/images/placed.png)

The picture (written by `make doc/images/placed.png`) shows the placement of run P6: Gram, vector and forward banks on the south edge, factor banks
on the north edge, the pass-through stations in the south rows at both edges and the long-bus stations in
columns at the node boundaries.

## Targets and results

Figures come from commit `1a38542` and the runs named in [runs/](runs/README.rst). P6 is the placement
(SS, 0.63 V, 100 C, 5% OCV, ideal clocks); R1 is a first trial through the clock tree, routing and GDS
from that placement, on which the whole sign-off run was started.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 1.0 GHz, 30 ps setup uncertainty | setup +29.5 ps placed; +43.9 ps routed, extracted, every mode and corner met | P6; sign-off on R1 |
| fabric clock `hclk` | 500 MHz, 60 ps setup uncertainty | minimum period 1,910 ps | P6 |
| scan shift | 100 MHz | setup +348.0 ps at SS, hold as in `func` | sign-off on R1 |
| hold | 8 ps uncertainty, SS and FF | -56.4 ps at SS, -35.7 ps at FF (input-port and scan-input paths) | sign-off on R1 |
| block time (`bench_rb_cycles`) | at most 11,000 cycles at four nodes | 9,612 cycles | bench run workload |
| pivot loop | r(j) in every node at most 12 cycles after the last accumulation | 11 cycles, asserted in every Cholesky | all bench runs |
| accuracy | EVM at most -40 dB against double precision | -60.6 dB worst block, -60.7 dB overall | model self-check, case workload |
| size | about 50,000 cells and 16 SRAM macros | 79,953 cells after synthesis, 16 macros | S2 |
| outline | rectangle 2.5 : 1, long side west to east | die 324.0 x 129.6 um | P6 |
| starting utilization | 52% | 52.4% at the floorplan, 53.5% after placement (floorplan check) | P6 |
| scan | full scan, chains of at most 800 flip-flops | 32 chains of at most 656 flip-flops, holding all 20,392 scan flip-flops | P6, scan-shift simulation |
| clock gates | on nodes and banks | 20 instantiated on nodes and banks, 783 more inferred | S2 |
| SLVT share | at most 28% of cells | 0% (LVT only) | S2 |
| signal layers | M1 to M7, M8 and M9 for power | routing layers limited to M2 to M7, grid on M1, M2, M5, M7, M8, M9 | P6, floorplan check |
| pass-through | exactly two cycles on the netlist | proved by trace and by equivalence | P6, pass-through proof |
| static IR drop | at most 3% per rail | 4.14% VDD, 5.30% VSS | sign-off on R1 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | sign-off coverage check |
| DRC and LVS | no error beyond a stock block's | no DRC or LVS error | sign-off on R1 |
| power | 5 mW per 256x64 SRAM and 3 mW per smaller one, in the IR-drop budget | 113.4 mW at SS on the workload run | sign-off on R1 |
| sign-off | SIGNOFF PASS | not signed off: on R1 hold, IR drop, port buffers and one slew fail, and no figures are recorded yet; every other check has no failing item | sign-off on R1, CI |

## Status

Closed in this state: the specification, interface, review and integration documents; the bit-exact
reference model and its test cases; the whole RTL at four nodes; the self-checking testbench with its
eleven runs, which all pass; the constraints for `func`, `shift` and the flow; synthesis with clock-gate
inference; scan insertion with 32 chains; the floorplan, power grid and placement with the long-bus
stations and layer plan; the floorplan check, the scan-shift simulation, the reset-X simulation and the
pass-through proof; equivalence of the placed netlist with the RTL; a first trial through the clock
tree, routing and GDS (R1), on which equivalence, RTL comparison, gate simulation, crossings, DRC, LVS,
antenna, routing, clocks, sdc, constrained and exceptions checks of the sign-off command had no
failing item.

Open, and listed in [signoff/pending](signoff/pending) with their figures:

- The block is about 80,000 cells against a planned 50,000, because the credit-controlled substitution
  keeps queues in every node (run S1 has the breakdown). Three nodes would come nearer the size but miss
  the block time.
- Four mutants survive the bench (the mutant check passes with 28 of 30 and 18 of 20). One sits on
  a path of the head's pivot broadcast that the fixed Cholesky schedule never takes, and three change
  only node 3's timing while results stay exact and the block time stays under 11,000 cycles. The
  design review (D6, D7) gives the reasons.
- Hold after the clock tree: 908 endpoints at FF and 383 at SS miss, on the input-port registers and
  the scan inputs, where the repair inserted no hold cells (run R1).
- Static IR drop of 4.14% on VDD and 5.30% on VSS against 3%, with the bump plan of the sign-off
  configuration (run R1).
- The flow keeps buffers off the ports, which the electrical check asks for (407 ports), and one net is
  over its slew limit.
- The M6 pads of the supply stacks break the router's minimum-area rule (27,277), although the DRC deck
  finds nothing there.
- The sign-off figures are not recorded in `runs/signoff.csv` yet, because R1 is a trial layout.
- RTL freeze, `make signoff`, the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and the bus
  plan's routed lengths and segment slacks. The design is not signed off.

## Building and testing

The test command, which the landing CI runs, is

    make ci

It runs the model's self-check, the bench in the four-state simulator, the control plane's unit bench,
the reset-X simulation, synthesis, `signoff run signoff/ruhr_det.toml --only lock,design,bench,coverage,mutants,size,goals`,
the layout flow through detailed placement, the floorplan check, equivalence of the placed netlist with
the RTL, the scan-shift simulation, the pass-through proof and `signoff run --early` on the placed DEF,
and prints one pass and fail count. Single steps are `make synth`, `make place`, `make check-floorplan`,
`make bench`, `make cases` and the other targets in the [Makefile](Makefile), [flow/flow.mk](flow/flow.mk)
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
| `tests/cases/` | test inputs and expected outputs written by the model |
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, pins, power grid, stations, bus layers, scan and placement scripts |
| `scripts/` | floorplan check, netlist checks, layout picture and small generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names a particular tool |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
