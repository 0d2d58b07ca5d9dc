V4 to V6: the release runs of release 1.2
=========================================

V4 ran ``make signoff SIGNOFF_ARGS=--release RUN_NAME=V4`` on a clean clone of commit ``dee3f47``,
with ``build/`` linked to an empty folder. It rebuilt the base from the sources to GDS, placed
release 1.0 again from its commit, ran the base's frozen check alone (``make frozen-run``), applied
the REVISION patch to a copy of the tree, built the ECO on the finished base, ran every check of
the ECO's sign-off configuration with the release bars, and then the project's own checks on the
ECO's layout. The whole sign-off run of the base B2 shared the machine with its first 55 minutes
(record "S6 to S9, B1, B2, K1"), and the landing checks ran once beside its sign-off run.

V4
--

26 of its 27 steps passed in about 110 minutes:

====================  ========  =====================  ========  ====================  ========
step                  time (s)  step                   time (s)  step                  time (s)
====================  ========  =====================  ========  ====================  ========
synthesis             25        base-frozen            193       reset-x-netlist       2
placement             104       eco-unit-tests         3         scan-shift            23
check-floorplan       4         eco-synthesis          24        pass-through-proof    14, FAIL
clock-tree            76        eco-equivalence-synth  69        vt-share              3
global-route          44        eco-layout             257       clock-report          15
detailed-route        721       eco-equivalence        64        read-path-report      179
hold-eco              736       eco-signoff            3,334     port-sram-paths       161
finish                47        reset-x                2         bus-plan              28
release-start         150                                        views                 109
                                                                 checks-selftest       89
====================  ========  =====================  ========  ====================  ========

The rebuilt synthesized netlist and the finished base DEF have the same checksums as those of the
development build of B2. The base's frozen check against release 1.0 passed (pins, pin order and
outline, 0 changes, verdict PARTIAL as intended). The sign-off command with the release bars gave,
on the ECO's layout::

    PASS  frozen       4 of 4 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 2053 s
            note: survivor 13 (all): .../eco/src/rtl/pivot_unit.sv:133: ...
            note: survivor 91 (control): .../eco/src/rtl/item_fifo.sv:34: ...
            note: survivor 98 (control): .../eco/src/rtl/node.sv:637: ...
    PASS  rtl          7 of 7 items passed, 2096 s
            note: not a full proof: 1135 of 60759 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ruhr_det-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with nothing open; ``runs/v4_signoff_report.txt`` holds the lines of its log. Its figures are those
of K1 but for the mutants: the copy lies at another path in the clean clone, and the draw took 18 of
20 in control logic (survivors 13, 91 and 98) where K1's took 17 of 20. The record check compared
the figures with K1's rows of ``runs/signoff.csv`` and found every one the same.

The pass-through proof failed on 128 of the west station's flip-flops::

    pass-through: pass_out_data[290]: u_pass_west.data_out[290]$_DFF_P_ pin SE comes from
        CKINVDCx20_ASAP7_75t_L rebuffer10989 with 0 inversions, not from scan_en
    pass-through: FAIL, 128 faults

Timing repair had buffered the scan enable of those flip-flops with the kit's clock inverters
(``CKINVDCx20``), which the tracer of ``scripts/pass_through_proof.tcl`` did not take for
inverters, so it stopped there. Commit ``33369de`` lets it trace through them and changes nothing
else. Run on V4's ECO netlist with that commit, the proof passed::

    pass-through: 529 bits traced, 1058 flip-flops, 4926 buffers and inverters on the paths
    pass-through: PASS, each bit of the bus out is the bus in through exactly two flip-flops on clk

and the equivalence tool proved the cone of the bus out equal to the two-cycle reference. The other own
checks passed: reset X on the patched RTL and the routed netlist; the scan shift of 32 chains in
1,600 cycles; SLVT 0% of 85,430 logic cells; the clock report (``clk`` 264.4 to 294.1 ps at SS,
29.7 ps of skew, the port registers of the two edges 7.2 ps apart; ``hclk`` skew 0.8 ps); the
read-path report (worst SRAM read +581.3 ps, worst pivot-loop stage +56.3 ps, both estimates, and
its worst setup slack equal to the sign-off run's +48.8 ps); the port paths through SRAM pins
(none, finding F5); the routed bus plan (``make bus-plan BUS_PLAN_RUN=V4``, whose page is
committed as the Routed Bus Plan); the views, whose abstract is byte for byte that of R5; and the
self-test of the own checks (11 cases, every bad input failed with its message).

V5
--

V5 ran the same command on V4's checkout, moved with ``git pull`` to commit ``33369de``, with
``RUN_NAME=V5``. Between ``dee3f47`` and ``33369de`` only the pass-through proof's tracer, the area
and power report script, the Makefile's picture rule, documents and run records changed, so make
found every stage of the layout and of the ECO up to date (a second each). The base's frozen check
(206 s), the patched copy's unit benches, synthesis and both equivalence proofs, the ECO's whole
sign-off run with the release bars and every own check ran again, and all 27 steps passed::

    PASS  frozen       4 of 4 items passed, 617 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ruhr_det-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ok    pass-through-proof (15 s)
    27 passed, 0 failed

Its figures equal V4's, the mutants included (29 of 30, 18 of 20, survivors 13, 91 and 98). V5 is
the run that passed every step at the release commit; V4 is the last rebuild from a clean
checkout.

V6
--

V6 ran ``make signoff SIGNOFF_ARGS=--release RUN_NAME=V6`` on a clean clone of the release commit
``33369de``, with ``build/`` linked to an empty folder and nothing else on the machine. All 27 steps
passed in 104 minutes:

====================  ========  =====================  ========  ====================  ========
step                  time (s)  step                   time (s)  step                  time (s)
====================  ========  =====================  ========  ====================  ========
synthesis             24        base-frozen            159       reset-x-netlist       3
placement             81        eco-unit-tests         2         scan-shift            18
check-floorplan       3         eco-synthesis          25        pass-through-proof    12
clock-tree            58        eco-equivalence-synth  67        vt-share              2
global-route          23        eco-layout             239       clock-report          13
detailed-route        566       eco-equivalence        66        read-path-report      154
hold-eco              685       eco-signoff            3,167     port-sram-paths       124
finish                43        reset-x                1         bus-plan              25
release-start         102                                        views                 90
                                                                 checks-selftest       85
====================  ========  =====================  ========  ====================  ========

The base's synthesized netlist and finished DEF, and the ECO's synthesized netlist and finished
DEF, have the same SHA-256 sums as those of the development build of B2 and K1 (base DEF
``04193a1d...``, ECO DEF ``29c96461...``). The base's frozen check against release 1.0 passed
(``PASS frozen 3 of 3 items passed``, verdict PARTIAL as intended). The sign-off command with the
release bars gave, on the ECO's layout::

    PASS  frozen       4 of 4 items passed, 608 s
    PASS  drc          3 of 3 items passed, 1935 s
    PASS  mutants      2 of 2 items passed, 1979 s
            note: survivor 13 (all): .../eco/src/rtl/pivot_unit.sv:133: ...
            note: survivor 91 (control): .../eco/src/rtl/item_fifo.sv:34: ...
            note: survivor 97 (control): .../eco/src/rtl/node.sv:637: ...
            note: survivor 112 (control): .../eco/src/rtl/item_fifo.sv:66: ...
    PASS  rtl          7 of 7 items passed, 2146 s
            note: not a full proof: 1135 of 60759 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ruhr_det-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with nothing open; ``runs/v6_signoff_report.txt`` holds the lines of its log. Its figures are K1's,
the mutants included (29 of 30, 17 of 20, survivors 13, 91, 97 and 112), and the record check found
every figure equal to K1's rows of ``runs/signoff.csv``: setup +48.8 ps and hold +24.6 ps at SS,
hold +9.5 ps at FF, 71,662 cells after synthesis, 14,177.8 um2, 5,488 nJ, 108.8 mW, IR drop 2.36%,
0 cells removed, resized or moved and 72 nets rerouted by the frozen check. The own checks gave the
figures of V4: the pass-through proof passed (529 bits, two flip-flops each), the scan shift of 32
chains in 1,600 cycles, reset X on the patched RTL and on the routed netlist, SLVT 0% of 85,430
logic cells, no port path through an SRAM pin, the clock report (``clk`` register skew 29.7 ps),
the read-path report (worst setup +48.8 ps, as the sign-off run), the views (clock to
``estimate_valid`` at 4 fF 387.5 to 413.9 ps in the slow model and 222.2 to 236.2 ps in the fast
one, each written in a session of its own corner), and the self-test of the own checks (11 cases).

V6 is the release run of release 1.2: a clean checkout of the release commit, every step passed.

Not done
--------

The DRC of V4, V5 and V6 ran the default draw; the further draws of finding F2 ran on V6's layout
after it (record "F2: DRC coverage of the release layout"). The timing models' clock tree paths
were not read from the views.
