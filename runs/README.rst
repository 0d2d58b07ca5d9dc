Runs
====

Every run of synthesis or the layout flow that decided something is listed here, failed ones too.
Slack is at the slow corner (SS, 0.63 V, 100 C) in ``func`` with the flow's constraints, and with
ideal clocks before the clock tree. Area is the standard-cell and macro area that the flow reports.
A dash means that the stage was not reached.

===  =============  ====================  ==========  ========  ==========  ========  ======  =================  =====================================
run  RTL            stage reached         WNS (ps)    TNS (ps)  hold (ps)   overflow  DRC     area               record
===  =============  ====================  ==========  ========  ==========  ========  ======  =================  =====================================
S1   core of 15:20  synthesis             -10 [1]_    -         -           -         -       21,099 um2 [2]_    `S1 <s1_first_synthesis.rst>`_
P1   core of 15:40  detailed placement    +12.9       0         -           -         -       53% of the core    `P1 <p1_first_placement.rst>`_
P2   core of 16:05  floorplan, stopped    -           -         -           -         -       -                  `P2 <p2_outline.rst>`_
P3   core of 16:05  detailed placement    +37.2       0         -           -         -       54.5% of the core  `P2 <p2_outline.rst>`_
P4   0b13c9e        detailed placement    +42.0       0         -9.3 [3]_   -         -       23,430 um2, 55%    `P2 <p2_outline.rst>`_
S2   0b13c9e        synthesis with gates  +5 [1]_     -         -           -         -       19,260 um2 [2]_    `S2 <s2_clock_gates.rst>`_
P5   0b13c9e        detailed placement    +36.6       0         -           -         -       21,636 um2, 51%    `S2 <s2_clock_gates.rst>`_
P6   ff3223b        detailed placement    +29.5       0         -9.3 [3]_   -         -       21,613 um2, 54%    `S2 <s2_clock_gates.rst>`_
R1   ff3223b        detailed route, GDS   +33.9       0         -34.9 [4]_  0 [5]_    27,291  22,198 um2         `R1 <r1_route_trial.rst>`_
T1   ff3223b        clock tree (trial)    +32.9       0         +10.0 [6]_  -         -       -                  `R2, R3 <r2_r3_hold_ports_grid.rst>`_
R2   8c096eb [7]_   detailed route, GDS   +39.2 [8]_  0         +10.0 [8]_  62 [5]_   3       22,981 um2         `R2, R3 <r2_r3_hold_ports_grid.rst>`_
R3   8c096eb        sign-off, GDS         +47.3 [9]_  0         +2.1 [9]_   3 [5]_    0       22,876 um2         `R2, R3 <r2_r3_hold_ports_grid.rst>`_
R4   8c096eb [10]_  hold ECO, sign-off    +47.3 [9]_  0         +9.1 [9]_   3 [5]_    0       22,878 um2         `R4 <r4_hold_eco.rst>`_
N3   0b13c9e        synthesis, 3 nodes    +11 [1]_    -         -           -         -       62,438 cells       `S1 <s1_first_synthesis.rst>`_
N5   0b13c9e        synthesis, 5 nodes    -3 [1]_     -         -           -         -       97,764 cells       `S1 <s1_first_synthesis.rst>`_
M1   9d1cb51 [11]_  bench, mutant check   -           -         -           -         -       -                  `M1 <m1_mutant_tests.rst>`_
D1   8c096eb [10]_  DRC, 11 draws [12]_   -           -         -           -         0       -                  `D1 <drc_coverage.rst>`_
V1   2076425        sign-off, stopped     +47.3       0         +9.1        3 [5]_    0       22,878 um2         `V1, V2 <v1_v2_release.rst>`_
V2   8851cf6 [13]_  release sign-off      +47.3 [9]_  0         +9.1 [9]_   3 [5]_    0       22,878 um2         `V1, V2 <v1_v2_release.rst>`_
A1   8851cf6        area, power report    -           -         -           -         -       15,644 um2 [14]_   `A1 <a1_area_power.rst>`_
===  =============  ====================  ==========  ========  ==========  ========  ======  =================  =====================================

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
   in R3, +24.3 ps in R4). Both runs gave SIGNOFF PASS. ``signoff.csv`` holds the main figures of R4.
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
