V4 and V5: the release runs of release 1.2
==========================================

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

Not done
--------

The DRC of V4 and V5 drew the default windows only; the further draws of finding F2 were left for
a session of their own. V5 was not a clean rebuild: it reused V4's build of the same sources. The
timing models' clock tree paths were not read from the views of V4.
