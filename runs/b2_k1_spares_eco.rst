S6 to S9, B1, B2 and K1: register names, spare cells and the REVISION ECO
==========================================================================

Release 1.2 builds the RTL of release 1.1 again with spare cells in the base layers (B1, then
B2) and adds a read-only REVISION register by a metal-only ECO on the finished base (K1). Before
the base was built, synthesis was made to name every register as the sign-off RTL check reads it
(runs S6 to S9), so that the sign-off configuration needs no ``[[retimed]]`` entry for registers
that synthesis did not move.

Register names (S6 to S9)
-------------------------

The RTL check's random runs read the RTL with slang, which names the bits of an unpacked array
by the first index and a bit counted over the rest (``fold_gap[1][10]``), or over the whole
array where no index stays (``block_size[30]``). Synthesis named them by element
(``fold_gap[1][3][1]``, ``block_size[3][6]``), so 744 registers of R5 found no partner (record
"R5 and V3"). The register names of a Yosys read of the RTL, made as the check makes it, were
compared with the flip-flop names of each synthesis:

===  ==============================================  =======  ==========================================
run  synthesis                                       cells    names without a partner in the RTL read
===  ==============================================  =======  ==========================================
S6   RTL read with ``-arrays bits`` (slang's names)  71,767   76: the second rows of ``fold_gap`` in
                                                              nodes 1 to 3 and of ``scaled_pending``,
                                                              ``scaled_used``, ``scaled_read`` and
                                                              ``scaled_write`` in every node, joined to
                                                              the first rows (``fold_gap[0][23:12]``)
S7   S6 with a list of those 76 rows under           72,082   none, but 315 cells more
     ``set_register_policy -like``
S8   S6 with the list of all 19,700 names under      92,388   not counted
     ``-like``
S9   S6 with the 76 rows under ``-also``             71,767   76, as S6: the option changed no name
===  ==============================================  =======  ==========================================

S6 was kept, with a naming step after synthesis, ``scripts/register_rows.tcl``, which renames the
second rows in the netlist. The synthesis record ``named.tsv`` confirms the order of the joined
rows: ``fold_gap[1][0]`` is the cell ``fold_gap[0][12]``. With the netlist alone renamed, the
equivalence proof of the synthesized netlist against the RTL ended without an answer after
833 s (12,768 registers without a partner), because it finds the flip-flops by the synthesis
records, which still held the old names. The step therefore renames the 76 cells in the records
``named.tsv`` and ``ladder.txt`` as well, and the proof passed in about four minutes. The
unrenamed S6 netlist passed it too. A run on the netlist with the rows swapped the other way round
was stopped unfinished. With slang's
names, two registers of the configuration crossing take the names of the output ports that they
drive (``sent_layers`` and ``sent_block_size`` in place of ``hold_*``), and the crossing entry of
the sign-off configuration names them so. The cell count is that of release 1.1.

Base with spare cells (B1 and B2)
---------------------------------

``flow/spare_cells.tcl`` places 44 islands of 20 cells before global placement (Ruhr-DET
Specification, section "Spare cells"). B1 was the first base. Its whole sign-off run (at commit
``135ddbc`` with the naming step) failed two checks and was stopped in the timing audit, after
all other checks had passed::

    FAIL  structure    6 of 7 items passed, 135 s
            fail undriven: 88 undriven nets and pins not listed under [[allow]] what = "undriven":
                 spare_00_flop_1.CLK, spare_00_flop_2.CLK, ...
    FAIL  crossings    7 of 9 items passed, 388 s
            fail unlisted/func: 13 crossings with no [[crossing]] entry:
                 u_control_plane.u_config_crossing.sent_block_size[7] (hclk) to ...config_block_size[7] (clk), ...
    PASS  rtl          7 of 7 items passed, 2299 s
            note: not a full proof: 1138 of 60759 compare points rest on 20000 random cycles
                  (g_node[0].u_node.u_cmac.partial_im_1[10], ...)

The island script had connected every input of the spare cells but the flip-flops' clock pins,
which the kit marks as clock pins and the script passed over; it now connects them to ``clk``.
The crossing entry named the held registers ``hold_*``, which carry the port names under slang's
names. The RTL check passed with no ``[[retimed]]`` entry. 1,138 of its 60,759 compare points rest
on random cycles, all of them in the restructured products of release 1.1, against 3,696 of
58,521 on R5, and no register was left behind a listing. The first ECO on B1 and its proofs
showed the ECO script and its equivalence proof working (below).

B2 is the base with both fixes (commits ``aeef044`` and ``b05cc6f``).

B2's layout went through the flow as R5's did: placement with the islands fixed, the clock tree
(+35.3 ps of setup and +10.0 ps of hold in the flow's timing), global routing 74 tracks over the
layer reserves on 74 edges after its repairs and none over capacity (R5: 104 on 102; B2's first
route 97 on 91), detailed routing with no
violation, and the hold ECO, which took out 127 hold cells in two rounds of its recovery and added
12 delay cells. One endpoint stayed below the ECO's margin of 10 ps, at +8.9 ps in the flow's
timing. The island script, the floorplan check (``scan_cover: 19698 of 19698 scan flip-flops in 32
chains, 88 spare flip-flops left out``) and the spare-cell map (``farthest point of the rows lies
27.7 um from an island``) ran on it.

The whole sign-off run of the base (``make signoff-run`` at commit ``dee3f47``, whose base layout is
B2's, byte for byte, without ``--record``; about 55 minutes at 12 threads, beside the first part of
the release run V4) passed every check::

    PASS  mutants      2 of 2 items passed, 1949 s
            note: survivor 13 (all): rtl/pivot_unit.sv:133: ...
            note: survivor 91 (control): rtl/item_fifo.sv:34: ...
            note: survivor 98 (control): rtl/node.sv:637: ...
    PASS  rtl          7 of 7 items passed, 2114 s
            note: not a full proof: 1137 of 60759 compare points rest on 20000 random cycles
    PASS  frozen       3 of 3 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ruhr_det: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal K1's below but for the cells after synthesis (71,751 of the base's RTL, counted
as in R5), the hold slack at SS in ``func`` (+23.6 ps), the energy (5,488.2 nJ) and the mutants. The
mutant draw of the base differs from the ECO's by a few numbers: in the base, 29 of 30 and 18 of 20
were caught, with survivors 13, 91 and 98 (98 is the column-window mutant that the ECO's draw
numbers 97), and the base's mutant 112 is another one, which run descriptors catches. The frozen
check against release 1.0 placed again from ``1363d67`` found no change of the pins, the pin order
or the outline, and the record check found every figure within 2% of R5's rows of
``runs/signoff.csv``, which this run did not renew.

REVISION ECO (K1)
-----------------

The REVISION register changes three things in ``register_file``: offset 0x1C is mapped, it is
read-only, and it reads 0x0000_0102. The patch ``eco/revision.patch`` writes this in the RTL and
adds no flip-flop. On the gates, with ``data_index`` the stored offset of the data phase and the
address-phase inputs at their port buffers:

- read data: bits 1 and 8 of ``ahb_hrdata`` are ORed with ``data_index == 7``, ahead of their port
  buffers, since every other source reads 0 at that offset (NOR2, INV, NOR2 and two OR2);
- address error: the next state of ``data_address_error`` is ANDed with the negation of a
  word-sized read of offset 0x1C with address bits 11 to 5 and 1 to 0 low, in an address phase
  (six NOR2 on the twelve inputs that must be low, two AND2 on the four that must be high, four
  NAND2, two NOR2, an AND2, a NAND2 with the next state of ``data_phase``, and an AND2).

``flow/eco_revision.tcl`` builds these 22 gates from the islands nearest the register file's
error flip-flop, AOI22 as NOR2, OAI22 as NAND2 and AO22 as OR2 or AND2 where an island has no
plain gate left, routes the changed nets again and extracts the block:

=====================================  ==========================================================
spare cells used                       22: 12 in island 38, 6 in island 37, 3 in island 39, 1 in
                                       island 27 (``revision_spares.tsv`` of the ECO's results)
nets routed again                      52: 25 new, 3 new tie-high nets, the tie-low nets of the 4
                                       islands, and 20 signal nets whose pins changed
router                                 0 violations, ``check_antennas`` 0 net and 0 pin violations
worst slack after the ECO, flow's STA  setup +40.5 ps at the slow corner, hold +9.4 ps at the fast
                                       one
changed paths, flow's STA              ``data_address_error`` setup +754.6 ps, hold +48.8 ps;
                                       ``ahb_hrdata[1]`` setup +664.5 ps, hold +74.5 ps;
                                       ``ahb_hrdata[8]`` setup +745.3 ps, hold +74.5 ps
=====================================  ==========================================================

The ECO's netlist was proved equal to the patched RTL (``make eco-equivalence``, EQUIVALENT in
about 2 minutes), and the synthesis of the patched RTL, 71,678 cells, as well (``make
eco-equivalence-synth``), before the sign-off run.

The whole sign-off run of the ECO's configuration (``make eco-signoff-run SIGNOFF_ARGS=--record``
at commit ``b05cc6f``, on the patched copy's RTL and bench, ``signoff/ruhr_det_eco.toml``) took
about 52 minutes at 12 threads and renewed the ECO's rows of ``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed, 680 s
    PASS  rtl          7 of 7 items passed, 2141 s
            note: not a full proof: 1135 of 60759 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2114 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ruhr_det-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check against the finished base reports no change of the base layers, the pins, the
pin order or the outline. Its figures are 0 cells removed, resized or moved, 72 nets routed again
and 3 cells added. The added cells are the tie-high cells of islands 37, 38 and 39, which the
base's netlist writes without a pin because their outputs were open. ``base_layers``, which
compares the cells and their places, fill included, found them unchanged. The 72 nets against the
52 of the ECO script are not broken down by the check; the router also moved wires of neighbouring
nets, which the script does not count.

The figures of K1, at SS with 5% OCV and extracted parasitics unless a corner is named, beside
those of release 1.1 (R5):

=====================================  ==========================  ==========================
figure                                 K1                          R5 (release 1.1)
=====================================  ==========================  ==========================
cells after synthesis (patched RTL)    71,662                      71,751
standard-cell area                     14,177.8 um²                14,061.3 um²
placed cells, fill and taps apart      85,430                      84,322
utilization                            53.5%                       53.2%
worst setup slack                      +48.8 ps (func, SS)         +43.4 ps
worst hold slack                       +9.5 ps at FF, +24.6 ps at  +9.6 ps at FF, +18.1 ps at
                                       SS                          SS
power of the workload run              108.8 mW, 75.5 mW in the    108.8 mW, 75.5 mW in the
                                       SRAMs, 3.13 mW leakage      SRAMs, 3.12 mW leakage
energy of the workload run             5,488 nJ                    5,486 nJ
block time (``bench_rb_cycles``)       9,612                       9,612
static IR drop                         1.70% VDD, 2.36% VSS        1.70% VDD, 2.37% VSS
clock latency and skew, ``clk``        280.0 ps, 27.2 ps           267.9 ps, 31.5 ps
coverage                               100% lines, 99.6% branches  100%, 99.6%
mutants                                29 of 30, 17 of 20          29 of 30, 17 of 20
                                       (survivors 13, 91, 97,      (the same)
                                       112)
DRC                                    0 outside the stock         0
                                       classes, router 0
=====================================  ==========================  ==========================

The area and power report of K1 (``make area-report`` with the ECO's netlist and the power of its
sign-off run) counts the spare cells as a unit and a class of their own: 880 cells, 101.4 um² or
0.7% of the standard-cell area, and 0.098 mW, 0.2% of the instance power that the report reads
from the sign-off run, 0.090 mW of it internal power. The 880 spare cells take 101.4 um² by their outlines (2.30 um² an island), inside the 220 um²
that the goal of release 1.2 allows them. The standard-cell area is 116.5 um² above R5's, the
rest of it in the repairs of a layout placed around the islands, and stays under its goal of
14,300 um². The energy is 2 nJ above R5's and stays under 5,572 nJ. The difference was not broken
down by cell.

The changed lines of the locked testbench, which the patch makes only in the copy:

``tb/ruhr_det_tb.sv`` (lines of the main tree): after line 967, a check that 0x1C reads
0x0000_0102 (``expect_register``), a refused write to it (``ahb_refused(1'b1, 32'h1C, 32'h7)``) and
the value read again after it; line 969, the refused read of 0x1C, is removed; line 972, the
refused write to 0x1C, now writes to 0x20. 0x20, 0xFFC and the unaligned offsets stay refused.

``tb/units/control_plane_tb.sv``: line 48 adds ``REVISION = 32'h1c``; after lines 355 and 390,
checks of the value and of the value after the refused write; after line 388, the refused write
to 0x1C; line 416 starts the loop over unmapped words at word 8 in place of 7.

The patched benches fail on the unpatched RTL, as they must: the control plane's unit bench with
``read of 0x01c: error 1, want 0`` and ``REVISION: got 0x00000000, want 0x00000102`` (4 failures),
and bench run registers with ``AHB read at 0000001c (hsize 2, data 00000000): got ERROR, expected
OKAY``. The locked bench fails on the patched RTL at 0x1C (``got OKAY, expected ERROR``), so every
check of the ECO uses the copy's bench.

Not run
-------

- B1's whole run was stopped in its timing audit, so its clocks, sdc, constrained and exceptions
  checks and its goals were not judged; B2's run judged them.
- The base's whole run was made without ``--record``: the base's rows of ``runs/signoff.csv`` are
  still R5's, and its record check compared against them.
- The ECO's own checks (scan shift, reset X, pass-through proof, port paths through SRAM pins,
  SLVT share, clock report, read-path report, bus plan, views) ran in the release run V4 on the
  same layout, not on K1 alone (record "V4").
- The sign-off DRC ran its default draw on B2 and K1 only. The further draws of finding F2 were not
  run (design review, F2 and G1).
- S7 to S9 were judged at synthesis only, and the equivalence proof of the netlist with its rows
  swapped the other way round was stopped unfinished.
