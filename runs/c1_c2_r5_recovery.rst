C1, C2, E1 to E4, R5: area and power recovery
==============================================

Release 1.1 takes area and energy out of the standard cells of release 1.0 without changing the
function, the schedule, the outline or the pins. Its targets are at most 71,940 standard cells after
synthesis (``synth_cells``), at most 14,080 um² of standard cells in the finished layout
(``cell_area_um2``), at most 5,572 nJ in the workload run (``workload_energy_nj``) and a block time of
at most 9,800 cycles (``bench_rb_cycles``), with every target of release 1.0 still met. Each change
below names the line of run A1 (`a1_area_power.rst <a1_area_power.rst>`_) that motivates it. Every
candidate was judged at synthesis and placement against release 1.0 at the same stage, and only
candidates that met the targets there were routed.

Changes
-------

=====  ===================================================================  ========  =========
line   change                                                               commit    candidate
=====  ===================================================================  ========  =========
A1.2   Item queues of more than two entries keep their head in a register   fb39b5e   C1
       of its own and the other entries in a ring, so a pop loads only the
       head in place of moving every entry.
A1.2   Queues of two entries as well.                                       bd0fd05   C2
A1.3   Synthesis infers a clock gate for every enable of at least 20        7876354   C1
       register bits (24 before), which gates the 20-bit reciprocal words.
A1.1   The scan chains take the flip-flops behind one clock gate together,  7b91217   C1
       so that fewer scan links join branches of the tree that differ.
A1.1   Hold is repaired after setup, with the kit's ``HB1xp67`` to          798a7c1   C1
       ``HB4xp67`` delay cells alone, after the tree and after global
       routing.
A1.4   The scan swap removes the ties that it leaves without a load.        655c8da   C1
A1.8   Each CMAC multiplier registers two partial products (low 10 and      c5cbd37   C2
       high 9 bits of the second operand) in place of five, and each
       reciprocal multiplier two (low 10 and high 6 bits) in place of
       three. The sums are bit-exact and the stage count is unchanged.
A1.1   After detailed routing the hold ECO first takes out hold cells that  fe7e274   R5
       the extracted wires no longer need, in up to three rounds, before
       it adds delay cells where hold at FF is under 10 ps.
=====  ===================================================================  ========  =========

The queue change keeps every latency: a push into an empty queue, or into a queue of one whose
head leaves in the same cycle, loads the head register directly, as the shift register did. The
multipliers keep their two pipeline stages; only the registers between the stages hold fewer and
wider partial products. All eleven bench runs pass on both candidate RTLs with unchanged estimates,
and run workload gives ``bench_rb_cycles`` 9,612 with intervals of 9,612, 9,605, 9,590 and 9,060
cycles, as in release 1.0.

Figures by stage
----------------

Release 1.0 is commit 1363d67 (layout R4, release run V2). C1 is commit 655c8da and C2 commit
c5cbd37, both through the whole flow to GDS with the hold ECO of release 1.0. R5 is C2's layout
with the hold recovery of the ECO. Cell counts after synthesis are the sign-off command's
``synth_cells`` (standard cells without the 16 macros); placed and finished cell areas are its
``cell_area_um2`` of the placement check on the placed and the finished DEF; slack, power and energy
come from its slack and power checks on the finished layout.

=======================================  ===========  ===========  ===========  ===========
figure                                   1.0          C1           C2           R5
=======================================  ===========  ===========  ===========  ===========
standard cells after synthesis           79,937       75,803       71,751       71,751
flip-flops after synthesis               20,394       20,434       19,700       19,700
clock gates after synthesis              803          986          951          951
synthesis estimate of the clock          +5 ps        not kept     +8 ps        +8 ps
cell area after placement (um²)          14,446       14,176       13,526       13,526
setup after placement (ps, ideal clock)  -            +41.6        +23.4        +23.4
hold cells after the tree                9,808        3,269        3,232        3,232
hold cells after global routing          1,869        1,468        1,523        1,523
hold cells taken out after routing       -            -            -            651
delay cells of the hold ECO              48           11           16           17
finished cell area (um²)                 15,643.6     14,810       14,099.4     14,061.3
setup at SS (ps)                         +47.3        +47.8        +43.4        +43.4
hold at FF (ps)                          +9.1         +9.8         +9.5         +9.6
power of the workload run (mW)           114.36       111.85       108.83       108.77
clock tree and gates (mW)                6.67         6.63         6.20         6.20
registers (mW)                           14.54        13.28        12.24        12.24
logic (mW)                               17.66        16.42        14.87        14.81
energy of the workload run (nJ)          5,768        5,641        5,488.8      5,486.0
=======================================  ===========  ===========  ===========  ===========

The figures of release 1.0 come from run V2 and, after placement, from the placement check on
the placed DEF of commit 1363d67 rebuilt from its sources. The hold cells of release 1.0 are
buffers, those of C1 and later the kit's delay cells. The workload run is the same in all
columns (50,435 cycles), so energy follows power. The sign-off runs of C1 and C2 were limited to
the size, placement, slack, electrical and power checks, all of which passed; C2 failed only the
goal on cell area, by 19.4 um².

Between release 1.0 and C2 the changes to the queues (A1.2), the clock gates (A1.3) and the
multipliers (A1.8) took 8,186 cells and 694 flip-flops out of synthesis; the gates on the
reciprocal words replace the multiplexers that held them. Delay cells in place of buffers (A1.1) cut the hold cells after the tree from
9,808 to about 3,250, and their area and switching with them.

Hold recovery (R5)
------------------

On the finished layout of C2, the hold slack through each of its 5,034 hold cells was read at the
fast corner with the ECO's extracted parasitics and constraints. Most lay on paths that met hold
by 15 to 45 ps (742 cells at 15 to 20 ps, 1,415 at 20 to 25 ps, 2,269 at 25 to 40 ps), against
the ECO's margin of 10 ps, because the repairs after the tree and after global routing judge hold
on estimated wires. ``flow/hold_recover.tcl`` takes a hold cell out where every hold path through
it keeps the margin and a guard of 5 ps without the cell's own delay, at the slow and the fast
corner. Cells on a port's net stay, because they are the port's buffer. Of hold cells that
follow one another on a chain, one goes in a round, so that no path loses two delays on one
estimate. After each round the changed nets are routed again and the layout extracted, and the
ECO then adds delay cells as before.

A first try with a guard of 3 ps also took out port buffers that hold repair had sized to
``HB1xp67``. One of them, on ``pass_in_data[122]``, left its station register 5.4 ps short of
hold at FF, because the port's driving cell is faster than the delay cell that it replaced. That
try was stopped before routing; the guard was raised to 5 ps and port nets were left out.

In R5 the recovery ran three rounds on the routed layout of C2 (``make eco``):

=====  ==========  ===================  ==========  =========  ==========================
round  hold cells  with hold to spare   taken out   area um²   worst hold at FF afterwards
=====  ==========  ===================  ==========  =========  ==========================
1      5,018       995                  562         32.9       +2.4 ps
2      4,456       122                  73          4.3        +2.4 ps
3      4,383       18                   16          0.9        +2.4 ps
=====  ==========  ===================  ==========  =========  ==========================

The worst hold at FF is at the scan input of ``u_input_unit.port_mf_left[1]`` throughout: +3.2 ps
before the recovery and +2.4 ps after each round's extraction. The hold ECO then gave 17 endpoints a delay cell, as
it gave 16 on C2 without the recovery, and ended at +10.1 ps of hold at FF and +35.6 ps of setup
at SS in the flow's own timing, with no target left below the margin. The whole sign-off run on R5
measured +9.6 ps of hold at FF and +43.4 ps of setup at SS. Setup did not move, since a hold cell
only goes where its paths have hold to spare, and the removed cells' paths had setup to spare.

Tried and not taken
-------------------

=====  ===========================================================  ==========================================
run    change                                                       result
=====  ===========================================================  ==========================================
S3     Synthesis free to merge registers and to store their         70,066 cells, but the sign-off RTL check
       complement (register policy free, polarity not kept),        failed: 16,096 registers of the netlist
       against the inverters of A1.5.                               could not be paired with the RTL.
Q1     Forward and back MAC queues of 7 entries in place of 8       Run workload fails the derived block
       (A1.2), bench run workload.                                  time: 10,081, 10,053 and 10,088 cycles.
Q2     MAC queues of 6 entries.                                     Fails: 10,595 to 10,599 cycles.
Q3     Own-item queues of 1 entry in place of 2.                    Fails: 10,158 to 10,213 cycles.
Q4     Scaled result queues of 2 entries in place of 3.             Passes, but ``bench_rb_cycles`` rises
                                                                    from 9,612 to 9,733: the queue is
                                                                    shorter than the round trip of its
                                                                    credits, and the scaler stalls.
E1     No repair kept from timing-driven placement                  Placed area 13,382 um² with -35.2 ps;
       (``GPL_KEEP_OVERFLOW = 0``), against the 5,596 buffers       the repair after the tree then added
       that it adds (397.7 um²).                                    10,297 buffers, and the area at global
                                                                    routing rose from 14,098 to 14,446 um².
E2     Power recovery by downsizing after the repairs at global     The repair resized no cell, because the
       routing (``repair_timing -recover_power 100`` with a         repairs before it already size for area
       margin of 20 ps).                                            on paths that meet.
E3     The layout tool's option to give slack beyond the target     Placed area 13,516 um², area at global
       to area and power, at every stage.                           routing 14,097 um² (C2: 14,098).
E4     A lower price of speed for repairs (area per 1% of period    Area at global routing 14,112 um².
       0.5% in place of the default).
S4     Synthesis at high effort, and with area as its goal.         11,572.3 and 11,573.6 um² of standard
                                                                    cells against 11,573.6 um².
S5     Clock-gate minimum of 8, 12, 24 and 32 bits against 20.      11,855.7, 11,640.9, 11,650.7 and
                                                                    11,662.8 um² against 11,573.6 um².
=====  ===========================================================  ==========================================

The queue runs Q1 to Q4 changed only the depth constant in a copy of the RTL and ran the workload
run of the bench in the four-state simulator. E1 to E4 started from the floorplan of C2 and were
judged at global routing (the flow's own area of the placed and repaired cells). S4 and S5 are
synthesis runs of C2's RTL. The candidates and trials were run with the layout flow at 6 threads
and synthesis at 4.

Mutants
-------

The mutant check (testbench alone) passed on the RTL of C1 and of C2 in runs of its own
(``signoff run signoff/ruhr_det.toml --only mutants``) and in the whole sign-off run on R5. Its two
bars (85% of 30 over all modules, 70% of 20 in control logic) held in every run. The draw moved
between the runs of the same RTL:

==================================  ==============  ===============  ======================
run                                 all modules     control logic    survivors
==================================  ==============  ===============  ======================
release 1.0, run V2                 28 of 30        19 of 20         13, 33, 96
C2's RTL, mutant check alone        29 of 30        18 of 20         13, 91, 98
R5, whole sign-off run              29 of 30        17 of 20         13, 91, 97, 112
==================================  ==============  ===============  ======================

======  =======  ======================  =============================================================
mutant  set      place                   change
======  =======  ======================  =============================================================
13      all      rtl/pivot_unit.sv:133   ``held_id[4]`` stuck at 1 on the held-entry path, as in 1.0
91      control  rtl/item_fifo.sv:34     write position of the one-entry fold queue of node 1 inverted
97, 98  control  rtl/node.sv:637         node 3's first column window compared with 0, the change of
                                         mutants 33 and 96 of release 1.0
112     control  rtl/item_fifo.sv:67     write pointer of node 3's two-entry vector input queue reset
                                         to 1 in place of 0
======  =======  ======================  =============================================================

Mutants 91 and 112 are new. 91 changes a one-entry queue only when an item arrives in the cycle in
which the full queue's entry leaves, which the schedule never brings about: a waiting fold gets the
owner's Gram port within 3 cycles (5 while a Cholesky runs), and the end nodes send at most one fold
every 4 cycles (8). The expression was the same in release 1.0, where the draw fell on a deeper
queue. 112 makes the vector input queue drop the first item that it puts into its ring after a reset;
why no bench run shows it was not traced. The unit bench of the item
queues (``tests/units/item_fifo_tb.sv``, run by ``make unit-tests``) pushes into full queues of 1,
2, 3 and 8 entries while their heads leave, and compares each with a model queue by case inequality:
it passes on the RTL and fails with either change applied to a copy of ``rtl/item_fifo.sv``
(12,939 errors at depth 1 for 91; 1, 18,150 and 19,969 errors at depths 2, 3 and 8 for 112). The
sign-off check counts the testbench alone, so both still survive there. 13 and 97 are covered as
in release 1.0 (design review, D6 and D7).
