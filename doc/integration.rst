============================
Ruhr-DET Integration Notes
============================

Ruhr-DET is delivered as a hard block with an outline of 324.0 × 129.6 um (2.5:1, long
side west to east). It sits between the Gram block on its east and the demapper on its
west, and carries the FFT cluster's antenna-sample bus across from west to east. The
ports, registers and stream rules are defined in the Ruhr-DET Interface Specification,
and the arithmetic, floorplan and bus plan in the Ruhr-DET Specification. The block is planned
at about 50,000 standard cells and 16 SRAM macros, and release 1.2 has 71,662 cells after
synthesis (run K1).

Changes for integration in release 1.2
======================================

Release 1.2 is release 1.1 with spare cells in its base layers and a read-only REVISION
register, which a metal-only ECO added on that base (Runs, record "S6 to S9, B1, B2, K1"). For
the chip:

- REVISION at offset 0x1C reads 0x0000_0102: bits 15 to 8 give the major release (1) and bits
  7 to 0 the minor one (2). A write to it gets ERROR. In releases 1.0 and 1.1 every transfer to
  0x1C gets ERROR, so software tells the releases apart by a read of 0x1C. ID is unchanged, and
  the offsets from 0x20 up stay unmapped (Ruhr-DET Interface Specification, section "Registers").
- The base layers hold 880 spare cells in 44 islands for later metal-only changes (section
  "Metal-only changes"). Their inputs are tied, their outputs open, and their 88 flip-flops are
  clocked by ``clk`` and stay out of the scan chains.
- Nothing changes at the pins or the outline. The base's frozen check against release 1.0 placed
  again from its commit, and the ECO's frozen check against the base, found no change of the
  pins, the pin order or the outline, so the abstract of release 1.0 stays valid.
- The GDS, the netlist, the parasitics and the timing models are new and replace those of
  release 1.1. The port budgets, the arcs and the ports without an arc are the same, and the
  abstract that ``make views`` writes (``ruhr_det.lef``) is byte for byte that of release 1.1 (V4
  against R5).
- The clock arrives about 13 ps later at the registers (section "Clocks"), so the chip's clock
  tree must be balanced again against the new timing models.
- The scan chains keep their count, lengths and polarities, but not the order of their
  flip-flops, so the chip's test patterns must be written again (section "Scan").
- The power of the workload run stays at 108.8 mW and its energy at 5,488 nJ (5,486 nJ in release
  1.1). The static IR drop is 1.70% on VDD and 2.36% on VSS.

Unless another run is named, the figures in these notes come from the ECO's layout K1 of release
1.2, from its whole sign-off run, or from the release runs V4 and V6, which rebuilt the same layout
from clean checkouts (V6 of the release commit) and wrote the hand-off views from it. Older figures
name their run: R5 is the layout of release 1.1 and R4 that of release 1.0.

Changes for integration in release 1.1
======================================

Release 1.1 takes area and energy out of the standard cells of release 1.0 (Runs, record "C1,
C2, E1 to E4, R5"). For the chip:

- Nothing changes at the pins or the outline. The die, the pin table below, the pin layers and
  the supply straps are those of release 1.0, which the sign-off command's frozen check shows
  against a placement of release 1.0 rebuilt from its commit (``pins``, ``pin_order``,
  ``outline``). The abstract (``ruhr_det.lef``) of release 1.0 stays valid.
- The timing models, the netlist, the parasitics and the mode constraints are new and replace
  those of release 1.0. The port budgets, the arcs and the ports without an arc are the same.
- The power of the workload run falls from 114.4 mW to 108.8 mW, and the energy from 5,768 nJ
  to 5,486 nJ. The block's static IR drop falls to 1.70% on VDD and 2.37% on VSS, and the chip
  keeps the shares of the drop that section "Power and IR drop" gives.
- The clock arrives about 17 ps earlier at the registers (section "Clocks"), so the chip's clock
  tree must be balanced again against the new timing models.
- The scan chains keep their count, ports and limit, but their lengths and polarities change
  (section "Scan").

Figures of release 1.1 come from layout R5, its whole sign-off run and its hand-off views, and
figures of release 1.0 from layout R4 and its runs (R4 and V2).

Metal-only changes
==================

A later fix that the spare cells can hold is made as release 1.2 made the REVISION register, on
the finished database of the release and with new metal masks only. The make targets named here
are those of the release commit ``33369de``, where that ECO runs. The main tree has since taken
REVISION into its RTL and keeps the ECO's patch and scripts as the worked example, outside its
build.

1. The change to the RTL and to the testbench is a patch in ``eco/``. ``make eco-copy`` copies the
   tree to ``build/eco/src`` and applies it, and ``make eco-unit-tests``, ``make eco-bench`` and
   ``make eco-synth`` run the unit benches, the testbench and synthesis on that copy. The
   released tree's RTL, testbench and scripts stay as they are, so that make rebuilds its
   database.
2. ``doc/spare_cell_map.tsv`` lists every spare cell with its cell, place and island (written by
   ``make spare-map`` from the placed design). Each island holds three INVx1, two each of
   NAND2x1, NOR2x1, AND2x2 and OR2x2, one each of AOI22x1, OAI22x1, XOR2x2, BUFx2 and AO22x1, two
   SDFHx1, and a TIEHIx1 and a TIELOx1. Every input of an island is on its tie-low net.
3. A script on the finished database, run by make as a stage of its own, takes the gates from
   the islands nearest the logic that changes, moves their inputs from the tie-low net to the
   nets of the change, routes only the changed nets again, and extracts and times the block.
   ``flow/eco_revision.tcl`` (``make eco-final``) is the pattern: it writes its database as a
   flow variant of its own, whose final stage writes the GDS, the netlist and the parasitics.
4. The change has its own sign-off configuration with the block's limits, the patched copy's
   RTL and bench, and a ``[frozen]`` table against the finished base that keeps ``base_layers``,
   ``pins``, ``pin_order`` and ``outline`` (``signoff/ruhr_det_eco.toml``). Its equivalence and RTL
   checks compare the ECO's netlist with the synthesis of the patched RTL and with that RTL, so
   ``make eco-equivalence`` proves the pair first.

No cell is added, removed or moved. The REVISION register took 22 of the 880 spare cells, all
from the four islands nearest the register file (27, 37, 38 and 39), and changed 52 nets (run
K1). The islands of the control plane below the north edge (33 to 43) keep 199 of their 220
cells.

Hand-off views
==============

``make views`` writes the views into ``build/views/`` from the routed database of the
finished layout (``VIEWS_DIR`` and ``VIEWS_RESULTS`` name another folder or database).
They are built from the repository and not stored in it. Each corner's timing model and
parasitics are written in a separate session with only that corner's libraries
loaded, because with several corners loaded the fast model takes the slow corner's
clock-to-output delays and hides hold misses at the top.

==================================  =========================================================
file                                contents
==================================  =========================================================
``ruhr_det.gds``                    the layout, with each SRAM macro as a reference to an
                                    empty cell of the macro's name
``ruhr_det_empty_cells.txt``        the cells of the GDS that have no layout here, with their
                                    references from the top cell
``ruhr_det.lef``                    abstract: outline, signal pins on M4 and M5, obstructions
                                    over the whole die on M1 to M8, supply pins on M9
``ruhr_det.v``                      the routed netlist with the scan chains, without fill,
                                    tap and decap cells
``ruhr_det.sdc``,                   constraints of the ``func`` and ``shift`` modes, written
``ruhr_det_shift.sdc``              after the routed clock tree
``ruhr_det_slow.lib``,              timing models at SS (0.63 V, 100 C) and FF, written in
``ruhr_det_fast.lib``               ``func``
``ruhr_det_slow.spef``,             parasitics of the routed layout
``ruhr_det_fast.spef``
==================================  =========================================================

The GDS holds no layout for the 16 SRAM macros. The platform gives them as abstracts
(LEF and a typical Liberty view) only, so each instance is a reference to an empty cell
of the macro's name, which integration fills when it merges the memories' layout. The
R5 views list these cells, as the R4 views did:

===================  ==========
cell                 references
===================  ==========
``fakeram_256x64``   4
``fakeram7_128x64``  4
``fakeram7_256x32``  8
===================  ==========

No other cell of the GDS is empty. The sign-off DRC and LVS ran on this GDS with the
memories as empty cells.

The kit's extraction rules hold one model, so both SPEF files are extracted with the same
rules and hold the same parasitics.

The mode constraints are those of the sign-off modes. Their port delays count from the
mean clock arrival at the registers and name a register clock pin as the reference
(``-reference_pin``, an OpenSTA extension). They keep the input driving cell
(``BUFx2_ASAP7_75t_L``) and the 4 fF output load of the specification's port budgets.

The SRAM macros have typical timing views only. In R4 no timed path from an input port or
to an output port passes through an SRAM pin (``report_checks`` through every SRAM pin at
SS, with the constraints of the timing models), so the setup, hold and clock-to-output
arcs of the models do not depend on them. This was checked on R4 and not repeated on R5. The following figures do:

- the minimum period of ``clk`` in the timing models,
- the block's internal setup and hold slack on paths into and out of the SRAMs, which
  sign-off derates by 10% instead of 5%,
- the block's power and its IR drop, for which the SRAMs are taken at 5 mW for each
  256×64 macro and 3 mW for each smaller one.

``make views`` checks what it writes and fails on any miss. It compares the pins of the
abstract and of both timing models with the ports of the netlist, checks every pin
against the edge and layer of its interface, the obstructions and the supply pins,
compares the arcs of each model with those listed under "Timing models", checks that the
models were written in ``func`` without a driving cell and that the fast model is faster,
and compares the empty cells of the GDS with the macros of the routed database. It also
compares the pin table of these notes with the abstract. ``make views-check`` runs the
same checks on a folder of views written elsewhere. The R4 and the R5 views pass all of them. The
SPEF files are checked only for being written, and the mode constraints only for their
case analysis on ``scan_en``. The abstract is not compared with the GDS here.

Pins
====

The estimate stream and the pass-through input have their pins on the west edge, the
Gram and matched-filter streams and the pass-through output on the east edge, all on
M4. AHB-Lite, clocks, resets and scan have their pins on the north edge on M5. No pins
are placed on the south edge. The pins stand on every second track of their layer
(0.096 um apart), each 0.192 um deep from the die edge, and their positions are fixed by
the RTL freeze (Ruhr-DET Specification, section "RTL freeze"). Every switching port has a
buffer next to its pin.

The table is written by ``make pin-table`` from the abstract of R4, and ``make views`` found
the abstract of R5 equal to it. Positions are the
centres of the pins, in um from the die's south edge on the west and east edges and from
its west edge on the north edge. The supply rows give the centre lines of the M9 straps,
in um from the west edge.

.. pin table from the abstract, written by make pin-table

=====  =====  ==========================  ====  ==========  =========  ==========
edge   layer  ports                       pins  first (um)  last (um)  pitch (um)
=====  =====  ==========================  ====  ==========  =========  ==========
west   M4     ``pass_in_data[511:0]``     512   2.220       51.276     0.096
west   M4     ``pass_in_tag[15:0]``       16    51.372      52.812     0.096
west   M4     ``pass_in_valid``           1     52.908      52.908
west   M4     ``estimate_data[127:0]``    128   60.924      73.116     0.096
west   M4     ``estimate_exponent[7:0]``  8     73.212      73.884     0.096
west   M4     ``estimate_last``           1     73.980      73.980
west   M4     ``estimate_ready``          1     74.076      74.076
west   M4     ``estimate_valid``          1     74.172      74.172
east   M4     ``pass_out_data[511:0]``    512   2.220       51.276     0.096
east   M4     ``pass_out_tag[15:0]``      16    51.372      52.812     0.096
east   M4     ``pass_out_valid``          1     52.908      52.908
east   M4     ``gram_data[127:0]``        128   56.940      69.132     0.096
east   M4     ``gram_exponent[7:0]``      8     69.228      69.900     0.096
east   M4     ``gram_last``               1     69.996      69.996
east   M4     ``gram_ready``              1     70.092      70.092
east   M4     ``gram_valid``              1     70.188      70.188
east   M4     ``mf_data[127:0]``          128   72.204      84.396     0.096
east   M4     ``mf_exponent[7:0]``        8     84.492      85.164     0.096
east   M4     ``mf_last``                 1     85.260      85.260
east   M4     ``mf_ready``                1     85.356      85.356
east   M4     ``mf_valid``                1     85.452      85.452
north  M5     ``scan_en``                 1     151.596     151.596
north  M5     ``scan_in[31:0]``           32    151.692     154.668    0.096
north  M5     ``scan_out[31:0]``          32    154.764     157.740    0.096
north  M5     ``hclk``                    1     159.852     159.852
north  M5     ``hresetn``                 1     159.948     159.948
north  M5     ``clk``                     1     162.012     162.012
north  M5     ``rst_n``                   1     163.020     163.020
north  M5     ``ahb_haddr[31:0]``         32    165.036     168.012    0.096
north  M5     ``ahb_hburst[2:0]``         3     168.108     168.300    0.096
north  M5     ``ahb_hprot[3:0]``          4     168.396     168.684    0.096
north  M5     ``ahb_hrdata[31:0]``        32    168.780     171.756    0.096
north  M5     ``ahb_hready``              1     171.852     171.852
north  M5     ``ahb_hreadyout``           1     171.948     171.948
north  M5     ``ahb_hresp``               1     172.044     172.044
north  M5     ``ahb_hsel``                1     172.140     172.140
north  M5     ``ahb_hsize[2:0]``          3     172.236     172.428    0.096
north  M5     ``ahb_htrans[1:0]``         2     172.524     172.620    0.096
north  M5     ``ahb_hwdata[31:0]``        32    172.716     175.692    0.096
north  M5     ``ahb_hwrite``              1     175.788     175.788
top    M9     ``VDD``                     30    8.460       321.660    10.800
top    M9     ``VSS``                     30    3.060       316.260    10.800
=====  =====  ==========================  ====  ==========  =========  ==========

.. end of the pin table

The pass-through pins stand at equal heights on both edges, so that the FFT cluster's bus
continues straight across. The scan pins on the north edge come within 11 nm of the die
edge on M5, so a neighbour that abuts the north edge must keep its metal clear of it.

Clocks
======

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz. The ``clk`` pin stands at the middle
of the north edge, so that the clock trunk reaches the west and east port registers with
equal delay, and ``hclk`` 2.16 um west of it. The block treats the two clocks as
asynchronous and crosses between them only through its synchronizers and four-phase
handshakes. No phase relation is needed, even where the chip derives both clocks from
one source. The ``clk`` period must be below 6/5 of the ``hclk`` period, because the
configuration crossing relies on it after a fabric reset (Ruhr-DET Interface
Specification, section "Resets"). Either clock may run below its rated frequency while this
ratio holds. In scan shift both clocks run at 100 MHz.

The budgets count from the mean clock arrival at the block's registers, so the chip's
clock tree must deliver ``clk`` and ``hclk`` to the block's pins earlier by the block's
insertion delay.

=====================================  ==============  ==============  ==============  ==============  =======================
figure                                 V6, SS (ps)     V6, FF (ps)     R5, SS (ps)     R5, FF (ps)     source
=====================================  ==============  ==============  ==============  ==============  =======================
``clk`` mean arrival at registers      280.0           163.0           266.9           157.9           ``make clock-report``
``clk`` arrival, earliest to latest    264.4 to 294.1  152.7 to 171.6  251.6 to 284.1  147.4 to 170.8  ``make clock-report``
``hclk`` mean arrival at registers     76.5            45.7            68.0            39.7            ``make clock-report``
``clk`` tree path in the model         249.0 to 294.3  146.0 to 171.2  232.3 to 280.1  137.6 to 168.9  timing models
``hclk`` tree path in the model        51.9 to 56.2    34.0 to 37.5    50.7 to 55.4    31.2 to 34.4    timing models
=====================================  ==============  ==============  ==============  ==============  =======================

V6 is the release run of release 1.2, on the ECO's layout (V4 gave the same clock report), and R5
the layout of release 1.1. The tree paths are the models' minimum and maximum clock tree path of
the rising edge at a clock transition of 0, without a derate: the first entry of the ``cell_rise``
table of the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs in
``ruhr_det_slow.lib`` and ``ruhr_det_fast.lib`` of V6, each written in a session of its own corner.
The chip's clock tree must be balanced again for release 1.2, whose ``clk`` arrives about 13 ps later on average at SS than in release 1.1, on
a tree built anew for the new placement with the spare flip-flops among its sinks. The west and
east port registers are 7.2 ps apart at SS.

Resets
======

``rst_n`` is the core reset. It must be the same reset that the Gram block and the
demapper receive, asserted and released with them, because the three streams can only
restart together at a block boundary. Assertion is asynchronous, and the release is
synchronized inside the block. ``rst_n`` must stay low for at least one ``clk`` period.
Note that ``gram_ready``, ``mf_ready`` and ``estimate_valid`` are forced low
combinationally while ``rst_n`` is low. The path from
``rst_n`` to its endpoints inside the block, these handshakes included, is bounded to
1,000 ps, and it has no hold check.

``hresetn`` is the fabric reset and must be released on an ``hclk`` edge, as AHB-Lite
requires, because it is used without a synchronizer. It is timed like the AHB-Lite
inputs. The two resets can be applied in any order. At power-up ``hresetn`` must stay low
until three ``hclk`` cycles after the first ``clk`` edge at which ``rst_n`` is low. A later
fabric reset needs one ``hclk`` cycle. After ``rst_n`` is released, the
stream ports open only once the register file has sent its configuration, which needs
``hclk`` running and ``hresetn`` high. The delay depends on the phase of the two clocks
and is not bounded by the specification. A COMMIT written during a core reset is held and
applies after it.

Port budgets
============

A budget is the external delay at a port, counted from the mean clock arrival at the
block's registers. The minimum external delay is 0 at every port.

==========  =========================================  ==========  =====================
edge        interface                                  clock       budget outside
==========  =========================================  ==========  =====================
east        Gram stream, matched-filter stream         ``clk``     400 ps
east        pass-through output                        ``clk``     500 ps
west        estimate stream                            ``clk``     450 ps
west        pass-through input                         ``clk``     500 ps
north       AHB-Lite slave, ``hresetn``                ``hclk``    800 ps
north       scan chains 0 to 30, ``scan_en``           ``clk``     400 ps in ``func``,
                                                                   4,000 ps in ``shift``
north       scan chain 31, ``scan_en``                 ``hclk``    400 ps in ``func``,
                                                                   4,000 ps in ``shift``
==========  =========================================  ==========  =====================

``ahb_hwdata`` and ``hresetn`` reach ``ahb_hreadyout`` and ``ahb_hresp`` in the same
cycle through about 240 ps of logic, so the fabric must keep to the AHB-Lite budgets of
800 ps on both sides. The chip must not deliver ``scan_in`` earlier than the minimum
external delay of 0 from the mean ``clk`` arrival.

Timing models
=============

The timing models are written from the ``func`` constraints without the input driving
cell, so that the chip's own drivers count once. Each model has one cell,
``ruhr_det``, with these arcs:

- setup and hold checks at every timed input, against its own clock,
- a clock-to-output arc at every timed output, from its own clock,
- a setup check from ``clk`` at ``rst_n``, which stands for the 1,000 ps bound, and no
  hold check there,
- combinational arcs from ``rst_n`` to ``gram_ready``, ``mf_ready`` and
  ``estimate_valid``, and from ``ahb_hwdata`` and ``hresetn`` to ``ahb_hreadyout`` and
  ``ahb_hresp``, which the chip must budget,
- the minimum and maximum clock tree path, minimum period and minimum pulse width at
  ``clk`` and ``hclk``.

Ports of the AHB-Lite slave, ``hresetn`` and scan chain 31 are timed against ``hclk``,
and all others against ``clk``. 40 ports have no arc:

==================================================  ====================================
ports                                               reason
==================================================  ====================================
``scan_en``                                         held at 0 in ``func``
``ahb_haddr[31:12]``, ``ahb_htrans[0]``,            ignored by the register file
``ahb_hburst``, ``ahb_hprot``
``ahb_hrdata`` bits 16, 17, 19 to 21, 23, 24, 26,   no register sets them, so they read
27, 29 and 31                                       as 0
==================================================  ====================================

Setup and hold checks include the block's own 5% derate on its internal paths. The
clock-to-output, combinational and clock tree path delays carry no derate, so the chip
applies its own OCV to them. No arc includes a clock uncertainty.
The early figures stand in timing groups of their own (with an ``sdf_cond``), which the
chip's timer must read. The clock crossings' exceptions are left out of the models, and
the ports of each domain are checked against their own clock only.

The clock to ``estimate_valid`` with 4 fF is 371.7 to 396.0 ps at SS and 216.4 to
229.3 ps at FF in the models of release 1.1 (R5), and was 440.5 to 466.8 ps and 248.5 to
262.7 ps in those of release 1.0 (R4).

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

Between its two stations the bus runs on M6 over the south rows, with jogs on M7. The
stations stand in columns 8.1 um wide at the west and east edges of the core, reaching
from the core's south edge to about 54 um from the die's south edge, just above the
highest pass-through pin. Over that height M6 offers 758 tracks free of the supply stacks,
and the 529 nets take 70% of them (in the placement log of R4). In the Routed
Bus Plan of R4 the middle 80% of the bus's M6 wire lies between 4 and 49 um from the
die's south edge (see the Routed Bus Plan for R5's figures). North of it the return path uses M6 and M7 as well.

The abstract covers M1 to M8 over the whole die, so the chip must route nothing across
the block and must place no fill in it. Above all, the M6 and M7 tracks over the south
band, from the core's south edge to about 54 um, must be left to the pass-through,
because it already fills 70% of the free M6 tracks there. The FFT cluster's bus must
reach the west pins and leave the east pins on M4 at the heights in the pin table.

Changing K and B
================

The register file comes out of a fabric reset with K = 16 and B = 144 and sends them to
the core by itself. Software changes the sizes as follows.

1. Write LAYERS (offset 0x00) with K and BLOCK_SIZE (offset 0x04) with B. An ERROR
   response means that the value is out of range (K from 1 to 16, B from 1 to 144) and
   the old one is kept.
2. Write 1 to COMMIT (offset 0x08).
3. Poll STATUS (offset 0x0C) until bit 1 (COMMIT_PENDING) reads 0. ACTIVE (offset 0x14)
   then shows the new pair.

Every Gram matrix whose first beat is accepted after COMMIT_PENDING has cleared uses the
new pair. A matrix that starts while it is set gets either the old or the new pair, never
K from one and B from the other, so the Gram block must not start a matrix that needs the
new sizes before step 3 has ended. A COMMIT written while COMMIT_PENDING is set gets ERROR
and sends nothing. Sticky errors are read from ERRORS (offset 0x10) and cleared by
writing 1 to their bits.

Scan
====

The block has 32 scan chains of at most 800 flip-flops, which hold all 19,698 scan
flip-flops of releases 1.1 and 1.2 (20,392 in release 1.0). Only the two flip-flops of the reset
synchronizer and the 88 spare flip-flops of release 1.2, whose inputs are tied, stay out of them. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
``scan_en`` must be held at 0 in functional mode. In shift it also opens every clock gate of
the block.

=========  ==========  ============  ================================
chains     clock       flip-flops    ``scan_out`` against ``scan_in``
=========  ==========  ============  ================================
0 to 23    ``clk``     633 each      inverted
24 to 30   ``clk``     632 each      true
31         ``hclk``    82            true
=========  ==========  ============  ================================

The lengths and polarities come from the chain file of R5, which the layout flow writes
beside its results (``scan_chains.tsv``) with every link in order. Release 1.2 (B2) keeps the
lengths and polarities, but the flip-flops stand in another order in 17,050 of the 19,730 lines of
its chain file, because the logic is placed around the spare islands and several registers carry
slang's names, so the chip's test patterns must be written again for release 1.2. Every link of ASAP7's
scan flip-flop inverts, so a chain of odd length gives its data out inverted. In release
1.0 (R4) chains 0 to 4 held 656 flip-flops and chains 5 to 30 held 655, so the chip's test
patterns must be written again for release 1.1. ``make scan-shift`` traced every link of the
routed netlist and shifted all chains in simulation.

Power and IR drop
=================

The supply pins are the block's M9 straps, 1.8 um wide every 10.8 um with VDD and VSS
alternating, 30 of each (see the pin table). The chip connects to them from above. The
block's drop is analysed with the supply fed at 24 bumps on a 43.2 um checkerboard, eight
columns by three rows centred on the die, each feeding the strap of its own rail at four
points. The points are the ``power.sources`` of the sign-off configuration, and the chip
must feed the block at those positions or closer.

The static IR drop limit is 3% on each rail (18.9 mV at 0.63 V) for the chip and the
block together, because the drop in the chip's grid up to the feed points and the drop
inside the block add. The block takes the share that it measured, and the chip keeps
the rest for its own grid, package and bumps up to the feed points:

======  =====================  =====================  =====================  ===================
rail    block, R5 sign-off     block, R4 sign-off     chip, at most          limit
======  =====================  =====================  =====================  ===================
VDD     1.70% (10.7 mV)        1.87% (11.8 mV)        1.13% (7.1 mV)         3% (18.9 mV)
VSS     2.37% (15.0 mV)        2.75% (17.3 mV)        0.25% (1.6 mV)         3% (18.9 mV)
======  =====================  =====================  =====================  ===================

The chip's shares were set for release 1.0 and stay as they are: release 1.1 draws less and
drops less. The block's figures come from the whole sign-off runs on R5 and R4, at SS with
108.8 mW and 114.4 mW for the block on the workload run and ideal supplies at the feed points.
In R5 the worst point of VSS lies near the south-west corner (10.0, 4.9 um), as both worst
points did in R4, and that of VDD at node 3's factor bank (56.1, 116.6 um). The chip's share on
VSS is small. If the chip cannot hold it, the block's share must be lowered first, for example
by feeding its VSS straps at more points near the south-west corner, and its drop measured
again.

State of the block
==================

The block is signed off as release 1.2. The figures below come from the ECO's layout K1, its whole
sign-off run and the release runs V4 and V6 on clean checkouts, beside those of release 1.1
(layout R5, release run V3), at SS with 5% OCV unless another corner is named.

==============================  ================================  ================================
item                            release 1.2 (K1, V4, V6)          release 1.1 (R5, V3)
==============================  ================================  ================================
die                             324.0 × 129.6 um                  324.0 × 129.6 um
core                            319.68 × 125.28 um                319.68 × 125.28 um
cells after synthesis           71,662 of the RTL with REVISION,  71,751, of which 951 are clock
                                71,751 of the base's; 951 clock   gates
                                gates
flip-flops                      19,700 and 88 spare, of which     19,700, of which 19,698 are in
                                19,698 are in the scan chains     the scan chains
placed instances                85,430 logic cells, 880 of them   84,322 logic cells and 16 SRAM
                                spare, and 16 SRAM macros, fill   macros, fill and taps apart
                                and taps apart
standard-cell area              14,177.8 um², 101.4 um² of them   14,061.3 um²
                                spare cells
utilization                     52.4% at the floorplan, 53.5%     52.4% at the floorplan, 53.2%
                                routed                            routed
worst setup slack               +48.8 ps at SS, every mode and    +43.4 ps at SS, every mode and
                                corner met                        corner met
worst hold slack                +9.5 ps at FF, +24.6 ps at SS     +9.6 ps at FF, +18.1 ps at SS
clock insertion, ``clk``        264.4 to 294.1 ps at SS, 29.7 ps  251.6 to 284.1 ps at SS, 32.4 ps
                                of skew                           of skew
static IR drop                  1.70% on VDD, 2.36% on VSS        1.70% on VDD, 2.37% on VSS
power                           108.8 mW at SS on the workload    108.8 mW at SS on the workload
                                run                               run
energy of the workload run      5,488 nJ                          5,486 nJ
==============================  ================================  ================================

The hold ECO on the routed base (B2) first took out 127 hold cells that the extracted wires no
longer needed (651 in release 1.1), and then gave every endpoint that held by less than 10 ps at FF
in the flow's own timing a delay cell, 12 in all (17 in release 1.1, 48 in release 1.0), so that
the block keeps some margin for flat timing at the top. One of them still holds by 8.9 ps in the
flow's timing, and the sign-off run gives +9.5 ps at FF as the worst hold slack of the block.
