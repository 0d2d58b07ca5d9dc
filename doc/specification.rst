======================
Ruhr-DET Specification
======================

Ruhr-DET is the MMSE detector slice of the uplink baseband chip. For each resource block
it receives the regularized Gram matrix A = G\ :sup:`H` G + σ\ :sup:`2` I of K layers
(K at most 16) and B matched-filter vectors y (B at most 144) from the Gram block on its
east edge. It returns the estimates x = A\ :sup:`-1` y to the demapper on its west edge.
A is factored as A = L L\ :sup:`H` by Cholesky, and each vector is solved by forward
substitution (L z = y) and back substitution (L\ :sup:`H` x = z). The method is the
Cholesky variant described in the section "Algorithm-Hardware Co-Design for Precoding and
Detection" (subsection "Hybrid Method") of "Efficient DSP and Circuit Architectures for
Massive MIMO: State-of-the-Art and Future Directions".

The slice is implemented in ASAP7 at 1.0 GHz and placed flat as one sign-off level,
``ruhr_det``. Its planned size is about 50,000 standard cells and 16 SRAM macros at four
nodes, and synthesis gives 71,662 cells, 951 of them clock gates (run K1). The item queues
that the credit-controlled substitution needs in every node take most of the difference. The
ports, stream formats and registers are defined in the Ruhr-DET Interface Specification.

Data distribution
=================

The datapath is a linear chain of N complex multiply-accumulate nodes (parameter
``NODE_COUNT``). Only N = 4 is supported, because the index arithmetic of the nodes and
the sequencer assumes four nodes. Node 0 stands at the east end next to the head unit,
and node 3 at the west end next to the output unit.

Index j of the matrix and of each vector is owned by node j mod N. The owner of j holds
column j of A during the Cholesky, column j of L for forward substitution, row j of L for
back substitution, and the reciprocal r(j) of L(j,j) in a register. The entries y(j),
z(j) and x(j) of a vector stay with their owner from arrival until readout.

Each matrix row and each vector starts on a new beat of the 128-bit streams and is padded
to whole beats of four lanes. Lane k of beat b within a row or vector carries index
4b + k. At N = 4 lane k always reaches node k, and each node takes one 32-bit lane a beat.

Units
=====

============================  ==========  ==============================================
unit                          place       function
============================  ==========  ==============================================
input unit                    east        skid buffers on both input streams, beat
                                          counting and framing checks, block
                                          descriptors, node input bus
sequencer                     east        starts each Cholesky and each forward and
                                          back round with a command on the pivot
                                          broadcast
pivot unit                    east        reciprocal square root (``rsqrt_unit``,
                                          fixed latency of 6 cycles) for all pivots,
                                          scaling of the column entries by r(j)
node (N copies)               chain       CMAC with one operation a cycle, scaler for
                                          z and x (real by complex), item queues,
                                          eight reciprocal registers, bank control,
                                          four SRAMs, and in nodes 0 and 3 a round
                                          generator (``round_source``)
output unit                   west        gathers one entry from each node a beat,
                                          applies the output exponent, drives the
                                          estimate stream
control plane                 north       AHB-Lite register file on ``hclk``,
                                          configuration and error crossings, core reset
                                          status synchronizer
pass-through                  west, east  two stations of flip-flops for the FFT
                                          cluster's 529-bit bus
============================  ==========  ==============================================

The input unit, sequencer and pivot unit together form the head unit.
SRAMs, clock gates and synchronizers are instantiated only through their wrappers
(``sram_gram``, ``sram_factor``, ``sram_vector``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``).

Work moves along the chain as items, each of which carries the descriptor number of its
block. The item format is given in section "Schedule and throughput".

Number formats and arithmetic
=============================

This section is normative. The reference model and the RTL follow it bit for bit.

All values are two's-complement integers with an implied binary point, and "frac F"
means F fraction bits. Complex values are (re, im) pairs whose components are treated
alike unless stated otherwise. Three operators are used::

    rnd(v, n)  = (v + 2^(n-1)) >>> n        arithmetic shift, round half up, n >= 1
    sat(v, w)  = v clamped to [-2^(w-1), 2^(w-1) - 1]
    wrap(v, w) = the low w bits of v, read as a signed w-bit value

Products and sums inside one operation are formed at full width, and the rounding is applied
once to each component of the exact result.

=========================  ==========  ==================  ====  ======================
quantity                   symbol      bits (re, im)       frac  rule
=========================  ==========  ==================  ====  ======================
Gram input entry           a           16, 16              15    from the stream
matched-filter input       y           16, 16              15    from the stream
working Gram entry         A           24, 24              22    wraps
pivot                      d(j)        24 (real)           22
reciprocal square root     r(j)        28 (unsigned)       14
factor entry               L(i,j)      18, 18              16    saturates
forward running sum        s(i)        24, 24              16    wraps
back correction            c(i)        24, 24              16    wraps
forward result             z(j)        16, 16              11    saturates
estimate                   x(j)        16, 16              11    saturates
=========================  ==========  ==================  ====  ======================

Load
----

Only the lower triangle (i >= j) of the Gram stream is used. On load
A(i,j) = a(i,j) << 7. The imaginary part of a diagonal entry is ignored and taken as 0.

Cholesky
--------

The factorization is right-looking and runs for j = 0 to K-1.

1. The pivot is d(j) = re A(j,j) after all updates of column j.
2. If d(j) <= 0, d(j) is replaced by 1 (one LSB) and the sticky pivot error is set. The
   block completes normally.
3. r(j) is computed from d(j) as given under "Reciprocal square root".
4. Each entry below the diagonal is scaled:
   L(i,j) = sat(rnd(A(i,j) × r(j), 20), 18) for i > j.
5. The trailing matrix is updated for k > j and i >= k::

       P      = L(i,j) × conj(L(k,j))
       re P   = re L(i,j) × re L(k,j) + im L(i,j) × im L(k,j)
       im P   = im L(i,j) × re L(k,j) - re L(i,j) × im L(k,j)
       A(i,k) = wrap(A(i,k) - rnd(P, 10), 24)

   For the diagonal (i = k) only the real part is computed.

The diagonal of L is not stored. L(j,j) is represented by r(j) alone.

Reciprocal square root
----------------------

r(j) = 1/sqrt(d(j)) is computed from the positive pivot d in five steps, all unsigned
with truncation (floor) unless stated.

1. A pivot of 2\ :sup:`22` or more is clamped to 2\ :sup:`22` - 1. Such a value can only
   come from a wrapped update after a failed factor. Then lz is the number of leading
   zeros of d in 24 bits (2 <= lz <= 23).
2. sh = (lz - 2) >> 1 and M = d << 2·sh, a 24-bit value with
   2\ :sup:`20` <= M < 2\ :sup:`22`.
3. idx = M[21:16], which lies in 16 to 63, and Y0 = SEED[idx]. The 16-bit seed table is
   SEED[i] = round(2\ :sup:`14` / sqrt((i + 0.5) / 64)) for i = 16 to 63, rounded to
   nearest with ties up. Entries 0 to 15 are unused and hold 0.
4. One Newton-Raphson step::

       Q  = (Y0 × Y0) >> 14
       R  = (M × Q) >> 22
       S  = 3 × 2^14 - R,  or 0 if this is negative
       Y1 = (Y0 × S) >> 15

   S cannot become negative with this table, but the case is defined.
5. r = Y1 << sh, 28 bits unsigned.

Three table entries serve as check values: SEED[16] = 32268, SEED[32] = 22992 and
SEED[63] = 16448.

Forward substitution
--------------------

For j = 0 to K-1, with Y(j) = y(j) << 1 (frac 16) and all s starting at 0::

    z(j)  = sat(rnd((Y(j) - s(j)) × r(j), 19), 16)
    s(i) := wrap(s(i) + rnd(L(i,j) × z(j), 11), 24)          for i > j

The difference Y(j) - s(j) is formed in 25 bits without rounding. The complex product
L(i,j) × z(j) is exact, and each component is rounded after the exact sum. Because the
sums wrap modulo 2\ :sup:`24`, the order of accumulation does not change the result.

Back substitution
-----------------

For j = K-1 down to 0, with Z(j) = z(j) << 5 (frac 16) and all c starting at 0::

    x(j)  = sat(rnd((Z(j) - c(j)) × r(j), 19), 16)
    c(i) := wrap(c(i) + rnd(conj(L(j,i)) × x(j), 11), 24)    for i < j

Output
------

The estimate lane of index j carries x(j). The output exponent is
``estimate_exponent`` = sat(mf_exponent - gram_exponent + 4, 8), computed from the two
exponents captured in the block's descriptor. The true estimate is
x\ :sub:`true` = x × 2\ :sup:`-15` × 2\ :sup:`estimate_exponent`.

Accuracy
--------

The error vector magnitude of a block is 10 log\ :sub:`10` (Σ \|x - x\ :sub:`ref`\|\ :sup:`2`
/ Σ \|x\ :sub:`ref`\|\ :sup:`2`), summed over the K × B estimates of the block, where
x\ :sub:`ref` is the double-precision solution of A x = y for the same quantized inputs
(lower triangle and real diagonal as received). It must be -40 dB or better for each
block of the standard test set that the reference model generates with fixed seeds.
The test set scales the Gram matrix and the vectors of each block with their exponents so
that the largest component of each lies between half and full scale. Inputs far below full
scale lose accuracy under the specified arithmetic, so the -40 dB hold only for inputs
scaled as stated. Blocks that set the pivot error are excluded. The model's self-check measures -60.6 dB
for the worst block of the workload case and -60.7 dB over the case. No block of the
other cases is worse than -60.1 dB.

Over every pivot from 1 to 2\ :sup:`22` - 1 the reciprocal square root defined above has
a worst relative error of 3.58e-4 against 1/sqrt(d), as the model's self-check measures.
``rsqrt_unit`` is held to the definition by the testbench, whose estimates match the model
bit for bit. An exhaustive comparison over all 2\ :sup:`24` inputs was made while the unit was
written, but its harness is not kept in the repository.

Block descriptors
=================

Several blocks are inside the slice at once (Gram load, Cholesky, substitution,
readout), and each carries its sizes with it in a descriptor. The input unit keeps a
pool of four.

==================  =====  ============================================================
field               bits   source
==================  =====  ============================================================
layers K            5      core's active configuration when the block's first Gram
                           beat is accepted
block size B        8      as K, captured at the same moment
gram_exponent       8      the block's first Gram beat
mf_exponent         8      the block's first matched-filter beat
==================  =====  ============================================================

A descriptor is allocated when the first Gram beat of a block is accepted, and freed
after the block's last estimate beat has been transferred. While none is free,
``gram_ready`` is held low at a block's first beat. Because blocks leave in order,
descriptors are used in round-robin order, starting from 0 after a core reset.

The matched-filter stream's block n is paired with Gram block n by order. Its first beat
is accepted only after Gram block n holds a descriptor, because the beat count depends
on that block's K and B. The exponents must be constant over a block. Values on later
beats are ignored.

Each block ends at the beat count that its descriptor gives, on both input streams
(K × ⌈K/4⌉ Gram beats and B × ⌈K/4⌉ matched-filter beats). The last flags are only
checked. A last flag on any other beat, or none on the counted final beat, sets the
sticky framing error of that stream, and the data are used as received. One bad flag
therefore costs at most the error bit, and later blocks stay paired.

The sequencer, the nodes and the output unit read the descriptor through the descriptor
number that every command and item carries. Layer count and block size are thereby fixed
per block, and a change of configuration cannot split a block.

Memories
========

Each node has four single-port SRAMs, 16 macros at N = 4.

========  ===================  ============  ======  ==========================================
bank      macro                size (um)     words   contents
========  ===================  ============  ======  ==========================================
Gram      ``fakeram_256x64``   16.72 × 42.0  256×64  A of two blocks in the lower 128
                                                     words (updated in place), and the
                                                     substitution scratch in the upper
                                                     128 words
factor    ``fakeram7_128x64``  16.72 × 21.6  128×64  two halves, the factor in use and the
                                                     next one
vector    ``fakeram7_256x32``  8.36 × 42.0   256×32  ring of 64 vector slots with y(j),
                                                     replaced by x(j) once computed
forward   ``fakeram7_256x32``  8.36 × 42.0   256×32  ring of 64 vector slots with z(j)
========  ===================  ============  ======  ==========================================

Read data are registered and valid after the clock edge that took the address. The read
data of a macro are unknown after a cycle with ``ce_in`` low, so operand registers
capture only after a real read. The kit model ORs write data into the array, and the
wrappers and models used in simulation perform a true write instead. A read must reach
the node's operand register, bank mux included, in the cycle of the read.

The macros have typical timing views only. SRAM timing carries a derate of 10% (twice
the cells' OCV), and figures that rest on it are estimates. ``fakeram7_128x64`` ships
without a simulation model, so the project provides one.

Memory maps
-----------

The maps below are given for node p at N = 4. The local index c = j div 4 numbers the
indices j = 4c + p that the node owns (0 <= c <= 3). The Gram half h and the factor half
f of a block are the block's number since the core reset, modulo 2. The vector slot is
the vector's number since the core reset, modulo 64. Each 64-bit word holds re in bits
[31:0] and im in bits [63:32], sign-extended. Each 32-bit word holds {im[15:0], re[15:0]}.

=======  ============================  ===================================================
bank     word address                  contents
=======  ============================  ===================================================
Gram     64h + 16c + i                 A(i, 4c+p) for i >= 4c+p, from load to the end of
                                       the Cholesky
Gram     128 + 64q + 16c + v           substitution scratch for vector v (0 to 15) of
                                       the group and index 4c+p, with q = 0 for the
                                       forward partial sum s and q = 1 for the back
                                       partial correction c
factor   64f + 16c + i                 L(i, j) for i > j (column entry, forward) and
                                       L(j, i) for i < j (row entry, back), j = 4c+p.
                                       The word with i = j is unused.
vector   4·slot + c                    y(4c+p), later x(4c+p)
forward  4·slot + c                    z(4c+p)
=======  ============================  ===================================================

At K = 16 node p holds 36 - 4p column entries and 24 + 4p row entries, 60 of the 64
words of a factor half. A Gram half of 64 words holds at most 40 entries of A (node 0).
The scratch holds 64 forward partial sums and 64 back partial corrections, one for each
of the node's four indices and the 16 vectors of a group. The forward words serve the
group in its forward pass and the back words the group in its back pass.

The Gram load of block n waits until the Cholesky of block n-2 has finished with the same
half, and it pauses while any Cholesky runs. The waiting beats fill the skid buffer,
which then holds ``gram_ready`` low. The Cholesky of block n starts once its matrix is
loaded and block n-2 has sent its last estimate beat, which frees factor half n mod 2. A
vector slot is reused only after the output unit has read x from it, and ``mf_ready``
stays low while the ring is full.

Schedule and throughput
=======================

The requirement that a resource block takes at most 11,000 cycles is read as block time,
the interval at which the slice completes blocks, because the chip's slice count follows
from it. The figure ``bench_rb_cycles`` is the largest number of ``clk`` cycles between
the last estimate beats of two consecutive blocks in the sustained run (K = 16, B = 144,
inputs always valid, ``estimate_ready`` always high, at least four blocks). Its limit is
11,000. The first block after a reset has no predecessor and is not counted. The latency
of a block is not specified.

Substitution
------------

Vectors are solved in groups of V = 16. The forward pass of a group runs in R = ⌈K/4⌉
rounds, and round k covers indices 4k to 4k+3. A forward round streams through the chain
from node 0 to node 3, and the back rounds run in descending order from node 3 to node 0.
The sequencer starts each round with a command on the pivot broadcast. The round
generator (``round_source``) in node 0 then issues the items of a forward round, and the
one in node 3 those of a back round.

Forward round k of a group runs alongside back round R-1-k of the previous group. The
CMAC of each node takes the two streams in turn (round robin), and every node has the
same work in such a pair of rounds. A block of 144 vectors is 9 groups.

====  ===============  ===============  ==================  ======================
pair  forward indices  back indices     operations a        cycles a node at
                                        vector and node     V = 16
====  ===============  ===============  ==================  ======================
0     0 to 3           15 to 12         27                  432
1     4 to 7           11 to 8          19                  304
2     8 to 11          7 to 4           11                  176
3     12 to 15         3 to 0           3                   48
====  ===============  ===============  ==================  ======================

A round's running sums for the indices of later rounds are folded back to their owners
over the return path, which has one station at mid-block. Folds of forward rounds leave
node 3 toward the east, and folds of back rounds leave node 0 toward the west. Each sum
is written into the scratch of the owner's Gram bank at word 128 + 64q + 16c + v (see
"Memory maps"). When the next round's stream passes the owner, its CMAC adds the stored
value, and the scaler reads it for the owner's own operation. No stream wraps around the
chain.

Items
-----

An item is 66 bits wide. The bank halves of an item follow from its descriptor number,
and the sender works out the flags for the receiver.

=============  ====  ================================================================
field          bits  contents
=============  ====  ================================================================
flags          4     MAC item: pass, next own, scratch, last. Own item: needs upper,
                     counts, scratch, MACs follow
descriptor     2     descriptor number of the block
round          2     round k
vector slot    6     vector number modulo 64
index          4     index j
value          48    complex running value, 24-bit re and im
=============  ====  ================================================================

Flow control
------------

Items move from node to node on credits, and each queue returns a credit to the sending
node when an entry leaves it.

=========================================  ===========================
queue in each node                         entries
=========================================  ===========================
forward MAC items, back MAC items          8 each
forward own items, back own items          2 each
z and x results, scaler to CMAC            3 each
folds from the east, folds from the west   1 each
=========================================  ===========================

A queue of more than one entry keeps its head in a register of its own and the other
entries in a ring with a write and a read pointer, so that a pop loads only the head. An item
pushed into an empty queue, or into a queue of one whose head leaves in the same cycle, goes
straight into the head, so every queue passes an item on in the cycle after it arrives, as the
shift registers of release 1.0 did. The depths are those that the credit round trips need: one
entry fewer in the MAC or own-item queues, or in the scaled result queues, lengthens the block
time by 121 to 987 cycles in bench run workload (runs Q1 to Q4).

The end nodes send an owner at most one fold every 4 cycles, or every 8 cycles while a
Cholesky runs. A waiting fold gets the owner's Gram port within 3 cycles, or 5 while a
Cholesky runs, so one entry is enough. The order of work inside a node is kept by counters
of vectors loaded, forward folds, back folds, back results of higher indices and estimates
read out.

A bank access that an operation needs at a fixed time is decided when the operation
issues. Folds, input writes and factor writes are flexible, and while one of them is
pending, no new fixed access to that bank is issued.

Per-node budget
---------------

An index costs K - 1 CMAC operations a vector, K - 1 - j in the forward pass and j in the
back pass. At K = 16 and N = 4 each node owns four indices and carries 60 operations a
vector. Reciprocals are read from registers.

==================================================  ===========================
item at K = 16, B = 144                             cycles per block and node
==================================================  ===========================
CMAC operations, 144 × 60, one a cycle              8,640
Cholesky trailing updates on the CMAC               160 to 176
scaler operations, 144 × 8, on the scaler           1,152
block time derived (section "Block time")           9,608 ± 396
block time measured, bench run workload             9,612
limit                                               11,000
==================================================  ===========================

The block time was measured on commit 0b13c9e, with the CMAC busy for about 90% of it.
In the same run the first block after the reset has a latency of about 12,400 cycles. At
N = 5 the CMAC work stays at 8,640 cycles, because one node still owns four indices, and
at N = 3 it rises to 12,960 cycles, which misses the limit. Values of K below 16 give
correct results, but the schedule is not tuned for them.

Block time
----------

The block time of the sustained run follows from the schedule. Between the last estimate
beats of blocks n-1 and n the chain runs nine pairs of groups. The forward rounds of groups
1 to 8 of block n run beside the back rounds of groups 0 to 7, and the forward rounds of
group 0 of block n+1 run beside the back rounds of group 8. In each of them every node
carries 16 × 60 = 960 CMAC operations.

A group has four pairs of rounds. When the pair changes, the new forward round enters the
chain at node 0 and the new back round at node 3. A hop, from the issue of an item in one
node to its issue in the next node with an empty queue, takes h = 11 cycles (bench run
pivot). Nodes 1 and 2 have neither new round during the first hop, and after three hops
both have reached every node. Because items move on credits, the chain runs at the pace of
its slowest node, so a pair change costs between one and three hops. The derivation takes
two hops (22 cycles) and places every idle CMAC cycle of the substitution at the pair
changes. A group then takes 960 + 4 × 22 = 1,048 cycles.

The Cholesky of block n+1 starts when block n-1 has sent its last estimate beat, at the
start of the interval, and has priority on the CMAC. The owner of column k makes one
trailing update for every entry L(i,j) with j < k <= i, which is k(16 - k) updates. Nodes 0
to 3 therefore make 160, 172, 176 and 172 updates, and the chain loses the 176 cycles of
node 2. The other effects of a running Cholesky are taken as free. The fold pacing drops to
one fold every 8 cycles to each owner, but a round of pair k sends each owner 3 - k folds a
vector, which averages at most one fold every 9 cycles (48 folds in the 432 cycles of
pair 0).

The last block of a run has no Cholesky beside it, and the back rounds of its last group run
alone. Node p makes 4p + 24 back operations a vector, so node 3 sets the pace with 16 × 36 =
576 cycles and the same four pair changes.

==========================================  ================================  ===========
interval                                    derivation                        cycles
==========================================  ================================  ===========
sustained, a Cholesky beside it             9 × 1,048 + 176                   9,608 ± 396
last block of the run                       8 × 1,048 + 576 + 4 × 22          9,048 ± 396
==========================================  ================================  ===========

The tolerance allows one hop either way at each of the 36 pair changes of an interval, which
is the range that the pair-change argument supports. It covers where the idle cycles fall,
but not the operation and update counts, which are exact. A change of the schedule that
moves the block time by less than the tolerance passes this check.

The testbench checks every interval of the workload run (K = 16, B = 144, five blocks)
against these figures and fails the run outside them. The run gives:

===============  ===========  ==========================
interval         derived      bench run workload
===============  ===========  ==========================
block 0 to 1     9,608 ± 396  9,612
block 1 to 2     9,608 ± 396  9,605
block 2 to 3     9,608 ± 396  9,590
block 3 to 4     9,048 ± 396  9,060
===============  ===========  ==========================

Cholesky and pivot loop
=======================

The Cholesky of a block overlaps the substitution of the previous block and has priority
over it on the CMAC. At K = 16 it takes about 1,400 cycles.

Node 0 reads A(0,0) and sends it to the head on the pivot request bus. The head's
reciprocal square root unit computes r(0) and broadcasts it. For each j the owner of
column j then streams the column to the head, and the head scales each entry by r(j) and
broadcasts it. Every node keeps the entries of its rows and the owner those of its
column. Each node updates its own trailing columns with the broadcast entry, one update
every 4 cycles, and the update that completes A(j+1,j+1) sends d(j+1) to the head
directly.

A reciprocal goes onto the broadcast ahead of an entry. A scaled entry that leaves the
multiplier in the cycle of a reciprocal is held for one cycle (the held-entry path of
``pivot_unit``). The owner's column window keeps entries clear of reciprocals. After the
first entry of column j it waits 19 cycles, which is long enough for d(j+1) to reach the
head before the next entry. With this schedule the held-entry path is never taken at any K
(Ruhr-DET Design Review, finding D6). An assertion in the pivot unit checks this in every
bench run. It fails when node 3's first column window is cut from 19 to 3 cycles.

The reciprocal of a pivot must be usable in every node at most 12 cycles after the last
accumulation of that pivot. In the bench runs it is usable after 11 cycles. An assertion
in the RTL checks the 12-cycle bound for each node in every Cholesky, and it fails when
the bound is lowered to 10 or 9 cycles. Every item queue carries assertions against
overflow and underflow.

Clocks, resets and modes
========================

=========  =========  =========================================  ============================
clock      port       period                                     setup / hold uncertainty
=========  =========  =========================================  ============================
core       ``clk``    1.000 ns                                   30 ps / 8 ps
fabric     ``hclk``   2.000 ns, asynchronous to ``clk``          60 ps / 8 ps
=========  =========  =========================================  ============================

Setup and hold are closed at SS, 0.63 V, 100 °C with 5% OCV, and hold also at FF. The
modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both clocks at 10.000
ns). The implementation constraints leave ``scan_en`` free, so that shift paths are timed
and repaired during implementation. The sign-off modes fix it by case analysis.

Each node and each of its banks has an instantiated clock gate (``clock_gate`` around
the kit's ICG cell), 20 in all, whose test enable is ``scan_en``. The wrapper ORs the
enable with the domain's synchronous reset, because a register behind a closed gate would
otherwise miss its reset. Synthesis also infers a gate (``ICGx1_ASAP7_75t_L``) for every
enable that at least 20 register bits share, which gives 951 gates in all (run C2). Release
1.0 took 24 bits (803 gates, run S2), which left the 20-bit reciprocal words of each node on
multiplexers that held their values.
Synthesis ties the test enable of an inferred gate low, and the scan swap connects it to
``scan_en`` so that the registers behind the gate shift.

``rst_n`` resets the core domain. It is asserted asynchronously and released through the
two-stage ``reset_sync``. All other flip-flops reset synchronously from the released
reset or have no reset, because ASAP7 has no scan flip-flop with an asynchronous reset.
``hresetn`` resets the fabric domain. AHB-Lite releases it on an ``hclk`` edge, so it is
timed as a synchronous input and used without a synchronizer.

Configuration moves from the fabric to the core over a four-phase handshake. It carries K
and B from a holding register that has no reset and loads only while the handshake is
idle (request low and synchronized acknowledge low). The core captures the pair when its
synchronized request rises. Error events move from the core to the fabric over four-phase
handshakes as well. A reset of either side can drop a transfer but cannot create or
corrupt one.

The ``clk`` period must be below 6/5 of the ``hclk`` period. Either clock may run below its
rated frequency while this ratio holds, and the rated 1.0 and 2.0 ns give 1/2. A request cut
by a fabric reset can still be captured by the core, and its acknowledge reaches the fabric
about three ``clk`` cycles after the core's last sample of the request and two ``hclk`` edges
later. The crossing starts no new request until three ``hclk`` cycles after the release,
which outlasts that acknowledge while the ``clk`` period is below the ``hclk`` period. With a
slower ``clk`` the stale acknowledge can end the automatic commit's request after one
``hclk`` cycle, and the core can miss a request that short once four ``clk`` periods exceed
five ``hclk`` periods. The commit can then be lost from a ratio of 5/4 upward, and 6/5 keeps
a margin for the synchronizers.

A core reset alone empties the datapath. Blocks in flight are dropped and their
descriptors freed. The register file keeps its values and shows STATUS.CORE_RESET, and
error events in flight may be lost. After the release the register file sends the values
of LAYERS and BLOCK_SIZE staged when COMMIT_PENDING rises (an automatic commit), and the
stream ports stay closed until that pair has arrived. ``rst_n`` must stay low for at least
one ``clk`` period. A COMMIT written while the core is in reset is held and sent after
the release as the core's configuration, and no automatic commit follows it.

A fabric reset alone returns the registers to their defaults while ``ahb_hreadyout``
stays high. The core finishes its blocks with their descriptors. After the release the
defaults are sent to the core by an automatic commit.

``rst_n`` is shared with the Gram block and the demapper, so that all three streams
restart at a block boundary. The behaviour seen at the ports is specified in the Ruhr-DET
Interface Specification, section "Resets".

Clock tree
==========

The ``clk`` tree starts at the ``clk`` pin in the middle of the north edge. The tree
builder balances the register clock pins and the clock gates together, and each bank gate,
which drives only its SRAM, is one sink of the register tree. The SRAM clock pins therefore
arrive inside the registers' range and get no tree of their own. Clock wires are estimated
at the resistance of M5, where the trunks run. ``hclk`` drives the control plane only and
gets a small tree of its own.

After the tree the constraints are read again, so that the port budgets count from the
mean arrival at the registers, and setup and hold are repaired at both corners with a hold
margin of 10 ps. The station fences are taken off before the tree, because repair cells
join no fence and hold cells for the station registers found no room outside the columns
(run R1). Setup is repaired first with every cell, then hold with the ``HB1xp67`` to
``HB4xp67`` delay cells alone, after the tree and again after global routing. Release 1.0
repaired hold with buffers, which took 6% of its finished cell area (run A1, line A1.1).

After detailed routing, a hold ECO (``make eco``) extracts the layout and reads the constraints
again on the routed tree. It first takes out hold cells that the extracted wires no longer
need: a hold cell goes where every hold path through it keeps 10 ps and a guard of 5 ps without
its own delay at the slow and the fast corner, but not on a port's net, and one cell of a chain
at most in each of up to three rounds, after each of which the changed nets are routed and
extracted again. It then puts an ``HB1xp67`` delay cell ahead of every endpoint that meets
hold at the fast corner by less than 10 ps, where setup has at least 100 ps to spare. The
margin allows for flat timing at the top, which can read a block's hold a few picoseconds worse
than the block alone. In run R4 the ECO added 48 delay cells, all on scan links; in run R5 it
took out 651 hold cells and added 17 delay cells.

``make clock-report`` measures the arrivals on the routed database at each corner. The
figures are taken midway between the early and late arrival, where the derates cancel,
and the SRAM clock pins are reported apart from the flip-flops.

=====================================================  ==============
figure                                                 limit
=====================================================  ==============
``clk`` insertion delay, latest flip-flop, slow        400 ps
``clk`` skew over the flip-flops, slow                 80 ps
mean arrival, west against east port registers         30 ps, each corner
``hclk`` skew over the flip-flops                      30 ps, each corner
=====================================================  ==============

In runs R3 and R4 the ``clk`` arrivals at the flip-flops range from 267.9 to 307.6 ps at the slow
corner (skew 39.6 ps), the SRAM clock pins from 268.5 to 293.3 ps, and the mean arrivals
at the west and east port registers lie 7.5 ps apart at the slow corner and 4.8 ps at
the fast one. ``hclk`` has a skew of 0.7 ps.

Port registers are those whose D input comes from an input port, or whose output reaches
an output port, through buffers and inverters only. Every switching port has a buffer,
which the flow places next to its pin. The port buffers of the pass-through stand inside
the station fences, so that each bit stays in its column.

Timing constraints
==================

The constraints are written in picoseconds and femtofarads, the units of the ASAP7
libraries. Each sign-off mode reads its own top file, which sets the clock periods and the
case analysis and then reads the shared parts for the clocks, the core and fabric
interfaces, the scan ports and the clock domain crossings. The implementation flow reads a
third top file with the functional periods and ``scan_en`` left free. Both clocks run at
10 ns in ``shift`` mode and keep the uncertainties of the clocks table in every mode.

Port budgets
------------

A budget is the external delay at a port, counted from the mean arrival of its clock at
the block's registers, so that the skew of the clock tree is the block's own. The minimum
external delay is 0 at every port. Every input, the clocks included, is driven by a
``BUFx2_ASAP7_75t_L``, and every output carries 4 fF.

====================  =====================================  ==========  ===========  ============
interface             ports                                  clock       input delay  output delay
====================  =====================================  ==========  ===========  ============
Gram stream           ``gram_*``                             ``clk``     400 ps       400 ps
matched-filter        ``mf_*``                               ``clk``     400 ps       400 ps
estimate stream       ``estimate_*``                         ``clk``     450 ps       450 ps
bus in                ``pass_in_*``                          ``clk``     500 ps
bus out               ``pass_out_*``                         ``clk``                  500 ps
AHB-Lite              ``ahb_*``                              ``hclk``    800 ps       800 ps
fabric reset          ``hresetn``                            ``hclk``    800 ps
scan chains 0 to 30   ``scan_in[30:0]``, ``scan_out[30:0]``  ``clk``     0.4 T        0.4 T
scan chain 31         ``scan_in[31]``, ``scan_out[31]``      ``hclk``    0.4 T        0.4 T
scan enable           ``scan_en``                            both        0.4 T
====================  =====================================  ==========  ===========  ============

T is the ``clk`` period of the mode, so the scan ports have 400 ps in ``func`` and in the
implementation flow, and 4,000 ps in ``shift``. The functional ports keep their budgets in
``shift`` mode. ``hresetn`` is released on an ``hclk`` edge and is timed like the AHB-Lite
inputs.

Derates
-------

Every cell and net delay is derated by 5% early and late (0.95 and 1.05) at every corner.
The SRAM macros have a typical view only, so their cell delays are derated by 10% (0.90 and
1.10) at every corner instead. Slack on paths into and out of the SRAMs is therefore an
estimate. The clock gates keep the library's own gating checks.

Exceptions
----------

No clock groups are declared, and every false path removes a hold check only. Each
exception is listed here and carries its reason in the constraints.

================================  ====================================  ==========================================
exception                         paths                                 reason
================================  ====================================  ==========================================
``scan_en`` = 0 by case analysis  scan multiplexers, clock gate test    selects ``func`` mode
                                  enables
``scan_en`` = 1 by case analysis  scan multiplexers, clock gate test    selects ``shift`` mode
                                  enables
maximum delay 1,000 ps between    synchronizer first stages, capture    the clocks are asynchronous, and the bound
``clk`` and ``hclk``, both ways,  registers of the configuration pair   keeps the held pair ahead of its request
clock latency ignored
no hold check between ``clk``     the same paths                        the destination takes the value through a
and ``hclk``                                                            synchronizer or after a synchronized request
maximum delay 1,000 ps from       reset synchronizer, forced low        ``rst_n`` is asserted asynchronously
``rst_n``                         ``gram_ready``, ``mf_ready`` and
                                  ``estimate_valid``
no hold check from ``rst_n``      the same paths                        the release is taken by the synchronizer
================================  ====================================  ==========================================

The bound on the crossings follows from the configuration handshake. The holding register
and the request are launched on the same ``hclk`` edge. The core captures the pair on the
``clk`` edge after the synchronized request rises, which is at least two ``clk`` periods
after the request has reached the first synchronizer stage. A pair that arrives within
1,000 ps is therefore stable for at least one ``clk`` period before it is captured. The
error and reset status crossings carry single bits into synchronizers, where the bound
only limits the wire delay.

The bound on ``rst_n`` covers its combinational path to the stream handshakes as well. With
the output budgets above this leaves 600 ps inside the block for ``gram_ready`` and
``mf_ready`` and 550 ps for ``estimate_valid``.

Read paths and pivot loop
-------------------------

The SRAM read paths and the register stages of the pivot loop are timed at SS in mode
``func`` by ``make read-path-report``. The figures below come from the parasitics of the
whole sign-off run on layout R4 (commit ``16e4b13``), with the derates above, and the
report first reproduces that run's worst setup slack of +47.3 ps. A read path starts at the
macro's clock pin and ends at the node's operand register, bank multiplexer included. Its
delay contains the clock-to-output arc of the typical-only SRAM view with the 10% derate,
so every read-path figure is an estimate.

===================  =====================  ================================
bank                 worst setup slack      node and endpoint
===================  =====================  ================================
Gram, 256 × 64       +612.9 ps (estimate)   node 0, CMAC addend register
factor, 128 × 64     +592.4 ps (estimate)   node 1, CMAC operand ``a_im``
vector in, 256 × 32  +575.6 ps (estimate)   node 1, scaler source register
forward, 256 × 32    +592.0 ps (estimate)   node 2, scaler source register
===================  =====================  ================================

The pivot loop runs between standard-cell registers and passes through no SRAM view. On
its longest route, from the last accumulation in node 2 or 3 through the request station,
the head and the broadcast station back to node 2 or 3, the pivot register is loaded 11
cycles and the reciprocal register 12 cycles after the last accumulation. Every stage has
at least +55.3 ps of setup slack, and the worst is between stages 4 and 5 of the
reciprocal square root unit. Stages 3 to 9 are the unit's own pipeline (+55.3 to
+215.5 ps), and the request and broadcast hops have at least +271.8 ps.

Scan
====

Full scan uses 32 chains of at most 800 flip-flops each, stitched in the layout flow. The
flip-flops behind one clock gate are stitched next to each other, and groups spread over more
than 60 um keep the order of their places, so that few scan links join branches of the tree
that differ (run A1, line A1.1).
Chains 0 to 30 are on ``clk`` and chain 31 is on ``hclk``. The RTL declares
``scan_in[31:0]`` and ``scan_out[31:0]`` and ties ``scan_out`` low until stitching. The
chain count was fixed after run S1, whose 20,260 flip-flops do not fit into 11 chains of
800 on ``clk``. In runs P6 and R3 the chains hold all 20,392 scan flip-flops, at most 656 in one
chain, and in run R5 all 19,698, at most 633 in one chain.

Only the two flip-flops of ``reset_sync`` and the 88 spare flip-flops of release 1.2 (section
"Spare cells") stay out of the chains. A chain never ends on
the first stage of a synchronizer, because the load of the scan output would then sit on
that stage beside the second one. The pass-through stations are scan flip-flops without
reset or enable, and their two-cycle proof is made with ``scan_en`` = 0. The test enable
of every clock gate, instantiated or inferred, is ``scan_en``.

Floorplan
=========

The outline is a rectangle of 2.5:1, long side west to east. The die is 324.0 × 129.6 um,
and the core is 319.68 × 125.28 um, 2.16 um inside each die edge (run P6).

.. figure:: images/floorplan.png
   :width: 100%
   :alt: Floorplan of ruhr_det after placement, run R4

   Floorplan of run R4 after placement, drawn by ``make doc/images/floorplan.png``. The
   macros are coloured by node and lettered by bank (G Gram, V vector, F forward, L factor),
   the station fences are coloured by kind, and the rulers give the node regions below the
   die and the bands of the long buses, with their tracks, east of it.

=====================================  ===============  ===================================
quantity                               value            derivation
=====================================  ===============  ===================================
flip-flops                             20,394           run S2, of which 1,058 in the
                                                        pass-through
standard-cell area after synthesis     12,380 um²       run S2, 79,953 cells
macro area                             7,062 um²        4 × (702.2 + 361.2 + 2 × 351.1),
                                                        by the macros' outlines (the
                                                        libraries give 6,880 um²)
cells and macros after the scan swap   20,987 um²       run P6, at the floorplan
core area at 52%                       40,360 um²       20,987 / 0.52
core                                   319.68 × 125.28  2.5:1 die, height step of
                                       um               2.16 um, 40,050 um², 52.4%
utilization after placement            53.7%            run R3, port buffers
                                                        included
=====================================  ===============  ===================================

The core height must be a multiple of 2.16 um, the least common multiple of the 0.27 um
row height and the 0.144 um grid of the SRAM pins. The factor banks stand flush with the
top of the core, and their origin snaps to the pin grid, so with any other height they
stand off the core edge and the flow finds no free band between the macro rows (run P2).
With the margin of 2.16 um on each side the die height is a multiple of 2.16 um as well,
and the die width follows from the ratio. A die height of 129.6 um gives the utilization
nearest to 52%. The next step, 131.76 um, would give 50.7%.

The flip-flop count is four times the first estimate of 5,000, because the substitution
runs as credit-controlled item streams. Each node carries about 3,900 flip-flops of
queues and about 1,300 in its scaler and CMAC pipelines (run S1). Clock-gate inference
reduced the cells of the same RTL from 98,947 to 79,953 and the cell area from 14,190 to
12,380 um², and it turned the synthesis estimate from 10 ps short of the 1,000 ps period
to 5 ps inside it (run S2). Gating every enable gave 2,763 gates and 79,280 cells, and a
minimum of 8 bits gave 2,376 gates, so the minimum of 24 bits kept almost all of the
saving with far fewer gates. Release 1.1 takes 20 bits, which gates the reciprocal words; on
its RTL, 8, 12, 24 and 32 bits all gave more cell area than 20 (run S5).

Macros
------

The Gram, vector and forward banks (42 um tall) stand in one row on the south edge, and
the factor banks (21.6 um) on the north edge, each flush with the core edge. The fakeram
pins are on one vertical edge on M4, on the west side in R0, so macros are placed in R0
or MY. Each pin edge faces a channel of at least 14 um, which also holds taps and the
hold buffers of the SRAM inputs. Two pin edges face each channel, and the other macro
edges abut.

Node 3 stands at the west end and node 0 at the east end. Each pair of nodes repeats the
pattern forward, channel, Gram, vector, channel, vector, Gram, channel, forward, which
gives six channels in the row. The outer edges of the row are pin-free and leave room for
the pass-through station columns (8.1 um plus a 1.08 um row halo at each end).

=====  ========  ====  =====  ================  =====================
order  bank      node  place  pin edge faces    x from core edge (um)
=====  ========  ====  =====  ================  =====================
1      forward   3     MY     channel 1         9.2
2      Gram      3     R0     channel 1         45.5
3      vector    3     MY     channel 2         62.2
4      vector    2     R0     channel 2         98.5
5      Gram      2     MY     channel 3         106.9
6      forward   2     R0     channel 3         151.5
7      forward   1     MY     channel 4         159.9
8      Gram      1     R0     channel 4         196.2
9      vector    1     MY     channel 5         212.9
10     vector    0     R0     channel 5         249.2
11     Gram      0     MY     channel 6         257.6
12     forward   0     R0     channel 6         302.2
=====  ========  ====  =====  ================  =====================

The twelve macros take 133.8 um of the 319.68 um row. With 18.4 um for the two end
columns, the six channels get 27.93 um each, 13.9 um above the minimum. The origins are
rounded up to the site grid. Each factor bank stands above the Gram bank of its node in
the same orientation, so that both pin edges face one channel.

Between the south row (up to 44.16 um from the die's south edge) and the factor banks
(from 105.84 um) a band of 61.7 um runs free of macros along the whole block. At the M4
pitch of 48 nm it holds about 1,280 horizontal tracks. Only the stations are fenced. The
other logic, including the head unit, the output unit, the control plane and the nodes,
is placed by timing-driven global placement in the channels and the band.

Stations and pins
-----------------

Each pass-through station is a fence 8.1 um wide at its edge of the core, outside the
macro row. It reaches from the core's south edge to just above the highest pass-through
pin, about 54 um from the die's south edge, and holds the station's 529 flip-flops, the
buffers they drive and the buffers of its ports. The fences serve placement and are
removed before the clock tree.

The other long-bus stations stand in fences in the free band at the node boundaries,
which lie near x = 84.5, 159.9 and 235.3 um from the core's west edge. The boundary
between nodes 2 and 1 is the middle of the block and holds the stations of the pivot
request, pivot broadcast, return path and block information.

The estimate stream and the pass-through input have their pins on the west edge, the two
input streams and the pass-through output on the east edge, all on M4. AHB-Lite, clocks,
resets and scan have their pins on the north edge on M5. The south edge has no pins. The
pass-through pins stand at equal heights on both edges, near the south edge. The ``clk``
pin sits at the middle of the north edge, so that the clock trunk reaches the west and
east port registers with equal delay.

Long buses
==========

Signals use M1 to M7. M8 and M9 carry power only. Above M4, M6 is the only horizontal
layer for signals, and over the core height of 125.28 um it has about 1,950 tracks at its
64 nm pitch. The macros block M1 to M4 only, and M5 and above pass over them.

The pass-through takes M6 over its stations, with jogs on M7. It may use at most 75% of
the free M6 tracks there, and it uses 70% (runs P1 and P6). North of it about 1,100 M6
tracks remain for the return path.

Each station is a separate module instance of one flip-flop stage, placed by script, so
that each station-to-station segment fits in one cycle. The segment between the two
pass-through stations carries repeaters only.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 18 14 14

   * - bus
     - width
     - from, to
     - stations
     - layers
     - routed figures
   * - pass-through
     - 529
     - west edge to east edge
     - 2, at the edges
     - M6, M7
     - Routed Bus Plan
   * - node input bus
     - 111, 77 and 43, and valid
     - east edge to each node, lanes end at their node
     - one at each node boundary
     - M4, M5
     - Routed Bus Plan
   * - pivot request
     - 59 and valid
     - each node to the head
     - one at mid-block
     - M4 to M6
     - Routed Bus Plan
   * - pivot broadcast
     - 49 and valid
     - head to all nodes
     - one at mid-block
     - M4 to M6
     - Routed Bus Plan
   * - chain links
     - 68 and 2 credits each way
     - each node to its neighbours
     - none
     - M4, M5
     - Routed Bus Plan
   * - return path
     - 58 each way
     - node 3 to node 0 and back
     - one at mid-block
     - M6, M7
     - Routed Bus Plan
   * - estimate gather
     - 33 and a credit a lane
     - each node to the west edge, lanes start at their node
     - one at each node boundary
     - M4, M5
     - Routed Bus Plan

The routed length of each bus, its layers, the wires that cross each node boundary and
the worst setup and hold slack of every station-to-station segment are in the Routed Bus
Plan, which ``make bus-plan`` writes from the routed database and the parasitics of the
sign-off run.

At the cut between nodes 1 and 2 the buses other than the pass-through were planned at
about 540 wires. The routed count is higher, because the pivot paths (151) and the chain
links (199) carry more control than that estimate held, and the routed figure of each run
is given in the Routed Bus Plan. The M4 band offers about 1,280 tracks and M6 north of
the pass-through about 1,100.

Power grid and IR drop
======================

Standard cells are fed by M1 and M2 rails, with straps on M5 and M7, a mesh of M8 and
M9, and the block's supply pins on M9. M6 carries no straps, only the via pads between M5
and M7, to keep its tracks for the pass-through and the return path. Each pad has a short
M6 bar along its track, because the pad alone is below the M6 minimum area. The macros'
supply pins on M4 are reached from the M5 straps that cross them.

========  ===========  ===================  =============================
layer     width        pitch of a pair      direction
========  ===========  ===================  =============================
M1, M2    0.018 um     a rail on each row   horizontal
M5        0.12 um      2.7 um               vertical
M7        0.16 um      2.7 um, over M5      vertical
M8        1.7 um       5.4 um               horizontal
M9        1.8 um       10.8 um              vertical
========  ===========  ===================  =============================

M8 and M9 carry no signals, so their straps are nearly as wide as the layer allows (2 um),
and VDD and VSS alternate evenly. The sign-off drop analysis gives M8 and M9 the sheet
resistance of M7, and with straps of 1.6 um every 10.8 um on M8 and every 21.6 um on M9
the drop was 4.14% on VDD and 5.30% on VSS (run R1).

The supply comes from 24 bumps on a checkerboard of 43.2 um, four M9 periods, in eight
columns and three rows centred on the die, 12 for each rail. Each bump's 16 um pad stands
over an M9 strap of its own rail and feeds it at four points. The sign-off configuration
lists these points, which ``scripts/bump_sites.py`` writes from the placed DEF. Chip
integration must place the bumps, or the feeds of the chip grid, at these positions.

Static IR drop must stay within 3% on each rail, 18.9 mV at 0.63 V. The macros are taken
at 5 mW for each 256×64 macro and 3 mW for each smaller one, accessed in each cycle. The
sign-off runs on R3 and R4 give 1.87% (11.8 mV) on VDD and 2.75% (17.3 mV) on VSS, both worst
in the west pass-through station near the south-west corner, at 114.4 mW for the block.

================================  ======  ===========  ==========
macros                            count   mW each      mW
================================  ======  ===========  ==========
``fakeram_256x64``                4       5            20
``fakeram7_128x64``               4       3            12
``fakeram7_256x32``               8       3            24
total                                                  56
================================  ======  ===========  ==========

At 0.63 V the macros draw about 89 mA. The standard cells draw the rest of the block's
power, which the sign-off run computes from the activity of the workload run.

Threshold voltages
==================

SLVT cells may make up at most 28% of the cell count. LVT cells are not restricted.
Synthesis maps to LVT cells only, and repair keeps to them. ``make vt-share`` counts the
cells of the finished DEF by flavour, leaving out macros and physical cells (fill, taps,
decaps), and fails above the limit.

Spare cells
===========

From release 1.2 the base layers hold spare cells, so that a fix after tape-out needs new metal
masks only. ``flow/spare_cells.tcl`` places 44 islands before global placement, on a grid of 11
columns and 4 rows over the core. Each island takes the free stretch of a row nearest to its grid
point, within 12 um of it, so the islands between the south banks stand a little off the grid.
The farthest point of the rows lies 27.7 um from an island (``make spare-map``, run B2), within
the aim of about 40 um, and the control plane below the north edge has islands 34 to 43 at
hand.

===================  =====  ==========================================================
cell                 count  use
===================  =====  ==========================================================
``INVx1``            3      inverters, one of them for the select of a multiplexer
``NAND2x1``          2
``NOR2x1``           2
``AND2x2``           2
``OR2x2``            2
``AOI22x1``          1      also a NOR2, with its second inputs on the tie-high net
``OAI22x1``          1      also a NAND2, with its second inputs on the tie-low net
``XOR2x2``           1
``BUFx2``            1
``AO22x1``           1      with an inverter, a multiplexer, which the kit lacks
``SDFHx1``           2      the design's own scan flip-flop
``TIEHIx1``          1      output open until a change needs a 1
``TIELOx1``          1      holds every input of the island
===================  =====  ==========================================================

The islands' 880 cells are LVT, fixed, named ``spare_NN_KIND_N`` by island, and have every
input on the island's tie-low net and every output open. The spare flip-flops are clocked by
``clk`` and take part in the clock tree, so that a change can use them as they stand. The core
domain holds all but 82 of the block's flip-flops, and a change in the fabric domain moves a
spare's clock pin to the nearest ``hclk`` leaf net. They are left out of the scan chains.
``doc/spare_cell_map.tsv`` gives every spare cell with its place and island, written from the
placed design.

A metal-only change keeps the RTL and the testbench of the released tree as they are. The change
is a patch in ``eco/`` that make applies to a copy of the tree, and a script on the finished base
database (``flow/eco_revision.tcl`` for the first one) builds the change from spare gates, routes
only the nets it changes, and extracts and times the block. No cell is added, removed or moved,
which the ECO's sign-off configuration checks against the base (``base_layers``, ``pins``,
``pin_order``, ``outline``). The REVISION register of release 1.2 took 22 spare gates of islands
27, 37, 38 and 39 and changed 52 nets (run K1). That patch, its stage and its make targets run
at the release commit ``33369de``. The main tree holds REVISION in its RTL, rebuilds the layout
of release 1.2 from that commit (``make release-layout``) and judges it with its own RTL and
bench (``signoff/ruhr_det_eco.toml``).

RTL freeze
==========

The RTL is frozen as of commit ``0b13c9e``. One later commit, ``9d1cb51``, adds an
assertion to ``pivot_unit`` and no logic. The assertion stands in the RTL because the
same check, bound from the testbench, failed the sign-off design check (run M1). The
netlist synthesized from the changed RTL is byte-identical to that of the freeze. The freeze also fixes the outline and the pins:

==================  ===========================================================
item                frozen value
==================  ===========================================================
RTL                 ``rtl/`` and ``rtl/models/`` as of ``0b13c9e``, with the
                    assertion of ``9d1cb51``
outline             die 324.0 × 129.6 um, core 2.16 um inside each die edge
pin placement       ``flow/pins.tcl`` as of ``ad71fb5``: sides and layers as in
                    the section "Stations and pins"
==================  ===========================================================

From the freeze on, a change to any of these needs a reason from a report, a review or a
failing test, given in its commit message and in the record of the run in ``runs/``.

Release 1.1 changes the RTL in three commits, each for a line of the area and power report of
release 1.0 (run A1), and keeps the outline, the pins and every cycle latency of the schedule:

===========  ============================================================  ======
commit       change                                                        reason
===========  ============================================================  ======
``fb39b5e``  item queues of more than two entries keep their head in a     A1.2
             register of its own and the others in a ring
``bd0fd05``  queues of two entries as well                                 A1.2
``c5cbd37``  each CMAC multiplier registers two partial products between   A1.8
             its stages in place of five, and each reciprocal multiplier
             two in place of three
===========  ============================================================  ======

The eleven bench runs give the same estimates and the same block times as release 1.0 on the
changed RTL (runs C1 and C2). The pins and the outline are compared with release 1.0 by the
sign-off command's frozen check, against a placement rebuilt from commit ``1363d67``. The
landing checks run the coverage check of the sign-off command on every landing.

Release 1.2 adds the REVISION register by the patch ``eco/revision.patch``, which changes only
the address decode and the read data of ``register_file`` and adds no flip-flop, and builds it by
the metal-only ECO of section "Spare cells". Two later commits change the RTL and add no logic to
release 1.2:

===========  ============================================================  =======================
commit       change                                                        reason
===========  ============================================================  =======================
``4603f5c``  the patch's change to ``register_file`` is taken into the     the locked testbench of
             RTL, so the main tree holds release 1.2's function            release 1.2 reads
                                                                           REVISION
``57575ed``  the pivot-loop assertion of ``ruhr_det`` also needs no core   core resets shorter than
             reset at any of the last twelve ``clk`` edges                 twelve cycles fired it
                                                                           (run V7)
===========  ============================================================  =======================

The netlist synthesized from the RTL after both is byte-identical to release 1.2's synthesis of
its patched RTL, so the layout of release 1.2 stands (run V7).
