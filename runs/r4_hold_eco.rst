R4: hold ECO on the routed database
===================================

The whole sign-off run on R3 passed, but with +2.1 ps of hold at FF on ``scan_in[28]``, and
+6.2 and +7.5 ps on two more scan inputs. Flat timing at the top can read a block's hold a few
picoseconds worse than the block alone, so R4 adds a hold ECO on the routed database of R3 and
leaves every other stage as it was. The layout up to detailed routing is bit for bit that of R3.

Cause
-----

The flow repaired hold after the tree and at global route with a margin of 10 ps, yet sign-off
read 2.1 ps on this path::

    Startpoint: scan_in[28] (input port clocked by clk)
    Endpoint: g_node[0].u_node.u_cmac.a_re[12]$_DFFE_PP_
                                  0.0000    0.1535   input external delay
                                            0.1992   data arrival time
                                            0.1970   data required time
                                            0.0021   slack (MET)

Input budgets count from the mean clock arrival at the registers, and the constraints name the
register closest to that mean as the reference pin. The saved constraints of the flow name the
register chosen after the tree, on estimated wires. Sign-off chooses it again on the extracted
layout, and its reference at FF arrives about 5 ps earlier, so the flow read 7.4 ps where sign-off
reads 2.1 ps. Internal paths agreed within about 1 ps.

Fix
---

``make eco`` (``flow/eco_hold.tcl``) reads the routed database, extracts it, reads the
constraints again so that the reference pins are chosen on the routed tree, and finds every
endpoint that meets hold at the fast corner by less than ``ECO_HOLD_MARGIN`` (10 ps) while setup
at the slow corner has at least ``ECO_SETUP_RESERVE`` (100 ps). Each gets one ``HB1xp67`` delay
cell next to its pin. Only the new cells are legalized, the other cells are locked meanwhile, and
only the nets that the new cells cut are routed again, incrementally. The finished layout is made
from the ECO's own flow variant. In this view the worst hold at FF was 1.5 ps before the ECO.

The stage added 48 delay cells, every one on a scan link (an ``SI`` pin), and moved no other
cell. The router closed the changed nets with no violation in 199 s.

Result
------

========================================  ================  ================
sign-off figure                           R3                R4
========================================  ================  ================
worst setup slack, SS                     +47.3 ps          +47.3 ps
worst hold slack, FF                      +2.1 ps           +9.1 ps
worst hold slack, SS                      +5.8 ps           +24.3 ps
endpoints under 8 ps of hold at FF        3                 0
placed logic cells                        101,225           101,273
router violations, DRC, LVS               0, clean, clean   0, clean, clean
static drop VDD / VSS                     1.87% / 2.75%     1.87% / 2.75%
power at SS                               114.4 mW          114.4 mW
verdict                                   SIGNOFF PASS      SIGNOFF PASS
========================================  ================  ================

The worst hold at FF is now an internal path, ``u_scaler.shift_1[2]`` to
``u_multiplier.shift_a[3]`` in node 1, which the ECO's own timing put just above its margin.

``make signoff`` on a clean checkout of commit c2d7283 rebuilt R4 bit for bit and gave SIGNOFF
PASS, but stopped in ``make bus-plan``, which looked for the global route log beside the finished
database, now in the ECO's own variant::

    Error: bus_plan.tcl, 856 couldn't open ".../logs/asap7/ruhr_det/eco/5_1_grt.log"

Commit 16e4b13 reads that log from the first variant, and ``make signoff`` on a clean checkout of
it passed all 18 steps, with the same layout and figures. The DRC deck of the sign-off command
ran on 86 of the die's 429 windows, as it does by default.
