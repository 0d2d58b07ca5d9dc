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
``ruhr_det``. It contains about 50,000 standard cells and 16 SRAM macros. The ports,
stream formats and registers are defined in the Ruhr-DET Interface Specification.

Data distribution
=================

The datapath is a linear chain of N complex multiply-accumulate nodes (parameter
``NODE_COUNT``). N = 4 is the only value built and verified. Node 0 stands at the east
end next to the head unit, and node N-1 at the west end next to the output unit.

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
sequencer                     east        microcoded schedule of the Cholesky and both
                                          substitutions, issued as tags that travel
                                          with the data
reciprocal square root        east        one pipelined unit (``rsqrt_unit``) for all
                                          pivots, fixed latency of 6 cycles
node (N copies)               chain       CMAC with one operation a cycle, pivot scaler
                                          (real by complex), operand registers, eight
                                          reciprocal registers, column buffer, bank
                                          control, four SRAMs
output unit                   west        gathers one entry from each node a beat,
                                          applies the output exponent, drives the
                                          estimate stream
control plane                 north       AHB-Lite register file on ``hclk``,
                                          configuration and error crossings, core reset
                                          status synchronizer
pass-through                  west, east  two stations of flip-flops for the FFT
                                          cluster's 529-bit bus
============================  ==========  ==============================================

The input unit, sequencer and reciprocal square root unit together form the head unit.
SRAMs, clock gates and synchronizers are instantiated only through their wrappers
(``sram_gram``, ``sram_factor``, ``sram_vector``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``).

A tag carries the operation code, the index j, the vector slot, the bank half and the
descriptor number of the block that the operation belongs to.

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
Blocks that set the pivot error are excluded. The measured figure is reported by the
model's run and is not stated here until that run has been recorded.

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

The sequencer, the vector path and the output unit read the descriptor through the
descriptor number in the tag. Layer count and block size are thereby fixed per block,
and a change of configuration cannot split a block.

Memories
========

Each node has four single-port SRAMs, 16 macros at N = 4.

========  ===================  ============  ======  ==========================================
bank      macro                size (um)     words   contents
========  ===================  ============  ======  ==========================================
Gram      ``fakeram_256x64``   16.72 × 42.0  256×64  two halves, each with A of one block
                                                     (updated in place) and then the
                                                     scratch of its substitution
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
Gram     128h + 16c + i                A(i, 4c+p) for i >= 4c+p, from load to the end of
                                       the Cholesky
Gram     128h + 64q + 4v + c           substitution scratch for vector v (0 to 15) of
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
words of a factor half. A Gram half holds at most 40 entries of A (node 0) during the load
and the Cholesky. During the substitution it holds the 128 scratch words of one slot, 64
forward partial sums and 64 back partial corrections.

The Gram half of a block serves as scratch while the block is solved. A half takes a new
Gram matrix only after the substitution that used it as scratch has finished its last
round, and ``gram_ready`` stays low at a block's first beat until then. The factor half
of the same parity is free at that point. A vector slot is reused only after the output
unit has read x from it, and ``mf_ready`` stays low while the ring is full.

Schedule and throughput
=======================

The requirement that a resource block takes at most 11,000 cycles is read as block time,
the interval at which the slice completes blocks, because the chip's slice count follows
from it. The figure ``bench_rb_cycles`` is the largest number of ``clk`` cycles between
the last estimate beats of two consecutive blocks in the sustained run (K = 16, B = 144,
inputs always valid, ``estimate_ready`` always high, at least four blocks). Its limit is
11,000. The latency of a block is not specified.

Per-node budget
---------------

An index costs K - 1 CMAC operations a vector, K - 1 - j in the forward pass and j in the
back pass. At K = 16 and N = 4 each node owns four indices and carries 60 operations a
vector. The pivot scaler runs beside the CMAC, and reciprocals are read from registers.
The factor bank's port is used by the CMAC in each operation and by the factor writes of
the next block's Cholesky.

================================================  ==========================
item                                              cycles per block and node
================================================  ==========================
substitutions, 144 × 60                           8,640
Cholesky trailing updates, at most (node 2)       176
factor writes on the factor bank's port           64
reciprocal reads                                  0 (registers)
total                                             8,880
limit at N = 4                                    11,000
left for slot skew, fill and drain                2,120 (19%)
================================================  ==========================

The next block's Gram load, the scratch traffic and the Cholesky's reads and writes of A
use the Gram bank's port, which the substitution does not need. The block time follows
the node that owns the most indices. At K = 16 it is 8,640 cycles of CMAC work at N = 4
and at N = 5, and 12,960 at N = 3, which misses the limit.

Planned substitution schedule
-----------------------------

A schedule that runs each vector around the ring deadlocks or leaves most CMAC cycles
idle, so vectors are processed in groups of V = 16. The forward pass of a group runs in
R = ⌈K/4⌉ rounds. Round k covers indices 4k to 4k+3 and passes through the chain from
node 0 to node 3 as one stream of V vectors. The back pass runs its rounds in descending
order of indices from node 3 to node 0.

At the end of a round, the running sums for later indices are sent back to their owners
on the return path and kept in the scratch half of the Gram bank as full-precision
partial sums. They are added when the next round's stream passes the owner. No stream
wraps around the ring.

Forward round k of group g and back round R-1-k of group g-1 share one slot. Each node
then has the same work in a slot, V × (27 - 8k) operations at K = 16, and the CMAC stays
busy. A node arbitrates its CMAC between the two streams, with flow control on the chain
links.

====  ===============  ===============  ==================  ======================
slot  forward indices  back indices     operations a        cycles a node at
                                        vector and node     V = 16
====  ===============  ===============  ==================  ======================
0     0 to 3           15 to 12         27                  432
1     4 to 7           11 to 8          19                  304
2     8 to 11          7 to 4           11                  176
3     12 to 15         3 to 0           3                   48
====  ===============  ===============  ==================  ======================

A block of 144 vectors is 9 groups, 36 slots and 8,640 cycles of CMAC work a node. The
2,120 cycles left in the budget allow about 58 cycles of skew, fill and drain a slot.
These figures are derived from the schedule and are not measured.

Pivot loop
==========

The reciprocal square root of a diagonal must be usable in every node at most 12 cycles
after the last accumulation of that diagonal. The path is planned as follows.

==================================================================  ======
step                                                                cycles
==================================================================  ======
last accumulation of a(j,j) registered in the owning node           0
owner to head, one station at mid-block                             2
reciprocal square root (normalize, seed, Newton-Raphson, shift)     6
head to all nodes, one station at mid-block                         2
capture in the node's pivot register                                1
total                                                               11
==================================================================  ======

The owner of column j sends d(j) on the pivot request bus, followed by the rest of column
j, one entry a cycle. The head returns r(j) on the pivot broadcast bus, followed by the
column scaled by r(j). On both buses d(j) and r(j) take priority over column entries.
Each node keeps the entries of its rows, the column owner keeps its column, and all nodes
hold the column in their column buffers for the update of their trailing columns.
The update of a(j+1,j+1) is issued first. An assertion in the RTL checks the 12-cycle
bound in each Cholesky.

Clocks, resets and modes
========================

=========  =========  =========================================  ============================
clock      port       period                                     setup / hold uncertainty
=========  =========  =========================================  ============================
core       ``clk``    1.000 ns                                   30 ps / 8 ps
fabric     ``hclk``   2.000 ns, asynchronous to ``clk``          60 ps / 8 ps
=========  =========  =========================================  ============================

Setup and hold are closed at SS, 0.63 V, 100 °C with 5% OCV, and hold also at FF. The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both
clocks at 10.000 ns). The implementation constraints leave ``scan_en`` free, so that shift
paths are timed and repaired during implementation. The sign-off modes fix it by case
analysis.

Each node and each bank has a clock gate (``clock_gate`` around the kit's ICG
cell), whose test enable is ``scan_en``. The wrapper ORs the enable with the domain's
synchronous reset, because a register behind a closed gate would otherwise miss its
reset.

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

A core reset alone empties the datapath. Blocks in flight are dropped and their
descriptors freed. The register file keeps its values and shows STATUS.CORE_RESET, and
error events in flight may be lost. After the release the register file sends its current
LAYERS and BLOCK_SIZE again (an automatic commit), and the stream ports stay closed until
that pair has arrived.

A fabric reset alone returns the registers to their defaults while ``ahb_hreadyout``
stays high. The core finishes its blocks with their descriptors. After the release the
defaults are sent to the core by an automatic commit.

``rst_n`` is shared with the Gram block and the demapper, so that all three streams
restart at a block boundary. The behaviour seen at the ports is specified in the Ruhr-DET
Interface Specification, section "Resets".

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

Scan
====

Full scan uses 32 chains of at most 800 flip-flops each, stitched in the layout flow.
Chains 0 to 30 are on ``clk`` and chain 31 is on ``hclk``. The RTL declares
``scan_in[31:0]`` and ``scan_out[31:0]`` and ties ``scan_out`` low until stitching.
The chain count was fixed at the first synthesis, which gave about 20,600 flip-flops on
``clk`` (runs/, first synthesis), so the clk chains average about 665 flip-flops.

Only the two flip-flops of ``reset_sync`` stay out of the chains. A chain never ends on
the first stage of a synchronizer, because the load of the scan output would then sit on
that stage beside the second one. The pass-through stations are scan flip-flops without reset or enable, and their two-cycle
proof is made with ``scan_en`` = 0.

Floorplan
=========

The outline is a rectangle of 2.5:1, long side west to east, with a core of about
255 × 102 um at a starting utilization of 52%.

=====================================  ===============  ===================================
quantity                               value            derivation
=====================================  ===============  ===================================
flip-flops                             about 5,000      of which 1,058 in the pass-through
scan flip-flop area                    1,823 um²        5,000 × 1.35 × 0.27 um
standard-cell area                     about 6,500 um²  flip-flops plus logic, range 5,870
                                                        to 6,770 um²
macro area                             7,063 um²        4 × (702.2 + 361.2 + 2 × 351.1)
core area at 52%                       26,080 um²       (6,500 + 7,063) / 0.52
core                                   255 × 102 um     2.5:1, 26,010 um², 52.1%
=====================================  ===============  ===================================

The flow places the core at 255.1 × 101.5 um inside a die of 259.4 × 105.8 um. The
first synthesis sets the final cell area, and the outline is frozen with the RTL.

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
2      Gram      3     R0     channel 1         34.7
3      vector    3     MY     channel 2         51.4
4      vector    2     R0     channel 2         77.0
5      Gram      2     MY     channel 3         85.3
6      forward   2     R0     channel 3         119.2
7      forward   1     MY     channel 4         127.6
8      Gram      1     R0     channel 4         153.1
9      vector    1     MY     channel 5         169.8
10     vector    0     R0     channel 5         195.3
11     Gram      0     MY     channel 6         203.7
12     forward   0     R0     channel 6         237.6
=====  ========  ====  =====  ================  =====================

The twelve macros take 133.8 um of the 255.1 um row. With 18.4 um for the two end
columns, the six channels get about 17.2 um each, 3.2 um above the minimum. The x values
are derived from these widths before the origins are rounded up to the site grid. Each
factor bank stands above the Gram bank of its node in the same orientation, so that both
pin edges face one channel.

Between the south row (up to about 44 um from the die's south edge) and the factor banks
(from about 82 um) a band of about 38 um runs free of macros along the whole block. At the
M4 pitch of 48 nm it holds about 790 horizontal tracks. The head unit's logic stands in a
strip of about 25 um at the east end of this band and the north rows, and the output
unit's logic in a strip of about 12 um at the west end. The node logic fills the channels
and the band next to its banks.

Stations and pins
-----------------

Each pass-through station is a column of 529 flip-flops in the south rows at its edge,
outside the macro row. The flip-flops take about 193 um², which a column of 8.1 um over
the 42 um of the south band holds at about 57% density.

The other long-bus stations stand in the free band at the node boundaries, which lie near
x = 68, 127.6 and 187 um. The boundary between nodes 2 and 1 is the middle of the block
and holds the stations of the pivot request, pivot broadcast and return path.

The estimate stream and the pass-through input have their pins on the west edge, the two
input streams and the pass-through output on the east edge, and AHB-Lite, clocks, resets
and scan on the north edge. The south edge has no pins. The pass-through pins stand at
equal heights on both edges, near the south edge. The ``clk`` pin sits at the middle of
the north edge, so that the clock trunk reaches the west and east port registers with
equal delay. The control plane is placed in the north rows near the AHB-Lite pins.

Long buses
==========

Signals use M1 to M7. M8 and M9 carry power only. Above M4, M6 is the only horizontal
layer for signals, and at 102 um it has about 1,590 tracks at its 64 nm pitch. The
macros block M1 to M4 only, and M5 and above pass over them.

The pass-through takes M6 over the south band. At 75% of the tracks it crosses, 529
wires need about 705 tracks, a band of about 45 um. North of it about 880 M6 tracks
remain for the return path.

Each station is a separate module instance of one flip-flop stage, placed by script, so that
each station-to-station segment fits in one cycle. The segment between the two
pass-through stations carries repeaters only.

.. list-table::
   :header-rows: 1
   :widths: 16 12 26 18 16 12

   * - bus
     - width
     - from, to
     - stations
     - layers
     - routed length, worst segment slack
   * - pass-through
     - 529
     - west edge to east edge
     - 2, at the edges
     - M6 over the south band
     - first routed run
   * - node input bus
     - 4 × 32 + 20
     - east edge to each node, lanes end at their node
     - one at each node boundary
     - M4 in the free band
     - first routed run
   * - pivot request
     - about 80
     - each node to the head
     - one at mid-block
     - M4, M6
     - first routed run
   * - pivot broadcast
     - about 80
     - head to all nodes
     - one at mid-block
     - M4, M6
     - first routed run
   * - chain links
     - about 80 each way
     - each node to its neighbours
     - none
     - M4, M5
     - first routed run
   * - return path
     - about 80 each way
     - node 3 to node 0 and back
     - one at mid-block
     - M6 north of the pass-through
     - first routed run
   * - estimate gather
     - 4 × 32 + 10
     - each node to the west edge, lanes start at their node
     - one at each node boundary
     - M4 in the free band
     - first routed run

Routed lengths and the worst slack of each segment are entered from the first routed run
and updated from the sign-off run. No route has been made yet.

At the cut between nodes 1 and 2 the buses other than the pass-through need about 640
wires (84 node input, 160 pivot, 160 chain link, 160 return path, 74 gather). The M4
band offers about 790 tracks and M6 north of the pass-through about 880.

Power grid and IR drop
======================

Standard cells are fed by M1 and M2 rails, with straps on M5 and M7, a mesh of M8 and
M9, and the block's supply pins on M9. M6 carries no straps, only the via pads between M5
and M7, to keep its tracks for the pass-through and the return path. The macros' supply
pins on M4 are reached from the M5 straps that cross them.

Static IR drop must stay within 3% on each rail, 18.9 mV at 0.63 V. The macros are taken
at 5 mW for each 256×64 macro and 3 mW for each smaller one, accessed in each cycle.

================================  ======  ===========  ==========
macros                            count   mW each      mW
================================  ======  ===========  ==========
``fakeram_256x64``                4       5            20
``fakeram7_128x64``               4       3            12
``fakeram7_256x32``               8       3            24
total                                                  56
================================  ======  ===========  ==========

At 0.63 V the macros draw about 89 mA. The standard-cell power follows from the
activity of the sustained run and has not been measured yet.

Threshold voltages
==================

SLVT cells may make up at most 28% of the cell count. LVT cells are not restricted. The
split is reported from the first synthesis and from each routed run.
