R2 and R3: hold, port buffers, grid and router faults
=====================================================

Run R1 left four misses that the layout could mend: hold after the clock tree, ports without a
buffer, static IR drop and the router's faults in the grid and the macro row. Runs R2 and R3
rebuilt the block from the same netlist (S2) through GDS with the fixes below. R3 is the layout of
the whole sign-off run.

Hold
----

After the tree in R1, repair inserted 4,462 hold cells and stopped at -59.7 ps with::

    [WARNING RSZ-9913] No room was found in the rows for more hold cells.

It stalled first on ``u_pass_west.data_out[202]`` at -61.8 ps for seven passes. The pass-through
registers stand in exclusive fences at the core edges, and repair cells join no fence, so a hold cell
for a station register could only stand outside the 8.1 um column. The platform also bars every cell
of the xp67 size, which takes the ``HB`` delay cells with it.

The hook before the tree (``flow/clock_tree.tcl``) now removes the fences, which have served
placement by then, and frees ``HB1xp67`` to ``HB4xp67`` for repair. The hook before global routing
frees them again for the repair there. A trial on the placement of R1 showed the effect of both:

============================  ==============  ==============
after repair at the tree      R1              R1 placement,
                                              fences off
============================  ==============  ==============
worst setup slack, slow       +34.3 ps        +32.9 ps
worst hold slack              -59.7 ps        +10.0 ps
hold cells                    4,462           10,754
============================  ==============  ==============

Hold is met with the 10 ps margin in R2 and R3 at the tree and after global routing.

Port buffers
------------

The flow had kept buffers off the ports, and the electrical check found 407 ports that meet logic
directly. With port buffering on, 892 inputs and 724 outputs got a ``BUFx2`` at placement, but the
global route of R2 then ended 2,900 tracks over the layer reserves on 1,988 edges. All of them lay
in the south rows at the two edges, and the congestion report named the pass-through nets::

    comment: capacity:27 usage:35 congestion:8
    bbox = (311.7900, 0.0000) - (312.3600, 0.5700) on Layer -

The buffers of the 1,058 pass-through ports stood just inside the core from their station columns, so
each bit left its column towards the core and came back. The hook after global placement
(``flow/port_buffers.tcl``) now puts each of them into the fence of the station that it serves, and the
detailed placer legalizes it there. The overflow fell to 62 tracks in R2 and 3 in R3, each within the
free tracks of its edge.

Grid and bumps
--------------

The sign-off drop analysis gives M8 and M9 a sheet resistance of 0.401 ohm, as M7, where the flow
takes 0.0084 and 0.0089. With straps of 1.6 um every 10.8 um on M8 and every 21.6 um on M9 the drop
was 10 to 20 mV over most of the block and 26.1 mV (VDD) and 33.4 mV (VSS) at the south-west corner,
far from every bump of that plan. Most of it came from the M8 straps between bumps, which each carried
about 2 mA over up to 43 um.

M8 now has straps of 1.7 um every 5.4 um and M9 straps of 1.8 um every 10.8 um, close to the 2 um
maximum width, with the rails evenly interleaved. The bumps keep their 43.2 um checkerboard but now
fill the die in eight columns and three rows, centred, so that no corner lies beyond the outer bumps.

Router faults
-------------

The 27,277 minimum-area faults of R1 were the M6 pads of the via stacks between the M5 and M7 straps
(54 x 32 nm, against 0.0022 um2). ``flow/pdn_stacks.tcl`` now adds an M6 bar of 80 nm along the
stack's own track. The 14 spacing faults lay between abutting SRAMs, whose origins are rounded up to
the site grid and left gaps of 10 and 20 nm between their M4 obstructions. One more site gave R2 gaps
of 64 and 74 nm, and three faults remained at 64 nm, because M4 asks 72 nm next to a wide shape::

    violation type: Metal Spacing
        srcs: inst:g_node\[2\].u_node.u_banks.u_gram.u_ram inst:g_node\[2\].u_node.u_banks.u_vector.u_ram
        bbox = (109.1780, 2.1600) - (109.2420, 44.1600) on Layer M4

``flow/macros.tcl`` now moves an origin on by whole sites until the gap is at least 75 nm, and R3
routed without a fault.

Results
-------

Figures at the tree and global route come from the flow's own reports, with the layer reserves of
``flow/route_layers.tcl``. The sign-off run on R2 was limited to slack, electrical, ir and clocks,
and its clock audit was stopped to free the machine for the whole run on R3.

==============================  ================  ================  ================
figure                          R1                R2                R3
==============================  ================  ================  ================
setup WNS after the tree        +34.3 ps          +35.7 ps          +33.9 ps
hold WNS after the tree         -59.7 ps          +10.0 ps          +9.7 ps
hold cells, tree and route      4,462 and -       9,606 and 1,966   9,808 and 1,869
global route over the reserve   0 tracks          62 tracks         3 tracks
router faults                   27,291            3                 0
detailed route                  702 s             589 s             534 s
cell and macro area             22,198 um2        22,981 um2        22,876 um2
setup WNS, sign-off             +43.9 ps          not run           +47.3 ps
hold WNS, sign-off              -56.4 ps (SS)     met               +2.1 ps (FF)
drop VDD and VSS, sign-off      4.14%, 5.30%      1.78%, 2.50%      1.87%, 2.75%
sign-off verdict                FAIL              partial run       SIGNOFF PASS
==============================  ================  ================  ================

The whole sign-off run on R3 was made by ``make signoff`` on a clean checkout, which rebuilt the
same layout bit for bit, and ended::

    PASS  slack        42 of 42 items passed, 661 s
    PASS  ir           2 of 2 items passed, 1860 s
    PASS  clocks       16 of 16 items passed, 3809 s
    SIGNOFF PASS ruhr_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are in ``signoff.csv``, and the report's lines in ``r3_signoff_report.txt``. The
hold margin at FF is thin (+2.1 ps from ``scan_in[28]``), although the flow repaired hold to a margin
of 10 ps on its own estimate of the wires.
