V7 and V8: short core resets, the lock of release 1.2, and sign-off of its layout
=================================================================================

The pivot-loop assertion
------------------------

Core resets of one or two ``clk`` cycles while a block's Cholesky ran made the pivot-loop
assertion of ``ruhr_det`` fail in all four nodes about ten cycles after the release, and so
did power-up resets of a few cycles from a random start state. The assertion checked
``$past(accumulated, 12)`` under ``disable iff (core_reset)`` alone. The sampled history runs
on through the reset, so for up to twelve cycles after a short reset it still saw an
accumulation made before the reset, whose pivot the reset had dropped::

    ERROR: rtl/ruhr_det.sv:654: r(j) reached node 0 more than 12 cycles after the last accumulation of a(j,j)
           Time: 2516500  Scope: core_reset_pulse_tb.dut.g_pivot_loop[0]

The assertion now also needs no core reset at any of the last twelve ``clk`` edges
(``recent_core_reset``, twelve ``$past`` terms). A forward form with ``##12`` in the consequent
passed in the four-state simulator but does not elaborate in Verilator, which the sign-off
bench uses (``Unsupported: Implication with sequence expression``). No other assertion of the
RTL looks back in time. The testbench and its checks are locked and have no such assertion.

The new bench ``tb/core_reset_pulse_tb.sv`` (``make reset-pulses``) commits K = 8, B = 2, sends
blocks of 16 Gram and 4 matched-filter beats with ``estimate_ready`` high, and pulls ``rst_n``
low for one and for two ``clk`` cycles at 0 to 100 cycles after each block's last Gram beat.
Eight further runs start from random register states with power-up resets of one to four
cycles. Every run ends with the three blocks of the ``short`` case, compared beat by beat with
the model.

=======================================  ===========================  ======================
run                                      RTL before the change        RTL after the change
=======================================  ===========================  ======================
sweep, 202 core resets                   168 assertion failures       pass
                                         (42 resets, four nodes)
power-up, 1 to 4 cycles, seeds 1 and 2   every run fails (4 or 8      pass
                                         failures each)
=======================================  ===========================  ======================

The blocks after the resets matched the model in every run, before the change as well. With
the pivot of node 2 forced off for 40 cycles after the first accumulation, the changed
assertion failed twice in that node, so it still catches a late pivot. The bench runs in the
four-state simulator only.

The synthesized netlist of the changed RTL has the same SHA-256 (``f1697404...``) as release
1.2's synthesis of its patched RTL, rebuilt at ``e07b206``, so the layout of release 1.2 stands.

The lock of release 1.2
-----------------------

The locked limits gave the planned size as 80,000 cells, the figure to which it was raised
after the first synthesis, so the size check passed up to 120,000 cells. They now give the
required about 50,000, which allows 75,000. The locked testbench and control-plane unit bench
are now those of release 1.2, with the REVISION checks, and a limits file of a 1.2 GHz grade
was added. Before the copy, the lock check failed on four files.

A bench with the REVISION checks fails on the RTL of release 1.1, so the main tree takes the
register file change of ``eco/revision.patch`` into its RTL. Its synthesis is the netlist above,
which is release 1.2's synthesis of the patched RTL byte for byte. The layout of release 1.2 is
the base of ``33369de`` with the REVISION ECO, which the RTL of this tree no longer builds, so
``make release-layout`` builds it from that commit with the commit's own make, and ``make
signoff`` judges it with the RTL, bench and synthesis of this tree. The patch, the ECO stage
and its configuration stay in the tree outside the build and CI.

V7
--

V7 ran ``make signoff SIGNOFF_ARGS=--release RUN_NAME=V7`` on a clean clone of ``57575ed``, with
``build/`` linked to an empty folder and the folder with the lock beside the clone. After its
layout step the checkout was moved to ``e728b9d``, which only adds the placed DEF and netlist of
the base that the self-test reads, and the remaining steps ran from there. The layout of release
1.2, rebuilt from ``33369de`` in 1,896 s, has the same DEF files as B2 and K1 (base
``04193a1d...``, ECO ``29c96461...``), and this tree's synthesis has the SHA-256 ``f1697404...``
above. The base's frozen check against release 1.0 passed. The sign-off command with the release
bars gave, on the ECO's layout with this tree's RTL, bench and synthesis::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 85 s
    PASS  bench        15 of 15 items passed, 261 s
    PASS  frozen       4 of 4 items passed, 567 s
    PASS  mutants      2 of 2 items passed, 1975 s
    PASS  rtl          7 of 7 items passed, 2282 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ruhr_det-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared all 53 locked files, and the size check gave ``71374 cells (at most
75000), buffers and ties aside; 50000 planned``. The mutant check caught 29 of 30 and 18 of 20,
with survivors 13, 91 and 98. The figures equal those of K1: setup +48.8 ps at SS, hold +9.5 ps at
FF, 71,662 cells after synthesis, 14,178 um2, 108.82 mW, block time 9,612 cycles.

Two own checks failed, scan shift (``chain 0 position 0: u_output_unit.estimate_data[87]$_DFFE_PP_
shifts from u_output_unit.estimate_data[82]$_DFFE_PP_, not from scan_in[0]``) and the read-path
report (``worst setup slack -5831.1 ps, sign-off run +48.8 ps, more than 1 ps apart``). The
equivalence step had called ``make equivalence PLACED_NETLIST=`` with the ECO's ``6_final.v``. That
variable also names a target of the placement's netlist rule, so make placed this tree's RTL and
wrote its placed netlist over the ECO's before the proof. The proof, reset X on the netlist and
the pass-through proof then passed on that netlist, and the scan chains and the timing of the
read paths did not match it. The sign-off command writes its own netlist from the DEF and was not
affected. ``b3eb448`` calls the proof without the variable and gives the own checks the copy of the
netlist that the release's make publishes (``revision/final.v``).

V8
--

V8 moved V7's checkout to ``b3eb448``, copied the ECO's published netlist back over the
overwritten ``6_final.v``, and ran ``make signoff SIGNOFF_ARGS=--release RUN_NAME=V8`` again on
V7's build, alone on the machine. Make found the layout, the start of release 1.0 and the
synthesis up to date, and every other step ran again. All 19 steps passed in 67 minutes:

====================  ========  ====================  ========  ====================  ========
step                  time (s)  step                  time (s)  step                  time (s)
====================  ========  ====================  ========  ====================  ========
release-layout        1         signoff               3,162     clock-report          18
release-start         1         reset-x               1         read-path-report      190
base-frozen           159       reset-pulses          6         port-sram-paths       165
synthesis             1         reset-x-netlist       4         bus-plan              32
equivalence-synth     67        scan-shift            21        views                 24
equivalence           70        pass-through-proof    20        checks-selftest       114
                                vt-share              5
====================  ========  ====================  ========  ====================  ========

The sign-off command with the release bars gave ``SIGNOFF PASS ruhr_det-eco: 30 passed`` (not
applicable: antenna, rebuilt, levels, faults) with nothing open and the figures of V7
(``runs/v8_signoff_report.txt``). Its mutant draw caught 29 of 30 and 17 of 20, with survivors
13, 91, 97 and 112, as in K1 and V6, where V7 drew 18 of 20. The read-path report gave the
sign-off run's worst setup slack, +48.8 ps, and the proof of the ECO's routed netlist against this
tree's RTL ended EQUIVALENT. The bus plan of V8 (Routed Bus Plan) has the figures of V4.

================================  ==============================  ==============================
item                              V6 (release 1.2 at its commit)  V8 (this tree's RTL and bench)
================================  ==============================  ==============================
locked planned size               80,000 cells                    50,000 cells
size check                        at most 120,000                 71,374 of at most 75,000
locked testbench                  release 1.1's                   release 1.2's
synthesized netlist (SHA-256)     ``f1697404...`` (patched copy)  ``f1697404...``
finished DEF of the ECO           ``29c96461...``                 ``29c96461...``
setup at SS, hold at FF           +48.8 ps, +9.5 ps               +48.8 ps, +9.5 ps
mutants                           29 of 30, 17 of 20              29 of 30, 17 of 20
verdict                           SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed
================================  ==============================  ==============================

Not run: the short-reset bench in Verilator, and any bench with the clocks near the ratio limit
of the configuration crossing. The layout flow of this tree, which places the RTL with REVISION,
was run through placement by CI only.
