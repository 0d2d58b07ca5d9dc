R5 and V3: the whole sign-off and the release run of release 1.1
================================================================

R5 is the layout of C2 with the hold recovery of the ECO (commit ``fe7e274``; Runs, record "C1,
C2, E1 to E4, R5"). Its whole sign-off run, ``make signoff-run SIGNOFF_ARGS=--record``, renewed
``runs/signoff.csv``. V3 is the release run, ``make signoff SIGNOFF_ARGS=--release RUN_NAME=V3`` on
a clean checkout of the release commit ``b13e5d9``, which rebuilds the layout from the
sources to GDS, runs every check of the sign-off command with the release bars and then the
project's own checks.

R5, whole sign-off with ``--record``
------------------------------------

The whole sign-off run on R5 (``make signoff-run SIGNOFF_ARGS=--record`` at commit ``8bf43e7``, whose
layout is that of ``fe7e274``) took 3,153 s at 12 threads, with a few of the project's own checks
beside it at the lowest priority. It passed 28 checks, met all seven goals and wrote 15 figures
to ``runs/signoff.csv``, but failed the RTL check::

    FAIL  rtl          5 of 6 items passed, 2472 s
            fail registers: 3001 of 18970 registers' next states differ from the RTL: ...
            note: 744 registers of the RTL have no partner: g_node[3].u_node.fold_gap[1][10], ...
            note: 744 registers of the final netlist have no partner: g_node[0].u_node.block_size[0][0], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if
                  synthesis moved or recoded them, keep their names or list them in [[retimed]]
    SIGNOFF FAIL ruhr_det (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt,
                  levels, faults, record

695 registers were left undecided by the check's proof, all of them in the multipliers of
the scalers and of the pivot unit that release 1.1 restructured (A1.8) and in the reciprocal
square root, which uses the same multiplier. Those rest on the check's random runs. In the RTL
read of those runs, the two-dimensional arrays ``block_size``, ``fold_gap`` and ``layers`` of each
node, the ``layers`` ports of the round sources and the CMACs' ``partial_re_1`` and
``partial_im_1`` carry one flattened index (``fold_gap[1][10]``, ``block_size[30]``), where the
netlist keeps one index for each dimension (``fold_gap[0][0][0]``, ``block_size[0][0]``). These 744
registers found no partner, and the 3,001 registers that they feed, through the node's counters,
credits and queues, differed from their random start states. ``block_size``, ``fold_gap`` and
``layers`` are unchanged since release 1.0, whose whole runs passed this check; that no undecided
register needed the random runs then is the likely difference, but it was not shown.

The equivalence tool proves the synthesized netlist (``make equivalence-synth``) and the placed netlist
with its scan chains (``make equivalence``) of R5 equal to the RTL, and the sign-off command's own equiv
check passed (final netlist against the synthesized one). The arrays were therefore listed under
``[[retimed]]`` in the sign-off configuration (commit ``b13e5d9``), as the check's note offers, with
the reason; what they feed rests on the random runs. The RTL check alone was then run again on R5
(``signoff run signoff/ruhr_det.toml --only rtl -j 4``, 2,490 s) and passed::

    PASS  rtl          7 of 7 items passed, 2490 s
            note: behind [[retimed]], and never changed in the random cycles:
                  g_node[0].u_node.back_folds[5], g_node[0].u_node.back_folds[6], ... and 32 more
            note: not a full proof: 3696 of 58521 compare points rest on 20000 random cycles

So 3,696 of 58,521 compare points rest on random cycles, not on a proof, and 37 registers behind
the listed arrays never changed in those cycles (high bits of the fold and column counters); the
equivalence proofs above cover them. The whole run of the release (V3) repeats the check with the
listing in place.

The figures of R5, at SS with 5% OCV and extracted parasitics unless a corner is named:

=====================================  ==========================  ==========================
figure                                 R5                          release 1.0 (V2)
=====================================  ==========================  ==========================
standard cells after synthesis         71,751                      79,937
standard-cell area                     14,061.3 um²                15,643.6 um²
energy of the workload run             5,486.0 nJ                  5,768 nJ
power of the workload run              108.77 mW                   114.36 mW
setup, ``func``, SS                    +43.4 ps                    +47.3 ps
hold, SS and FF                        +18.1 ps, +9.6 ps           +24.3 ps, +9.1 ps
``hclk`` output path, SS               +70.5 ps                    +78.3 ps
setup, ``shift``, SS                   +301.0 ps                   +309.7 ps
static IR drop, VDD and VSS            1.70%, 2.37%                1.87%, 2.75%
utilization, routed                    53.2%                       57.1%
placed cells                           84,322                      101,273
coverage, lines and branches           100%, 99.6%                 100%, 99.6%
mutants, all and control logic         29 of 30, 17 of 20          28 of 30, 19 of 20
DRC outside the stock classes          0 (default 86 windows)      0 (default 86 windows)
frozen pins, pin order, outline        0 changes                   not checked
=====================================  ==========================  ==========================

The project's own checks ran on R5 in the development build: the SLVT share (0% of 84,322 cells),
the clock report (PASS), the read-path report (worst read path +553.2 ps, worst pivot-loop stage
+48.1 ps), the routed bus plan (``make bus-plan BUS_PLAN_RUN=R5``), the views (every check of
``make views`` ok), equivalence of the synthesized and the placed netlist, the scan-shift check
(32 chains, 19,698 flip-flops, 1,600 cycles), the reset-X check of the routed netlist, the
pass-through proof and the self-test of the checks (11 cases), all of which passed. The read-path
report and the bus plan read the parasitics of the whole run on R5, whose verdict was FAIL on the
RTL check alone.

V3, release run
---------------

V3 ran ``make signoff SIGNOFF_ARGS=--release RUN_NAME=V3`` on a clean clone of commit ``b13e5d9``
beside the shared lock, with ``build/`` linked to an empty folder. The rebuild shared the machine
with the rerun of the RTL check on R5 and a few of its own checks, and the sign-off command and
the own checks after it ran on a machine without other work. Its 20 steps all passed in 6,446 s:

====================  ========  ====================  ========
step                  time (s)  step                  time (s)
====================  ========  ====================  ========
synthesis             23        reset-x               2
placement             79        reset-x-netlist       5
check-floorplan       4         scan-shift            22
clock-tree            59        pass-through-proof    14
global-route          24        vt-share              4
detailed-route        734       clock-report          15
hold-eco              997       read-path-report      192
finish                41        bus-plan              30
release-start         114       views                 102
signoff               3,868     checks-selftest       117
====================  ========  ====================  ========

The sign-off command with the release bars gave::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ruhr_det: 30 passed; not applicable: antenna, rebuilt, levels, faults

with nothing open; ``runs/v3_signoff_report.txt`` holds all lines of its log. The record check
compared the main figures with ``runs/signoff.csv`` of R5, and every one was the same. The rebuilt
synthesized netlist and finished DEF have the same checksums as those of the development build of
R5, so the figures of R5 above stand for V3 too. The RTL check passed with the arrays listed
(7 of 7 items, 3,826 s), the frozen check found the pins, the pin order and the outline of release
1.0 unchanged, and the goals held: 71,751 cells after synthesis (at most 71,940), 14,061 um² of
standard cells (at most 14,080), 5,486 nJ (at most 5,572), a block time of 9,612 cycles (at most
9,800) and the die area of 41,990 um². The mutant check drew the same survivors as the whole run
on R5 (13, 91, 97 and 112), 29 of 30 and 17 of 20.

The own checks of V3 gave the same results as on R5 in the development build: the read-path report
is the same line for line, the bus plan (``make bus-plan BUS_PLAN_RUN=V3``, whose page is committed as
the Routed Bus Plan) counts the chain links at both ends, and ``make views`` passed all its checks.

Not done: the DRC of V3 drew the default 86 windows; the further draws are in the DRC coverage
record. Neither run repeated the check of run R4 that no port path passes through an SRAM pin.
