======================
Ruhr-DET Design Review
======================

The plan was reviewed before design work by reviewers who had taken no part in it and
worked from the requirements and the plan alone. They worked concrete cases through it
and reported only faults that they could show. Findings R1 to R17 come from that review.
The later changes to block descriptors, framing and the configuration crossing were
reviewed in the same way, which gave cases S1 to S5. Each fix is part of the Ruhr-DET
Specification or the Ruhr-DET Interface Specification.

No covering test or run has been made yet. The last column names the run that is planned
to cover each finding. Testbench runs are named as in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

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
     - Pivot request and broadcast carry one entry a cycle (about 80 bits), d(j) and
       r(j) take priority, and each node has a column buffer.
     - planned: pivot-loop assertion in every run, workload, pivot
   * - R2
     - The Gram stream runs up to three blocks ahead of the sequencer. A write of K = 8
       during block n frames block n+2 as 16 × 16 and solves it as 8 × 8, and
       ``estimate_last`` moves inside a block.
     - high
     - A descriptor of K, B and the exponents is captured at each block's first Gram
       beat and travels with the block.
     - planned: sizes
   * - R3
     - The scaler read r(j) eight times a vector from the factor bank, which the CMAC
       reads in every operation. The port load is 9,856 cycles a block, not 8,880, and
       the margin falls from 19% to 10%.
     - medium
     - Each node keeps the reciprocals of both factors in registers.
     - planned: workload (``bench_rb_cycles`` at most 11,000)
   * - R4
     - With 42 um banks on both the south and north edges, a block-long M4 wire found
       only 12 um free (250 tracks), while the buses needed about 794 wires at the cut
       between nodes 1 and 2.
     - high
     - Gram, vector and forward banks on the south edge and the factor bank on the
       north edge leave a band of about 38 um (800 M4 tracks). Chain links and both
       pivot paths are in the bus table, and input and gather lanes end at their node.
     - planned: first global route (no overflow, track demand at each node boundary)
   * - R5
     - At N = 4 and K = 10 with dense packing, entry 0 of vector 1 is stream entry 10
       and lands on node 2, which does not own it. At N = 3 two lanes of a beat reach
       one single-port bank.
     - medium
     - Rows and vectors start on a new beat and are padded. Lane k of beat b carries
       index 4b + k, and a write buffer takes two lanes for one node at N = 3 or 5.
     - planned: sizes (K = 1, 5 and 13)
   * - R6
     - ``rst_n`` falls with the Gram stream at block b+3 and the vectors inside block b.
       The readies stay high for one to three edges, and every later block is paired
       with the wrong matrix without an error.
     - high
     - ``rst_n`` is shared with the Gram block and the demapper. The readies and
       ``estimate_valid`` fall in the cycle ``rst_n`` falls, and blocks end at their
       counted beat.
     - planned: core_reset, framing
   * - R7
     - From a random start a node's gate latch holds 0 and its enable resets to idle.
       The node sees no clock edge during reset and keeps random write enables and tags.
     - high
     - The clock-gate wrapper ORs the enable with its domain's reset.
     - planned: idle_reset, whole sign-off run (gate-level simulation from random
       starts)
   * - R8
     - ``hresetn`` rises before ``hclk`` edge E1, and a two-stage synchronizer holds the
       slave in reset through E2. A write in the first cycle is dropped with an OKAY
       response.
     - high
     - ``hresetn`` is timed as a synchronous input and used without a synchronizer.
     - planned: fabric_reset
   * - R9
     - A toggle handshake reset to 0 after an even number of writes shows no change, so
       the core keeps the old K while the register reads the default. A core reset of an
       event toggle creates an error that never happened.
     - high
     - Four-phase handshakes in both directions, an automatic commit after either
       reset, and readies low until it arrives.
     - planned: core_reset, fabric_reset
   * - R10
     - An index costs K - 1 operations a vector wherever it lies. At K = 16, N = 5 still
       gives 8,640 cycles, and N = 3 gives 12,960 with 42-vector rings and a factor
       that needs two entries a word.
     - medium
     - The figures are stated in the specification. N = 4 is built.
     - planned: first synthesis record in runs/
   * - R11
     - The 1,058 pass-through flip-flops were outside the scan chains.
     - medium
     - The stations are scan flip-flops without reset or enable, and the two-cycle
       proof is made with ``scan_en`` = 0.
     - planned: scan-shift simulation, two-cycle proof on the final netlist
   * - R12
     - K = 17 at N = 4 needs 85 factor words and overwrites the factor in use. K = 0 or
       B = 0 gives a block without a last beat.
     - medium
     - Writes outside 1 to 16 or 1 to 144 get ERROR and keep the old value.
     - planned: registers
   * - R13
     - With ``scan_en`` held at 1 the test pin of each clock gate is 1 and no clock edge
       is timed through it, so the flow neither times nor repairs hold on gated
       registers in shift mode.
     - medium
     - The flow's constraints leave ``scan_en`` free, and the sign-off modes fix it by
       case analysis.
     - planned: ``signoff run --early``, whole sign-off run (hold in shift at FF)
   * - R14
     - Each fakeram has its pins on one vertical M4 edge. Unrotated, the pins face rows
       4 to 13 um wide, which get no taps and have no room for hold buffers.
     - medium
     - Macros in R0 or MY, with pin edges facing channels of at least 14 um.
     - planned: floorplan check script, ``signoff run --early`` (taps)
   * - R15
     - About 5,000 flip-flops take 1,823 um² as scan flip-flops, and the cells come to
       5,870 to 6,770 um². A core of 241 × 96 um would start at 56 to 60% utilization.
     - medium
     - About 6,500 um² of cells and a core of about 255 × 102 um, reset from the first
       synthesis.
     - planned: first synthesis record in runs/, floorplan check script
   * - R16
     - Read as latency from the first Gram beat, a block takes about 34,800 cycles and
       the limit of 11,000 fails.
     - low
     - The limit is read as block time and measured as ``bench_rb_cycles``.
     - planned: workload
   * - R17
     - The plan's wording strung clauses together with colons and leaned on a few words.
     - low
     - Rewritten.
     - none (wording only)
   * - S1
     - The bank half in the tag cannot tell apart the blocks inside the slice together.
       When the output stalls, four descriptors are too few and a new block would take
       one still in use.
     - high
     - Descriptor number in every tag. A descriptor is freed after its block's last
       estimate beat, and ``gram_ready`` stays low at a block's first beat until one is
       free.
     - planned: descriptors, stalls
   * - S2
     - One bad last flag on one stream ends a block early or late, and all later
       matrices are paired with the wrong vectors.
     - high
     - Blocks end at the descriptor's beat count on both streams. Last flags are only
       checked and set the stream's framing bit.
     - planned: framing
   * - S3
     - The matched-filter exponent was never stored and its scope was undefined, so a
       block's output exponent could come from another block.
     - medium
     - The exponent is constant over a block and captured into the descriptor at the
       block's first matched-filter beat.
     - planned: exponents
   * - S4
     - A fabric reset during a configuration transfer changes the crossing's data while
       the core samples it, and the core can capture a corrupt layer count.
     - high
     - The holding register has no reset and loads only while the handshake is idle.
     - planned: fabric_reset
   * - S5
     - A completed register write did not apply to the next block, and a block could
       take K from one write and B from another.
     - medium
     - COMMIT transfers both values together and sets STATUS.COMMIT_PENDING. The sizes
       are guaranteed for matrices that start after it clears.
     - planned: sizes, registers
