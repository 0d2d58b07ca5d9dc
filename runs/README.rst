Runs
====

Every run of synthesis or the layout flow that decided something is listed here, failed ones too.
Slack is at the slow corner (SS, 0.63 V, 100 C) in ``func`` with the flow's constraints, and with
ideal clocks before the clock tree. Area is the standard-cell and macro area that the flow reports.
A dash means that the stage was not reached.

===  =============  ====================  ===========  ========  ==========  ========  ======  =================  =====================================
run  RTL            stage reached         WNS (ps)     TNS (ps)  hold (ps)   overflow  DRC     area               record
===  =============  ====================  ===========  ========  ==========  ========  ======  =================  =====================================
S1   core of 15:20  synthesis             -10 [1]_     -         -           -         -       21,099 um2 [2]_    `S1 <s1_first_synthesis.rst>`_
P1   core of 15:40  detailed placement    +12.9        0         -           -         -       53% of the core    `P1 <p1_first_placement.rst>`_
P2   core of 16:05  floorplan, stopped    -            -         -           -         -       -                  `P2 <p2_outline.rst>`_
P3   core of 16:05  detailed placement    +37.2        0         -           -         -       54.5% of the core  `P2 <p2_outline.rst>`_
P4   0b13c9e        detailed placement    +42.0        0         -9.3 [3]_   -         -       23,430 um2, 55%    `P2 <p2_outline.rst>`_
S2   0b13c9e        synthesis with gates  +5 [1]_      -         -           -         -       19,260 um2 [2]_    `S2 <s2_clock_gates.rst>`_
P5   0b13c9e        detailed placement    +36.6        0         -           -         -       21,636 um2, 51%    `S2 <s2_clock_gates.rst>`_
P6   ff3223b        detailed placement    +29.5        0         -9.3 [3]_   -         -       21,613 um2, 54%    `S2 <s2_clock_gates.rst>`_
R1   ff3223b        detailed route, GDS   +33.9        0         -34.9 [4]_  0 [5]_    27,291  22,198 um2         `R1 <r1_route_trial.rst>`_
T1   ff3223b        clock tree (trial)    +32.9        0         +10.0 [6]_  -         -       -                  `R2, R3 <r2_r3_hold_ports_grid.rst>`_
R2   8c096eb [7]_   detailed route, GDS   +39.2 [8]_   0         +10.0 [8]_  62 [5]_   3       22,981 um2         `R2, R3 <r2_r3_hold_ports_grid.rst>`_
R3   8c096eb        sign-off, GDS         +47.3 [9]_   0         +2.1 [9]_   3 [5]_    0       22,876 um2         `R2, R3 <r2_r3_hold_ports_grid.rst>`_
R4   8c096eb [10]_  hold ECO, sign-off    +47.3 [9]_   0         +9.1 [9]_   3 [5]_    0       22,878 um2         `R4 <r4_hold_eco.rst>`_
N3   0b13c9e        synthesis, 3 nodes    +11 [1]_     -         -           -         -       62,438 cells       `S1 <s1_first_synthesis.rst>`_
N5   0b13c9e        synthesis, 5 nodes    -3 [1]_      -         -           -         -       97,764 cells       `S1 <s1_first_synthesis.rst>`_
M1   9d1cb51 [11]_  bench, mutant check   -            -         -           -         -       -                  `M1 <m1_mutant_tests.rst>`_
D1   8c096eb [10]_  DRC, 11 draws [12]_   -            -         -           -         0       -                  `D1 <drc_coverage.rst>`_
V1   2076425        sign-off, stopped     +47.3        0         +9.1        3 [5]_    0       22,878 um2         `V1, V2 <v1_v2_release.rst>`_
V2   8851cf6 [13]_  release sign-off      +47.3 [9]_   0         +9.1 [9]_   3 [5]_    0       22,878 um2         `V1, V2 <v1_v2_release.rst>`_
A1   8851cf6        area, power report    -            -         -           -         -       15,644 um2 [14]_   `A1 <a1_area_power.rst>`_
C1   655c8da        sign-off (part), GDS  +47.8 [15]_  0         +9.8 [15]_  -         0       14,810 um2 [16]_   `C1 to R5 <c1_c2_r5_recovery.rst>`_
C2   c5cbd37        sign-off (part), GDS  +43.4 [15]_  0         +9.5 [15]_  104 [5]_  0       14,099 um2 [16]_   `C1 to R5 <c1_c2_r5_recovery.rst>`_
Q1   c5cbd37 [17]_  bench, MAC queues 7   -            -         -           -         -       -                  `C1 to R5 <c1_c2_r5_recovery.rst>`_
Q2   c5cbd37 [17]_  bench, MAC queues 6   -            -         -           -         -       -                  `C1 to R5 <c1_c2_r5_recovery.rst>`_
Q3   c5cbd37 [17]_  bench, own queues 1   -            -         -           -         -       -                  `C1 to R5 <c1_c2_r5_recovery.rst>`_
Q4   c5cbd37 [17]_  bench, scaled 2       -            -         -           -         -       -                  `C1 to R5 <c1_c2_r5_recovery.rst>`_
S3   - [18]_        synthesis, free regs  -            -         -           -         -       70,066 cells       `C1 to R5 <c1_c2_r5_recovery.rst>`_
S4   c5cbd37        synthesis, effort     -            -         -           -         -       11,572 um2 [2]_    `C1 to R5 <c1_c2_r5_recovery.rst>`_
S5   c5cbd37        synthesis, gate size  -            -         -           -         -       11,641 um2 [2]_    `C1 to R5 <c1_c2_r5_recovery.rst>`_
E1   c5cbd37 [19]_  global route          -            -         -           -         -       14,446 um2 [19]_   `C1 to R5 <c1_c2_r5_recovery.rst>`_
E2   c5cbd37 [19]_  global route          +34.5        0         -           -         -       14,098 um2 [19]_   `C1 to R5 <c1_c2_r5_recovery.rst>`_
E3   c5cbd37 [19]_  global route          -            -         -           -         -       14,097 um2 [19]_   `C1 to R5 <c1_c2_r5_recovery.rst>`_
E4   c5cbd37 [19]_  global route          -            -         -           -         -       14,112 um2 [19]_   `C1 to R5 <c1_c2_r5_recovery.rst>`_
R5   fe7e274        hold recovery, ECO    +43.4 [9]_   0         +9.6 [9]_   104 [5]_  0       14,061 um2 [16]_   `R5, V3 <r5_v3_release.rst>`_
V3   b13e5d9        release sign-off      +43.4 [9]_   0         +9.6 [9]_   104 [5]_  0       14,061 um2 [16]_   `R5, V3 <r5_v3_release.rst>`_
D2   fe7e274        DRC, 4 draws [20]_    -            -         -           -         0       -                  `D2 <drc_coverage_r5.rst>`_
T2   fe7e274 [21]_  global route          -            -         -           257 [5]_  -       -                  `F4 <f4_grt_reserves_r5.rst>`_
T3   fe7e274 [21]_  global route          -            -         -           35 [5]_   -       -                  `F4 <f4_grt_reserves_r5.rst>`_
T4   fe7e274 [21]_  global route          -            -         -           53 [5]_   -       -                  `F4 <f4_grt_reserves_r5.rst>`_
S6   c5cbd37        synthesis, slang      -            -         -           -         -       71,767 cells       `S6 to K1 <b2_k1_spares_eco.rst>`_
S7   c5cbd37        synthesis, 76 listed  -            -         -           -         -       72,082 cells       `S6 to K1 <b2_k1_spares_eco.rst>`_
S8   c5cbd37        synthesis, all named  -            -         -           -         -       92,388 cells       `S6 to K1 <b2_k1_spares_eco.rst>`_
S9   c5cbd37        synthesis, also list  -            -         -           -         -       71,767 cells       `S6 to K1 <b2_k1_spares_eco.rst>`_
B1   135ddbc        sign-off, stopped     +35.2 [22]_  0         +10 [22]_   -         0       -                  `S6 to K1 <b2_k1_spares_eco.rst>`_
B2   b05cc6f        sign-off, GDS         +48.8 [9]_   0         +9.5 [9]_   74 [5]_   0       14,178 um2 [16]_   `S6 to K1 <b2_k1_spares_eco.rst>`_
K1   b05cc6f        metal ECO, sign-off   +48.8 [9]_   0         +9.5 [9]_   74 [5]_   0       14,178 um2 [16]_   `S6 to K1 <b2_k1_spares_eco.rst>`_
V4   dee3f47        release sign-off      +48.8 [9]_   0         +9.5 [9]_   74 [5]_   0       14,178 um2 [16]_   `V4 to V6 <v4_release_1_2.rst>`_
V5   33369de [23]_  release sign-off      +48.8 [9]_   0         +9.5 [9]_   74 [5]_   0       14,178 um2 [16]_   `V4 to V6 <v4_release_1_2.rst>`_
V6   33369de        release sign-off      +48.8 [9]_   0         +9.5 [9]_   74 [5]_   0       14,178 um2 [16]_   `V4 to V6 <v4_release_1_2.rst>`_
D3   33369de        DRC, 26 draws [24]_   -            -         -           -         0       -                  `D3 <drc_coverage_rel12.rst>`_
V7   57575ed [25]_  release sign-off      +48.8 [9]_   0         +9.5 [9]_   74 [5]_   0       14,178 um2 [16]_   `V7, V8 <v7_core_reset_check.rst>`_
V8   b3eb448 [26]_  release sign-off      +48.8 [9]_   0         +9.5 [9]_   74 [5]_   0       14,178 um2 [16]_   `V7, V8 <v7_core_reset_check.rst>`_
===  =============  ====================  ===========  ========  ==========  ========  ======  =================  =====================================

.. [1] The synthesis tool's own estimate of the layout (wires, clock tree, port buffers). With ideal
   clocks and no wires its path report gave -183 ps.
.. [2] Standard cells and macros before the scan swap: 14,219 and 6,880 um2 in S1, 12,380 and 6,880 um2 in S2.
.. [3] Hold with ideal clocks, on input paths to port registers. Hold is repaired after the clock
   tree (run R1).
.. [4] At the fast corner with propagated clocks and extracted parasitics; -55.8 ps at the slow corner.
.. [5] At global route, with the layer reserves of ``flow/route_layers.tcl``. None of the DRC
   violations is on a signal net: 27,277 are M6 pads of the supply stacks and 14 lie between abutting
   SRAMs.
.. [6] The placement of R1 with the station fences taken off before the tree and the hold delay cells
   freed, as repaired at the tree with estimated wires.
.. [7] The flow of that commit without the last change to ``flow/macros.tcl``, which R3 added.
.. [8] After the repair at global route, with estimated wires. The sign-off run on R2 was limited to
   slack, electrical and ir, all of which passed.
.. [9] From the whole sign-off run, extracted, in every mode: setup at SS, hold at FF (+5.8 ps at SS
   in R3, +24.3 ps in R4, +18.1 ps in R5). R3 and R4 gave SIGNOFF PASS. The whole run on R5 failed
   the RTL check alone, which passed when run again with the arrays that it could not pair listed
   (`R5, V3 <r5_v3_release.rst>`_). ``signoff.csv`` holds the main figures of R5.
.. [10] The RTL and flow of R3, bit for bit the same up to detailed routing, with the hold ECO of
   commit 93382a5 after it. The whole rebuild and sign-off ran with ``make signoff`` at 16e4b13.
.. [11] The frozen RTL with an assertion in ``pivot_unit`` and no logic. The netlist is
   byte-identical to that of R4, so the layout of R4 stands.
.. [12] No marker outside the stock classes in 336 of the die's 429 windows, drawn by the
   sign-off DRC with the default draw and seeds 1 to 8 and 50 to 52.
.. [13] The checkout of V1, moved to a commit that only doubles the sign-off command's time-outs.
   The layout is that of R4, rebuilt from the sources, and the release bars gave SIGNOFF PASS.
.. [14] Standard cells of the finished layout of V2, counted by unit with the power of its
   sign-off run. No layout was made.
.. [15] From the sign-off run limited to the size, placement, slack, electrical and power checks:
   setup at SS and hold at FF in every mode. The global-route overflow of C1 was not kept.
.. [16] Standard cells of the finished layout, the sign-off command's ``cell_area_um2``. The
   area column of the other layout runs holds macros too.
.. [17] The RTL of C2 with one queue depth changed in a copy, the workload run of the bench alone.
.. [18] A candidate RTL before C2, whose commit was not kept, synthesized with the register policy
   set free. Its figures come from the synthesis log and the sign-off RTL check, which failed.
.. [19] From the floorplan of C2 with one setting changed, judged by the flow's own area of the
   placed and repaired cells at global routing. E2 is C2 with the power recovery added at global
   routing, which changed no cell, so its slack is C2's at global routing.
.. [20] No marker outside the stock classes in 225 of the die's 429 windows, drawn by the sign-off
   DRC with the default draw of the whole run on R5 and seeds 1 to 3.
.. [21] R5's sources with one part of the flow or the netlist of another commit, rebuilt to global
   routing at 4 threads. Only the overflow after the repairs at global routing was judged.
.. [22] The flow's own timing after the hold ECO. The whole sign-off run was stopped in its timing
   audit after two checks had failed (structure and crossings); every other check passed.
.. [23] The checkout of V4, moved to a commit that only changes the pass-through proof's tracer and
   documents. Make found every layout stage up to date, so the layout is that of V4; the base's frozen
   check, the ECO's whole sign-off run with the release bars and every own check ran again.
.. [24] No marker outside the stock classes in 360 of the die's 429 windows, drawn by the sign-off
   DRC on the release layout of V6 with the default draw of V6 and seeds 1 to 22 and 50 to 52.
.. [25] The layout of release 1.2, rebuilt from ``33369de`` by its own make, judged with the RTL,
   bench and synthesis of this commit; moved to ``e728b9d`` after the layout step. SIGNOFF PASS with
   the release bars, but the scan-shift check and the read-path report failed on a netlist that the
   equivalence step had overwritten.
.. [26] The checkout of V7, moved to a commit that gives the own checks the ECO's published netlist
   and calls the proof directly. Every step ran again on V7's layout.
