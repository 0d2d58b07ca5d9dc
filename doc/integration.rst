============================
Ruhr-DET Integration Notes
============================

Ruhr-DET is delivered as a hard block with an outline of 324.0 × 129.6 um (2.5:1, long
side west to east). It sits between the Gram block on its east and the demapper on its
west, and carries the FFT cluster's antenna-sample bus across from west to east. The
ports, registers and stream rules are defined in the Ruhr-DET Interface Specification,
and the arithmetic, floorplan and bus plan in the Ruhr-DET Specification.

Ports and edges
===============

==========  =========================================  ==========  =====================
edge        interface                                  clock       budget outside
==========  =========================================  ==========  =====================
east        Gram stream, matched-filter stream         ``clk``     400 ps
east        pass-through output                        ``clk``     500 ps
west        estimate stream                            ``clk``     450 ps
west        pass-through input                         ``clk``     500 ps
north       AHB-Lite slave, ``hresetn``                ``hclk``    800 ps
north       ``clk``, ``hclk``, ``rst_n``, scan
==========  =========================================  ==========  =====================

The pins on the west and east edges are on M4, and those on the north edge on M5. No
pins are placed on the south edge. The positions are fixed by the RTL freeze (Ruhr-DET
Specification, section "RTL freeze"). Every switching port has a buffer next to its pin.

Budgets count from the mean clock arrival at the block's registers. The chip's clock
tree must therefore deliver ``clk`` and ``hclk`` to the block's pins earlier by the
block's insertion delay. In runs R3 and R4 the mean arrival at the registers is 283.6 ps for
``clk`` and 68.6 ps for ``hclk`` at the slow corner, and 165.9 ps and 39.4 ps at the fast
corner (``make clock-report``).

``ahb_hwdata`` and ``hresetn`` reach ``ahb_hreadyout`` and ``ahb_hresp`` in the same
cycle through about 240 ps of logic, so the fabric must keep to the AHB-Lite budgets of
800 ps on both sides.

Clocks
======

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz. The block treats them as asynchronous
and crosses between them only through its synchronizers and four-phase handshakes.
No phase relation is needed, even where the chip derives both clocks from one source.
The ``clk`` period must be below 4/3 of the ``hclk`` period, because the configuration
crossing relies on it after a fabric reset. In scan shift both clocks run at 100 MHz.

Resets
======

``rst_n`` is the core reset. It must be the same reset that the Gram block and the
demapper receive, asserted and released with them, because the three streams can only
restart together at a block boundary. Assertion is asynchronous, and the release is
synchronized inside the block. Note that ``gram_ready``, ``mf_ready`` and
``estimate_valid`` are forced low combinationally while ``rst_n`` is low.

``hresetn`` is the fabric reset and must be released on an ``hclk`` edge, as AHB-Lite
requires, because it is used without a synchronizer. The two resets can be applied in any
order. After ``rst_n`` is released, the stream ports open only once the register file has
sent its configuration, which needs ``hclk`` running and ``hresetn`` high. The delay
depends on the phase of the two clocks and is not bounded by the specification. A COMMIT written during a
core reset is held and applies after it.

Streams
=======

The Gram block and the demapper must keep to the following contract.

- The Gram matrix and the matched-filter vectors of a block are sent on separate
  streams. The slice pairs them by order, so both streams must carry the same blocks in
  the same order.
- A block has K × ⌈K/4⌉ Gram beats and B × ⌈K/4⌉ matched-filter beats for the K and B
  that apply to it. The last flags must match these counts. A mismatch only sets a
  framing error bit, and the block is still solved.
- The Gram source must never wait for matched-filter beats to be accepted, because the
  slice takes a block's first matched-filter beat only after that block's Gram matrix has
  started.
- ``gram_exponent`` and ``mf_exponent`` must be constant over a block.
- The demapper may hold ``estimate_ready`` low for any time. The slice then stops
  taking input once its buffers are full, and no result changes.

Pass-through
============

The pass-through carries ``pass_in_data[511:0]``, ``pass_in_tag[15:0]`` and
``pass_in_valid`` to the matching ``pass_out`` ports with a latency of exactly two
``clk`` cycles. It has no logic, no reset and no enable, and it is not affected by
``rst_n`` or ``hresetn``. The FFT cluster must therefore keep ``pass_in_valid`` low
while it is in reset, and the Gram block must ignore ``pass_out_valid``
for the first two cycles after ``clk`` starts. In scan shift the stations are part of
the scan chains, and the outputs carry scan data.

Changing K and B
================

The register file comes out of a fabric reset with K = 16 and B = 144 and sends them to
the core by itself. Software changes the sizes as follows.

1. Write LAYERS (offset 0x00) with K and BLOCK_SIZE (offset 0x04) with B. An ERROR
   response means that the value is out of range and the old one is kept.
2. Write 1 to COMMIT (offset 0x08).
3. Poll STATUS (offset 0x0C) until bit 1 (COMMIT_PENDING) reads 0.

The new pair applies to every Gram matrix whose first beat is sent after step 3. The
Gram block must not start a matrix that needs the new sizes before then. Sticky errors
are read from ERRORS (offset 0x10) and cleared by writing 1 to their bits.

Scan
====

The block has 32 scan chains of at most 800 flip-flops, and the longest holds 656 in run
R3. Chains 0 to 30 are on ``clk`` and chain 31 on ``hclk``. ``scan_en`` must be held at 0
in functional mode. In shift it also opens every clock gate of the block.

State of the block
==================

The block is signed off. The figures below come from the sign-off run on the routed
layout R4, at SS with 5% OCV unless another corner is named.

==============================  ==================================================
item                            value
==============================  ==================================================
die                             324.0 × 129.6 um
core                            319.68 × 125.28 um
cells after synthesis           79,937, of which 803 are clock gates
flip-flops                      20,394, of which 20,392 are in the scan chains
placed instances                101,273 logic cells and 16 SRAM macros, fill and
                                taps apart
utilization                     52.4% at the floorplan, 57.1% routed
worst setup slack               +47.3 ps at SS, every mode and corner met
worst hold slack                +9.1 ps at FF, +24.3 ps at SS
clock insertion, ``clk``        267.9 to 307.6 ps at SS, 39.6 ps of skew
static IR drop                  1.87% on VDD, 2.75% on VSS
power                           114.4 mW at SS on the workload run
==============================  ==================================================

A hold ECO on the routed database gave every endpoint that held by less than 10 ps at
FF in the flow's own timing a delay cell, 48 in all, every one on a scan link, so that
the block keeps some margin for flat timing at the top. The chip must still not deliver
``scan_in`` earlier than the minimum external delay of 0 from the mean ``clk`` arrival.

The scan pins on the north edge come within 11 nm of the die edge on M5, so a
neighbour that abuts the north edge must keep its metal clear of it.

Hand-off views
==============

``make views`` writes the views below into ``build/views/`` from the finished layout. They
are built from the repository and not stored in it. Each corner's timing model and
parasitics are written in a session of their own, with only that corner's libraries
loaded.

======================================  ================================================
file                                    contents
======================================  ================================================
``ruhr_det.gds``                        the layout, SRAM outlines only (the kit's SRAMs
                                        have no layout)
``ruhr_det.lef``                        abstract: outline, pins, blockages on M1 to M9
                                        over the whole die, supply pins on M9
``ruhr_det.v``                          the routed netlist with the scan chains, without
                                        fill, tap and decap cells
``ruhr_det.sdc``,                       constraints of ``func`` and ``shift``, written
``ruhr_det_shift.sdc``                  after the routed clock tree
``ruhr_det_slow.lib``,                  timing models at SS and FF in ``func``
``ruhr_det_fast.lib``
``ruhr_det_slow.spef``,                 parasitics of the routed layout
``ruhr_det_fast.spef``
======================================  ================================================

The bus plan is the Routed Bus Plan, written by ``make bus-plan`` from the same layout and
the parasitics of the sign-off run.

The timing models are written from the ``func`` constraints without the input driving
cell, so that the chip's own drivers count once. They carry no OCV derate, which the
chip applies itself. The early figures stand in timing groups of their own, which the
chip's timer must read. The clock crossings' exceptions are left out of the models, and
the ports of each domain are checked against their own clock only. The models have no
``scan_en`` arcs, because ``scan_en`` is held at 0 in ``func``. In run R3 the clock to
``estimate_valid`` with 4 fF is 440.5 to 466.8 ps at SS and 248.5 to 262.7 ps at FF. The
models contain combinational arcs from ``ahb_hwdata`` and ``hresetn`` to
``ahb_hreadyout`` and ``ahb_hresp``, and from ``rst_n`` to ``gram_ready``, ``mf_ready``
and ``estimate_valid``, which the chip must budget.

The kit's extraction rules hold one model, so both SPEF files come from the same
extraction. The SRAM macros have typical timing views only, so the Liberty figures that
rest on them are estimates.

Power and IR drop
=================

The supply pins are the block's M9 straps, 1.8 um wide every 10.8 um with VDD and VSS
alternating. The chip connects to them from above, and no chip signal may cross the block
on any layer. The block's drop is analysed with the supply fed at 24 bumps on a 43.2 um
checkerboard, eight columns by three rows centred on the die. The bump positions are the
``power.sources`` of the sign-off configuration, and the chip must feed the block at
those positions or closer. The limit of 3% on each rail, with 5 mW for each 256×64 macro
and 3 mW for each smaller one, is the block's share. The drop in the chip's grid up to
the bumps adds to it, and the chip's budget must hold both together.
