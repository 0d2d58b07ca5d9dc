M1: bench tests for the surviving mutants
=========================================

The mutant check of the whole sign-off run on R4 passed, but left four survivors:

======  =======  ======================  ==========================================================
mutant  set      place                   change
======  =======  ======================  ==========================================================
13      all      rtl/pivot_unit.sv:133   ``held_id[4]`` stuck at 1 on the held-entry path of the
                                         pivot broadcast
33      all      rtl/node.sv:637         node 3's first column window, ``column_distance == 4'd1``
                                         compared with 0
96      control  rtl/node.sv:637         the same change as 33
112     control  rtl/node.sv:800         node 3's CMAC always prefers the forward stream
======  =======  ======================  ==========================================================

The results stay bit-exact under all four, so the bench needed checks of the schedule itself. Two
were added: the block time of every interval of the workload run against a figure derived from the
schedule, and an assertion that the held-entry path is never taken.

Block time
----------

The block time is derived in the Ruhr-DET Specification, section "Block time", as 9,608 ± 396
cycles for a block with the next Cholesky beside it and 9,048 ± 396 cycles for the last block of the
run. The tolerance is one hop of 11 cycles at each of the 36 pair changes of an interval and comes
from the derivation alone. The testbench checks every interval of run workload against these
figures. On the design the intervals are 9,612, 9,605, 9,590 and 9,060 cycles, and
``bench_rb_cycles`` (9,612) and ``bench_cycles`` (50,435) are unchanged.

In the mutant run, run workload catches 112::

    BENCH FAIL block time of block 1 is 10219 cycles, outside the derived 9608 +- 396 (at 22873.500 ns, clk cycle 22873)
    BENCH FAIL block time of block 3 is 10214 cycles, outside the derived 9608 +- 396 (at 42927.500 ns, clk cycle 42927)

The change to the column window gives 9,606, 9,631, 9,580 and 9,076 cycles, inside the tolerance,
and passes this check.

Held-entry path
---------------

A checker bound to ``pivot_unit`` from the testbench was tried first. The design check of the sign-off
command refused it::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/ruhr_det_tb.sv:1129 bind pivot_unit

The assertion was therefore placed in ``rtl/pivot_unit.sv`` beside the path, and this failing check is
the reason for the change after the RTL freeze. Synthesis of the changed RTL (``make synth`` in a
build folder of its own) gave a netlist that is byte-identical to the one of R4 (``cmp`` on
``synth.v``, 79,953 cells).

The assertion was seen to fail on two temporary copies of ``rtl/``. With node 3's first column
window cut from 19 to 3 cycles (the change of mutants 33 and 96), run workload gives 10 failures in
the four-state simulator, such as::

    scaled entry 038 held behind the reciprocal of pivot 04 on the broadcast

The estimates stay bit-exact in that run, so the bench's own verdict is BENCH PASS and only the
assertion fails it. Built with Verilator, the same copy stops at the first failure, at 838 ns. With
``held_valid`` set by every scaled entry, run pivot gives 120 failures and wrong estimates. The
mutant simulations of the sign-off command read the RTL without its assertions, so the assertion
cannot catch 33 and 96 there.

Result
------

``signoff run signoff/ruhr_det.toml --only design,bench,coverage -j 4`` passed (11 runs, 3.3 s of
simulation in all), and ``make bench`` passed all 11 runs in the four-state simulator.
``signoff run signoff/ruhr_det.toml --only mutants -j 4`` passed in 617 s.

==================================  ======================  ======================
figure                              R4, whole sign-off run  this change
==================================  ======================  ======================
mutants caught, all modules         28 of 30, 93.3%         28 of 30, 93.3%
mutants caught, control logic       18 of 20, 90%           19 of 20, 95%
survivors                           13, 33, 96, 112         13, 33, 96
line and branch coverage            100%, 99.6%             100%, 99.6%
``bench_rb_cycles``                 9,612                   9,612
``bench_cycles``                    50,435                  50,435
==================================  ======================  ======================

Survivor 13 is on a path that the schedule never takes, and the assertion is the evidence. Survivors
33 and 96 move the block time by 19 cycles, far inside the tolerance, and fail only the assertion,
which the mutant check does not simulate.

Not done
--------

The hop latency of the derivation (11 cycles) was read from run pivot, not counted stage by stage in
the RTL. The pivot run has no derived figure of its own, because its blocks run one at a time with
register reads between them, and its interval (2,814 cycles) includes that traffic. The whole
sign-off run was not repeated for this change. Because the netlist is unchanged, the layout of R4
stands.
