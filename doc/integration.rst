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
pins are placed on the south edge. The positions are those of run P6.

Budgets count from the mean clock arrival at the block's registers. The chip's clock
tree must therefore deliver ``clk`` and ``hclk`` to the block's pins earlier by the
block's insertion delay, about 300 ps for ``clk`` and 70 ps for ``hclk`` in the trial
route R1, to be fixed by the final layout.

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
P6. Chains 0 to 30 are on ``clk`` and chain 31 on ``hclk``. ``scan_en`` must be held at 0
in functional mode. In shift it also opens every clock gate of the block.

State of the block
==================

The block is placed but not routed. The figures below come from synthesis run S2 and
placement run P6.

==============================  ==================================================
item                            value
==============================  ==================================================
die                             324.0 × 129.6 um
core                            319.68 × 125.28 um
cells after synthesis           79,953, of which 803 are clock gates
flip-flops                      20,394, of which 20,392 are in the scan chains
placed instances                93,369, taps and buffers included
SRAM macros                     16
utilization                     52.4% at the floorplan, 54% after placement
worst setup slack at SS         +29.5 ps with ideal clocks, no negative slack
minimum period                  970.6 ps for ``clk``, 1,910 ps for ``hclk``
worst hold slack                -9.3 ps with ideal clocks, from ``pass_in_data``
                                to the west pass-through station
==============================  ==================================================

A first trial through the clock tree, routing and GDS (run R1) gave a ``clk`` insertion
delay of 274 to 322 ps at the registers (slow corner) and met setup in every mode and
corner of the sign-off run, at worst +43.9 ps. Hold is not met yet (-56.4 ps at SS,
-35.7 ps at FF, on input-port and scan-input paths), the static drop is 4.14% on VDD and
5.30% on VSS against 3%, and the block is not signed off.

Hand-off views
==============

None of the views has been built yet, and the repository has no make target for them
yet. The block will be delivered with the views below, built from the repository and not
stored in it.

==============  ================================================================
view            contents
==============  ================================================================
GDS             the block's layout, macros merged
LEF             abstract with outline, pins, blockages and supply pins on M9
Liberty         timing model of the block at the sign-off corners
netlist         the final Verilog netlist, with scan chains stitched
SPEF            parasitics extracted from the final layout
SDC             the block's constraints by mode (``func`` and ``shift``)
bus plan        the long-bus table of the Ruhr-DET Specification, section
                "Long buses", with routed lengths and segment slacks
==============  ================================================================

The SRAM macros have typical timing views only, so the Liberty figures that rest on them
are estimates.

Power and IR drop
=================

The supply pins are on M9. The block's grid must keep the static drop within 3% on each
rail, measured from the block's M9 pins, with 5 mW for each 256×64 macro and 3 mW for
each smaller one. The analysis feeds the grid at bump sites on a 43.2 um checkerboard,
twice the M9 strap pitch. The drop has not been measured yet, because it needs a routed
layout. This 3% is the block's share. The drop in the chip's grid up to the block's pins
adds to it, and the chip's budget must hold both together.
