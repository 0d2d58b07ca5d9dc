======================
Ruhr-DET Design Review
======================

Findings R1 to R17 come from the review of the plan, which was made from the requirements
and the plan alone by working concrete cases through it. Cases S1 to S5 come from a second
review of the plan, on block descriptors, framing and the configuration crossing. Findings
D1 to D12 were made during the design, by its runs and checks. Each fix is part of the
Ruhr-DET Specification, the Ruhr-DET Interface Specification, the RTL, the testbench or the
layout flow. Section "Area and power recovery" holds the review of release 1.1, which
recovers area and power at the outline and pins of release 1.0 (U1 to U5), together with
three findings of the review of release 1.0 (W1 to W3). Section "Spare cells and metal-only
ECO" holds the review of release 1.2 (G1 to G5) and five findings of the review of release 1.1
(F1 to F5).

Plan and design
===============

The last column names the test or run that covers each finding and its result. The
bench has eleven runs, all of which pass in both simulators, and the pivot-loop assertion
is checked in every Cholesky of every run. The strength of the bench is measured by the
sign-off mutant check, which passes with 28 of 30 mutants caught over all modules and 19
of 20 in control logic in the mutant run of the sign-off command on the bench of this
change. Its three survivors are D6 and D7. The
whole sign-off runs on the routed layouts R3 and R4 gave SIGNOFF PASS, and so did the release run
V2 on R4 with the release bars, with survivors 13, 33 and 96.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At pivot j = 0, node 0 must send L(1..15, 0) to the other nodes, but no bus ran
       from a node to the others. Sent in two beats on the narrow request bus, r(1)
       arrives about 30 cycles after its last accumulation, against 12.
     - high
     - The pivot request and broadcast buses carry whole entries. The owner streams its
       column to the head, which broadcasts each entry scaled by r(j), and every node
       holds the entry while it updates its own columns.
     - Pivot-loop assertion in every Cholesky of all bench runs passed, r(j) in every
       node after 11 cycles. The assertion fails when its bound is set to 10 or 9.
   * - R2
     - The Gram stream runs up to three blocks ahead of the sequencer. A write of K = 8
       during block n frames block n+2 as 16 × 16 and solves it as 8 × 8, and
       ``estimate_last`` moves inside a block.
     - high
     - A descriptor of K, B and the exponents is captured at each block's first Gram
       beat and travels with the block.
     - Bench runs sizes and descriptors passed.
   * - R3
     - The scaler read r(j) eight times a vector from the factor bank, which the CMAC
       reads in every operation. The port load is 9,856 cycles a block, not 8,880, and
       the margin falls from 19% to 10%.
     - medium
     - Each node keeps the reciprocals of both factors in registers.
     - Bench run workload passed, ``bench_rb_cycles`` 9,612 against 11,000.
   * - R4
     - With 42 um banks on both the south and north edges, a block-long M4 wire found
       only 12 um free (250 tracks), while the buses needed about 794 wires at the cut
       between nodes 1 and 2.
     - high
     - Gram, vector and forward banks on the south edge and the factor bank on the
       north edge leave a free band, 61.7 um at the present outline. Chain links and
       both pivot paths are in the bus table, and input and gather lanes end at their
       node.
     - Floorplan check on R3 passed (banks flush with the south and north core
       edges). The global route of R3 ended 3 tracks over the layer reserves on 3 edges
       at the mouth of the middle channel, none over capacity (M4 34% and M6 43% used),
       and detailed routing closed with no violation. The Routed Bus Plan of R3 records
       the wires that cross each node boundary on M2, M4 and M6 (675 bus wires besides
       the pass-through at the cut between nodes 1 and 2).
   * - R5
     - At N = 4 and K = 10 with dense packing, entry 0 of vector 1 is stream entry 10
       and lands on node 2, which does not own it. At N = 3 two lanes of a beat reach
       one single-port bank.
     - medium
     - Rows and vectors start on a new beat and are padded. Lane k of beat b carries
       index 4b + k. Only N = 4 is built, so no write buffer for N = 3 or 5 exists.
     - Bench run sizes (K = 1, 5, 13 and 16) passed.
   * - R6
     - ``rst_n`` falls with the Gram stream at block b+3 and the vectors inside block b.
       The readies stay high for one to three edges, and every later block is paired
       with the wrong matrix without an error.
     - high
     - ``rst_n`` is shared with the Gram block and the demapper. The readies and
       ``estimate_valid`` fall in the cycle ``rst_n`` falls, and blocks end at their
       counted beat.
     - Bench runs core_reset and framing passed.
   * - R7
     - From a random start a node's gate latch holds 0 and its enable resets to idle.
       The node sees no clock edge during reset and keeps random write enables and tags.
     - high
     - The clock-gate wrapper ORs the enable with its domain's reset.
     - Bench run idle_reset and the reset-X simulation of the RTL and of the routed
       R3 netlist passed. The sign-off gate simulation from random starts passed on the
       synthesized and the routed netlist of R3 (22 of 22 items).
   * - R8
     - ``hresetn`` rises before ``hclk`` edge E1, and a two-stage synchronizer holds the
       slave in reset through E2. A write in the first cycle is dropped with an OKAY
       response.
     - high
     - ``hresetn`` is timed as a synchronous input and used without a synchronizer.
     - Bench run fabric_reset and the control plane's unit testbench passed.
   * - R9
     - A toggle handshake reset to 0 after an even number of writes shows no change, so
       the core keeps the old K while the register reads the default. A core reset of an
       event toggle creates an error that never happened.
     - high
     - Four-phase handshakes in both directions, an automatic commit after either
       reset, and readies low until it arrives.
     - Bench runs core_reset and fabric_reset, and the control plane's unit testbench
       with resets in mid-transfer at ``hclk`` periods of 1.5, 2.0 and 3.3 ns passed.
   * - R10
     - An index costs K - 1 operations a vector wherever it lies. At K = 16, N = 5 still
       gives 8,640 cycles, and N = 3 gives 12,960 with 42-vector rings and a factor
       that needs two entries a word.
     - medium
     - The figures are stated in the specification. N = 4 is built.
     - Run S1 records 99,633 cells and 9,612 cycles for 4 nodes, about 80,000 cells and
       12,960 cycles for 3 nodes, and about 124,000 cells and no gain for 5 nodes.
   * - R11
     - The 1,058 pass-through flip-flops were outside the scan chains.
     - medium
     - The stations are scan flip-flops without reset or enable, and the two-cycle
       proof is made with ``scan_en`` = 0.
     - Scan-shift check on the routed R3 netlist passed: every link of the 32 chains
       traced in the netlist, the pass-through stations among them, and 1,600 shift
       cycles through every chain. The pass-through proof (trace and equivalence) on
       the same netlist passed, and the floorplan check found all 20,392 scan
       flip-flops in chains.
   * - R12
     - K = 17 at N = 4 needs 85 factor words and overwrites the factor in use. K = 0 or
       B = 0 gives a block without a last beat.
     - medium
     - Writes outside 1 to 16 or 1 to 144 get ERROR and keep the old value.
     - Bench run registers and the control plane's unit testbench passed.
   * - R13
     - With ``scan_en`` held at 1 the test pin of each clock gate is 1 and no clock edge
       is timed through it, so the flow neither times nor repairs hold on gated
       registers in shift mode.
     - medium
     - The flow's constraints leave ``scan_en`` free, and the sign-off modes fix it by
       case analysis.
     - Timed in ``shift`` at SS, TT and FF in the sign-off runs on R3 and R4, and met:
       hold +2.1 ps at FF on a scan input in R3, and +9.1 ps at FF and +24.3 ps at SS
       after the hold ECO of R4. In R1 it missed by 35.7 ps at FF, and the repair after
       the tree mended it (runs R2 and R3).
   * - R14
     - Each fakeram has its pins on one vertical M4 edge. Unrotated, the pins face rows
       4 to 13 um wide, which get no taps and have no room for hold buffers.
     - medium
     - Macros in R0 or MY, with pin edges facing channels of at least 14 um.
     - Floorplan check on R3 passed, channels of 27.93 um. Hold into the SRAMs is met
       in the sign-off run on R3, and its placement check passed.
   * - R15
     - About 5,000 flip-flops take 1,823 um² as scan flip-flops, and the cells come to
       5,870 to 6,770 um². A core of 241 × 96 um would start at 56 to 60% utilization.
     - medium
     - The outline is derived from the synthesized netlist at 52% (see D1).
     - Runs S2 and P6 give 52.4% at the floorplan. Floorplan check on R3 passed, 53.7%
       after placement against 52 ± 5%, with the port buffers.
   * - R16
     - Read as latency from the first Gram beat, a block takes about 34,800 cycles and
       the limit of 11,000 fails.
     - low
     - The limit is read as block time and measured as ``bench_rb_cycles``.
     - Bench run workload passed, 9,612 cycles (see D4).
   * - R17
     - The plan's wording strung clauses together with colons and leaned on a few words.
     - low
     - Rewritten.
     - None (wording only).
   * - S1
     - The bank half in the tag cannot tell apart the blocks inside the slice together.
       When the output stalls, four descriptors are too few and a new block would take
       one still in use.
     - high
     - Descriptor number in every item. A descriptor is freed after its block's last
       estimate beat, and ``gram_ready`` stays low at a block's first beat until one is
       free.
     - Bench runs descriptors and stalls passed, with four blocks inside the slice at
       the peak.
   * - S2
     - One bad last flag on one stream ends a block early or late, and all later
       matrices are paired with the wrong vectors.
     - high
     - Blocks end at the descriptor's beat count on both streams. Last flags are only
       checked and set the stream's framing bit.
     - Bench run framing passed.
   * - S3
     - The matched-filter exponent was never stored and its scope was undefined, so a
       block's output exponent could come from another block.
     - medium
     - The exponent is constant over a block and captured into the descriptor at the
       block's first matched-filter beat.
     - Bench run exponents passed.
   * - S4
     - A fabric reset during a configuration transfer changes the crossing's data while
       the core samples it, and the core can capture a corrupt layer count.
     - high
     - The holding register has no reset and loads only while the handshake is idle.
       The crossing waits three ``hclk`` cycles after the reset, which needs a ``clk``
       period below 6/5 of the ``hclk`` period (Ruhr-DET Interface Specification,
       section "Resets"); at 5/4 and above a short fabric reset can lose the automatic
       commit.
     - Bench run fabric_reset and the control plane's unit testbench with fabric resets
       in mid-transfer passed, at ratios of the periods from 0.30 to 0.67. No run of the
       project covers the ratios near the limit.
   * - S5
     - A completed register write did not apply to the next block, and a block could
       take K from one write and B from another.
     - medium
     - COMMIT transfers both values together and sets STATUS.COMMIT_PENDING. The sizes
       are guaranteed for matrices that start after it clears.
     - Bench runs sizes and registers passed.
   * - D1
     - The block has about twice the planned 50,000 cells (99,633 in run S1), because
       the flow-controlled substitution needs item queues in every node, about 3,900
       flip-flops a node.
     - medium
     - Clock-gate inference brings the count to 79,953 (run S2). The planned size is the
       requirement's about 50,000 cells. The sign-off size check allows 1.5 times that
       (75,000), which the 71,662 cells after synthesis meet (run K1). Three nodes miss
       the block time.
     - Runs S1 and S2, sign-off check size.
   * - D2
     - In run P1 the core was 2.5:1 but the die only 2.45:1, and the ratio applies to
       the block's outline, which is the die.
     - medium
     - From run P2 on, the die is exactly 2.5:1 at a margin of 2.16 um, with a core
       height that is a multiple of 2.16 um.
     - Runs P3 to P6 placed at a die of 2.5:1, 324.0 × 129.6 um in run P6.
   * - D3
     - After a core reset ``estimate_last`` was unknown while ``estimate_valid`` was
       low, which the reset-X simulation reported at the port.
     - medium
     - ``estimate_last`` is reset (commit 0b13c9e).
     - Reset-X simulation of the RTL and of the routed R3 netlist passed.
   * - D4
     - The bench first counted the block time of the first block from the reset,
       although that block has no predecessor. The figure was then a latency and did not
       match the specification's definition.
     - low
     - The bench counts only between the last estimate beats of consecutive blocks.
     - Bench run workload passed, 9,612 cycles.
   * - D5
     - Synthesis gives every inferred clock gate a test enable tied low. The registers
       behind such a gate get no clock in shift mode, and the chains through them stop
       shifting.
     - high
     - The scan swap connects the test enable of every inferred gate to ``scan_en``.
     - Scan-shift check on the routed R3 netlist passed, 32 chains, 1,600 cycles at
       10 ns.
   * - D6
     - The held-entry path of the head's pivot broadcast (``pivot_unit``) is taken only
       when a scaled column entry meets a reciprocal in the same cycle. With the 19-cycle
       column window this never happens at any K, so the path cannot be reached, and a
       mutant on it survives every test.
     - low
     - An assertion in ``pivot_unit`` checks in every bench run that the held-entry path
       is never taken. A checker bound from the testbench failed the sign-off design
       check, which counts it as the bench reaching inside the design, so the assertion
       stands in the RTL. The synthesized netlist is byte-identical to that of R4. The
       path stays as a guard.
     - All bench runs passed with the assertion in both simulators. It fails on a copy of
       the RTL with node 3's first column window at 3 cycles, and on one that holds every
       scaled entry. Mutant check: survivor 13 remains, with the assertion as the evidence
       that the path is never taken.
   * - D7
     - Two mutants change only the timing of node 3 (a shorter first column window, and
       a CMAC that always prefers the forward stream). Results stay bit-exact and the
       block time stays under 11,000 cycles (9,631 and 10,219).
     - low
     - The block time of the sustained run is derived from the schedule: 9,608 ± 396
       cycles with a Cholesky beside the block and 9,048 ± 396 for the last block
       (Ruhr-DET Specification, section "Block time"). The testbench checks every
       interval of the workload run against these figures.
     - Bench run workload passed (9,612, 9,605, 9,590 and 9,060 cycles). In the mutant
       run of the sign-off command on the bench of this change, run workload catches 112,
       the CMAC mutant (10,219 cycles). Survivors 33 and 96, the same change to the column
       window drawn in both sets, remain: 9,631 cycles lie inside the tolerance, and the
       D6 assertion that fails on this change is left out of the mutant simulations.
   * - D8
     - After the clock tree of R1, hold repair stopped at -59.7 ps with no room for
       more hold cells. The pass-through registers stand in exclusive fences, which
       repair cells cannot join, and the platform bars the ``HB`` delay cells.
     - high
     - The fences are removed before the tree, once placement has used them, and
       the delay cells are freed for repair.
     - Sign-off run on R3: hold met at SS, TT and FF in both modes.
   * - D9
     - With the grid and bumps of R1 the static drop was 4.14% on VDD and 5.30% on
       VSS, because the sign-off analysis gives M8 and M9 the sheet resistance of M7 and
       the corners lay beyond the outer bumps.
     - high
     - Wider and denser M8 and M9 straps, and bumps in eight columns centred on the
       die (Ruhr-DET Specification, section "Power grid and IR drop").
     - Sign-off run on R3: 1.87% on VDD and 2.75% on VSS.
   * - D10
     - Buffering every port put the pass-through's port buffers outside the station
       columns, and the global route of R2 ended 2,900 tracks over the reserves at
       both edges.
     - medium
     - The pass-through's port buffers join their station fences.
     - Runs R2 and R3: 62 and 3 tracks over the reserves, none over capacity. The
       electrical check of the sign-off run on R3 found a buffer at every port.
   * - D11
     - The scan-shift check compared only each chain's length and polarity, so a chain
       order file with two neighbours swapped passed.
     - medium
     - Every scan link is traced in the netlist before the shift simulation.
     - ``make checks-selftest``: the swapped, moved and removed chain files fail at
       the trace, and a wrong polarity fails in the simulation.
   * - D12
     - The flow's saved constraints time the input ports from a register chosen after
       the tree on estimated wires. On the routed layout sign-off chose one that
       arrives about 5 ps earlier at FF, so the flow read 7.4 ps of hold on
       ``scan_in[28]`` where sign-off read 2.1 ps, less than flat timing at the top may
       take away.
     - medium
     - A hold ECO on the routed database reads the constraints again on the routed
       tree and adds a delay cell wherever hold at FF is under 10 ps and setup has
       100 ps to spare (``make eco``).
     - Run R4: 48 delay cells, hold +9.1 ps at FF in the whole sign-off run, setup
       unchanged at +47.3 ps.

Area and power recovery
=======================

Release 1.1 keeps the schedule, the pins and the outline of release 1.0 and takes area and
power out of the standard cells. Findings U1 to U5 come from the review of its plan, and W1
to W3 from the review of release 1.0, whose fixes are made on the layout of release 1.1. The
last column names the check and its result on the candidates C1 and C2 and on layout R5
(Runs, record "C1, C2, E1 to E4, R5"). Figures of release 1.0 come from the release run V2
on layout R4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - CI runs the sign-off command on the placed design with ``--only
       lock,design,bench,coverage,size,placement,goals``. A goal on power or on the cell area
       of the finished layout has no figure there and fails, and every landing would fail
       with it. The cell area also grows by about 8% between placement and the finished
       layout (14,446 um² after detailed placement of commit 1363d67, 15,644 um² in run V2),
       so a candidate judged at placement against the finished target looks better than it
       is.
     - high
     - The sign-off configuration keeps the goals of the finished layout apart, and CI judges
       only the goals that the placed design can show. Candidates are compared at placement
       with the placed figures of release 1.0, and their power is judged on routed candidates
       only.
     - CI: ``make ci`` on a clean clone passed with the placed design's goals (cells after
       synthesis, block time, die area) and without the finished layout's. Candidates at
       placement: 14,176 um² (C1) and 13,526 um² (C2) against 14,446 um²; finished cell area
       judged only on routed layouts (C2 14,099 um², R5 14,061 um², against the goal of 14,080 um²).
   * - U2
     - The SRAM read paths have +575.6 ps of slack at SS (an estimate), but their end is
       the operand register that the read cycle requires. Removing any pipeline stage moves
       the hop of 11 cycles, the fixed bank slots or the pivot loop. The estimates then stop
       being bit-exact, or the block time leaves the range that the testbench derives.
     - high
     - Every cycle latency of the schedule stays as in release 1.0.
     - The locked testbench passed all eleven runs on the RTL of C1 and C2, with the same
       estimates and the same intervals (9,612, 9,605, 9,590 and 9,060 cycles) as release
       1.0. Runs Q1 to Q3, one queue entry fewer, failed the derived block time.
   * - U3
     - A target on total power ignored the fixed power of the SRAMs. Of the 114.4 mW of the
       workload run, 75.5 mW is in the SRAMs, most of it fixed for each macro by the
       limits, and a cut of 5% of the total would take about 15% off the standard cells'
       38.9 mW. Average power also falls when the run gets longer, while no energy is saved.
     - high
     - The target is the energy of the workload run (``workload_energy_nj`` of the sign-off
       power check), with 10% taken off the standard cells' share of 1,960 nJ. That is at
       most 5,572 nJ against 5,768 nJ in release 1.0.
     - The energy goal in the whole sign-off run on R5: 5,486 nJ, goal met (power 108.8 mW).
   * - U4
     - A change of the RTL draws new mutants. The locked testbench cannot gain a run, and
       further benches do not count at a release, so a new survivor would fail the release
       bars.
     - medium
     - The mutant check runs on every candidate RTL, and both of its bars (85% of 30 over
       all modules, 70% of 20 in control logic) must hold with the locked testbench alone.
       A survivor still gets a better test in a new file and is listed.
     - ``--only mutants`` passed on the RTL of C1 and C2; on C2, 29 of 30 and 18 of 20
       (release 1.0: 28 of 30 and 19 of 20). The new survivor 91 (a one-entry queue's write
       position) is killed by the unit bench ``tests/units/item_fifo_tb.sv`` and listed in
       the README. The whole sign-off run on R5 drew survivors 13, 91, 97 and 112: 29 of 30 and 17 of 20,
       both bars held; 112 (a two-entry queue's write pointer reset to 1) is killed by the
       same unit bench.
   * - U5
     - A target still missed after three attempts stays pending, but the release bars allow
       nothing open, and the plan gave no outcome for that case.
     - medium
     - Release 1.1 is then not declared. The main branch carries the recovered layout,
       signed off with only that item open, and the README states that release 1.0 remains
       the released design.
     - Not needed: R5 meets every target (README, section "Release 1.1").
   * - W1
     - The Routed Bus Plan gives 71 for the chain links, where the specification's bus table
       gives 68 signals and 2 credits each way (item of 66 bits, valid and own flag). The
       plan counts registers at the narrower end of a segment, which on an item segment is
       the CMAC result register of the sending node. It holds the 66 bits of the item, the
       own flag, and four registers from which the node decodes the valid (the result valid
       and the tag's two route bits and its direction bit). The receiving end has 654
       registers on a forward link and 656 on a back link, in the queues of the next node.
     - low
     - The specification stands. The Routed Bus Plan calls its count registers, says at
       which end it is taken, and gives both ends of the chain links beside its table.
     - The Routed Bus Plan of run V3 (layout R5) counts 71 registers at the sending end of each item segment
       (the item, the own flag and the four registers from which the valid is decoded) and
       658 to 660 at the receiving end, and says that the link carries the 68 signals of the
       specification. The counts above are the segment figures of the bus plan of R4.
   * - W2
     - The sign-off DRC covered 336 of the die's 429 windows (78.3%) over twelve draws in
       run D1, short of the 95% aimed at, because the draw favours the middle rows. Some of
       the draws shared the machine with other runs.
     - medium
     - The further draws are repeated on the layout of release 1.1 with at least the same
       seeds (the default draw, seeds 1 to 8 and 50 to 52) while no other run uses the
       machine, and the windows covered are recorded.
     - Run D2 on R5: the default draw and seeds 1 to 3 ran, the seeds with the machine
       otherwise free, and covered 225 of 429 windows (52.4%) with no marker outside the stock
       classes. Seeds 4 to 8 and 50 to 52 were not run, so the finding stays open.
   * - W3
     - Synthesis takes ``NODE_COUNT`` from 3 to 5 (run S1), but the stream ports are written
       for four lanes. At three nodes the fourth estimate lane has no driver, and at five the
       input unit reads past the four-lane beat, so only four nodes elaborate cleanly.
     - low
     - None. Only four nodes are built (Ruhr-DET Specification, section "Data
       distribution"), and this release keeps them.
     - None (open).

Spare cells and metal-only ECO
==============================

Release 1.2 puts spare cells into the base layers of release 1.1 and adds a read-only REVISION
register by an ECO that changes only metal. Findings F1 to F5 come from the review of release
1.1, and G1 to G5 from the review of this job's plan. The last column names the check and its
result on the base layout B2, the ECO layout K1 and the release runs V4 and V6 (Runs, records
"S6 to S9, B1, B2, K1", "V4 to V6" and "F2: DRC coverage of the release layout").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The sign-off RTL check listed ``block_size``, ``fold_gap``, ``layers`` and the CMACs'
       ``partial_re_1`` and ``partial_im_1`` under ``[[retimed]]``, although synthesis did not
       move them. Its random runs name these arrays with one flattened index, the netlist named
       them with one index a dimension, and a retiming entry takes their next states out of the
       comparison.
     - medium
     - Synthesis reads the RTL with slang's array names, and a naming step renames the second
       rows of the fold gaps and scaled-word pointers, which synthesis joins to the first rows,
       in the netlist and in its register records. ``[[retimed]]`` is gone.
     - The RTL check passes with no ``[[retimed]]`` entry on B1, B2 and K1; only the
       restructured products rest on random cycles (1,137 of 60,759 points on B2, 1,135 on
       K1, against 3,696 of 58,521 on R5). The equivalence proofs of the synthesized, placed
       and ECO netlists pass with the renamed records (runs S6 to S9, K1).
   * - F2
     - The sign-off DRC covered 225 of the 429 windows of R5 in four draws, against 336 on R4,
       and seeds 4 to 8 and 50 to 52 were not run.
     - medium
     - Seeds 1 to 8 and 50 to 52 and further draws run on the release layout, rebuilt from the
       release commit, with nothing else on the machine, in a session of their own (G1).
     - Run D3 on V6's layout, alone on the machine: the default draw and seeds 1 to 22 and 50
       to 52 covered 360 of 429 windows (83.9%; 324 after the eleven named draws), no marker
       outside the stock classes. The 95% aimed at was not reached (open): the draw favours the
       middle rows and the last seeds added one window or none; the 69 windows left are listed
       (Runs, record "F2").
   * - F3
     - Mutant 112 drops the first item that node 3's vector input queue puts into its ring
       after a reset, and no bench run shows it.
     - low
     - Traced: no bench run writes the ring of any node's vector input queue. Nodes 0 to 2 can
       never write it, node 3 needs three back own issues in a row before a beat, which the
       bench never brings. Neither the depth nor the bench is wrong.
     - Runs, record "F3" (eleven runs with monitors, the mutant reproduced); the item queue
       unit bench catches mutant 112.
   * - F4
     - The global route of R5 ended 104 tracks over the layer reserves on 102 edges, against 3
       on R4.
     - low
     - Located and explained: 103 of the 104 tracks lie in the south-west corner, at the west
       station's fence and node 3's forward bank. The scan order by clock gate is the larger
       cause, and reverting it would more than double the hold cells. The pass-through kept
       its M6 tracks.
     - Runs, record "F4" (R4 and R5 rebuilt, three crossed variants); B2 ends its global route
       74 tracks over the reserves on 74 edges, 72 of them in the same corner, with no
       violation after detailed routing (same record, section "The base of release 1.2").
   * - F5
     - The check of R4 that no port path passes through an SRAM pin was not repeated on R5.
     - medium
     - The check is a script of its own (``make port-sram-paths``), and ``make signoff`` runs it
       on the ECO layout.
     - R5 passes (Runs, record "F5"), and so does the release layout in V4 and V6.
   * - G1
     - A whole run of the base, a whole run of the ECO, the release run and eleven DRC draws
       do not fit one session, and DRC draws beside a release run once stopped it.
     - high
     - The order is the naming fix, the base, the ECO, the release run, and the DRC draws go to
       a session of their own on the release layout rebuilt from its commit.
     - The run records of B2, K1, V4 to V6, and the DRC draws on V6's layout in a session
       of their own after the release run (run D3; F2).
   * - G2
     - The release bars take no single check, so the base's frozen check against release 1.0
       needs a call of its own, and ``--release`` with ``--only frozen`` is refused.
     - medium
     - ``make signoff`` at a release runs the base's configuration with ``--only frozen`` and
       without the bars (PARTIAL), and fails unless its frozen check passes; the ECO's
       configuration runs in full with the bars.
     - The release runs V4 and V6.
   * - G3
     - The control plane's unit bench expects ERROR at word 7 (0x1C), which reads OKAY after
       the ECO, and nothing ran the unit benches on the patched copy.
     - medium
     - The patch starts that loop at word 8 and keeps a refused write at 0x1C. CI and ``make
       signoff`` ran both unit benches on the patched copy. Since the register was folded into
       the RTL, the locked unit bench holds these checks and runs on the main tree.
     - CI on every landing and the release runs V4 to V7.
       The patched benches fail on the RTL without the register.
   * - G4
     - An RTL change for F1 would change the frozen design's RTL, and a 'tool:' row for it
       would fail the release bars without an outcome.
     - medium
     - The names agree by synthesis alone. A 'tool:' row would let the release go on from the
       signed-off layouts, with the README saying that it is not signed off on that item.
     - The RTL check of B2's whole run passes, so no 'tool:' row is needed.
   * - G5
     - The spare islands named MUX2, which the kit's LVT library lacks.
     - low
     - AO22 with an inverter stands in.
     - The spare-cell map (``doc/spare_cell_map.tsv``): every island holds an AO22 and three
       inverters.
