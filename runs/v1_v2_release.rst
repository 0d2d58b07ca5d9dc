V1 and V2: the release runs
===========================

The release of the block is checked by ``make signoff SIGNOFF_ARGS=--release RUN_NAME=R4`` on a
clean checkout. It rebuilds the layout from the sources to GDS, runs every check of the sign-off
command with the release bars, under which nothing may be open and the main figures are compared
with ``runs/signoff.csv``, and then runs the project's own checks on the routed netlist, the
reports, the bus plan and the views.

V1, stopped by a time-out
-------------------------

V1 ran on a clean checkout of commit ``2076425``. The rebuild gave the layout of R4 again: the
finished DEF has the same checksum as that of the development run, and every figure that both
sign-off runs measured is the same, the mutant figures aside (19 of 20 in control logic against 18
of 20, after run M1). All checks passed except five::

    ERROR sdc          0 of 1 items passed, 5663 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/full/timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 5663 s
    ERROR constrained  0 of 1 items passed, 5663 s
    ERROR clocks       0 of 1 items passed, 5663 s
    FAIL  record       12 of 13 items passed, 0 s
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL ruhr_det (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record

The four timing checks share one audit session of the SS corner, which runs on a single thread. In
the whole run on R4 it took 68 minutes. During V1 eleven DRC runs of further window draws
(run D1) shared the machine at a load of about 24 on 15 cores, and the session was stopped with
about three quarters of its table written. The record check failed only on the four figures that
this session gives. The lock check printed N/A in V1, because the checkout had no copy of the
locked limits beside it to compare with.

The fix is ``patience = 2`` in the sign-off configuration, which doubles every tool's time-out,
and a machine kept free of other runs. Nothing in the design or the constraints changed.

V2
--

V2 ran on the same checkout, moved to commit ``8851cf6``, which changes only the sign-off
configuration. Every layout stage was up to date by content, so the run began with the sign-off
command.

The run took 4,692 s in all, 4,272 s of it in the sign-off command, whose timing audit took 58
minutes on a machine without other work. The lock check passed this time, with the locked limits
beside the checkout. ``runs/v2_signoff_report.txt`` holds the report's lines::

    PASS  exceptions   3 of 3 items passed, 4232 s
    PASS  constrained  19 of 19 items passed, 4234 s
    PASS  clocks       16 of 16 items passed, 4234 s
    PASS  sdc          21 of 21 items passed, 4237 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ruhr_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 19 steps of ``make signoff`` passed, among them the reset-X, scan-shift and pass-through checks
on the routed netlist, the read-path report, the bus plan, the views and the self-test of the
project's checks. The finished DEF has the same checksum as that of the development run, and a
record-by-record comparison of the GDS found only the 125 date stamps of the library and structure
headers different.

===================================  ==============  ==============  ============================
figure                               R4, whole run   V1              V2, release bars
===================================  ==============  ==============  ============================
verdict                              SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS, nothing open
worst setup at SS                    +47.3 ps        +47.3 ps        +47.3 ps
worst hold at FF                     +9.1 ps         +9.1 ps         +9.1 ps
static IR drop, VDD and VSS          1.87%, 2.75%    1.87%, 2.75%    1.87%, 2.75%
power on the workload run            114.4 mW        114.4 mW        114.4 mW
mutants, all and control logic       28/30, 18/20    28/30, 19/20    28/30, 19/20
survivors                            13, 33, 96,     13, 33, 97      13, 33, 96
                                     112
timing audit                         68 min          stopped         58 min
===================================  ==============  ==============  ============================

The mutant draws of V1 and V2 differ in one number (97 and 96), which are the same change to node
3's column window, drawn in the control set. The release bars compare the main figures with
``runs/signoff.csv``, which was recorded on R4. They cannot write the record themselves, and no
figure moved, so it was not written again.

Not done: the GDS comparison is a one-off comparison made for this record and is not a check of
the project. The DRC of the release run drew the default 86 windows, and the further draws are in
run D1.
