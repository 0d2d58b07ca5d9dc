R5: global route over the layer reserves
========================================

The global route of R5 ended 104 tracks over the layer reserves on 102 gcell edges, where R4
ended 3 tracks over on 3 edges (Runs, column "overflow"). All but one of R5's edges lie in the
south-west corner of the die, at the south end of the west pass-through station. The pass-through
kept its layers and tracks.

The figures
-----------

The reserves are the layer adjustments of ``flow/route_layers.tcl``: 25% of the tracks on M2, M3
and M5, 20% on M4 and 10% on M6 and M7. An edge over the reserve still has free tracks, and the
detailed router closed R5 with no violation.

The global route stage (``build/flow/logs/asap7/ruhr_det/base/5_1_grt.log``) gives two totals.
Its first route of the placed tree ends with a congestion table of 118 tracks, which the Routed Bus
Plan quotes in its section "Global Route"::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              775222        126976           16.38%             2 /  0 /  9
    M3             1159532        300463           25.91%             0 /  1 / 55
    M4              894053        289527           32.38%             1 /  0 /  4
    M5              918717        175413           19.09%             0 /  1 / 46
    M6              995860        414852           41.66%             1 /  0 /  1
    M7              796395        144600           18.16%             0 /  1 /  3

The repairs at global routing then add 1,523 hold cells, and the incremental route after them
leaves 104 tracks over on 102 edges. That is the figure of the runs table, and the route guides
that the stage writes belong to it. Its congestion report (``congestion_post_recover_power.rpt``,
the same file as ``congestion_post_repair_timing.rpt`` in R5) merges the layers of one direction
in a gcell into one entry, so the 102 edges appear as 81 entries. In R4 both totals are 3 tracks.

Where the edges lie
-------------------

The gcells are 0.57 um square. The west station ``u_pass_west`` is fenced from x = 2.16 to 10.26 um
and y = 2.16 to 53.92 um, and the forward bank of node 3 (``g_node[3].u_node.u_banks.u_forward``)
stands at x = 11.34 to 19.70 um and y = 2.16 to 44.16 um, behind a halo of 1.08 um. The
``pass_in`` pins enter on M4 at the west edge of the die.

=================================  ==============  ==============  ==========  =======  ======
place                              x (um)          y (um)          direction   entries  tracks
=================================  ==============  ==============  ==========  =======  ======
die edge west of the station       0 to 2.28       7.41 to 11.40   vertical    17       22
west station fence                 2.28 to 10.26   6.84 to 11.40   vertical    42       52
west station fence                 5.70 to 9.69    9.12 to 11.40   horizontal  4        4
halo west of the forward bank      10.26 to 11.40  7.41 to 10.83   vertical    4        5
west edge of the forward bank, M6  10.83 to 11.40  2.85 to 8.55    horizontal  7        7
south of the forward bank          10.83 to 11.97  0 to 2.28       horizontal  6        13
north-west corner of the bank      10.26 to 10.83  43.89 to 44.46  vertical    1        1
=================================  ==============  ==============  ==========  =======  ======

Away from the supply straps on M5 and M7, a vertical edge keeps 28 or 29 tracks after the reserves,
and 28 to 32 nets cross it: 10 to 13 on M3, 9 or 10 on M5 and 7 to 9 on M7. At the die edge two
thirds of these nets are ``pass_in`` nets on their way from the pin to the port cell. Over the
forward bank only M6 is open to horizontal wires, and 9 nets cross edges that keep 8 tracks there.
Two of R4's three edges lay in the same corner, one in the fence at (3.42, 5.13) um and one south of
the bank at (10.83, 1.14) um, and the third north of node 1's vector bank at (223.44, 47.31) um. The
corner was therefore already full in R4.

Why it grew
-----------

Three changes of release 1.1 reach the layout before global routing: the netlist of C2, the scan
order by clock gate (commit ``7b91217``, with the unused ties removed by ``655c8da``), and hold
repair with the kit's delay cells alone (``798a7c1``). The trials T2 to T4 take the sources of R5
and change one of them. The hold cells are those inserted after the tree and at global routing,
both routes are given in tracks over the reserves, and the corner is x < 13 um, y < 12 um.

===  ===================  =============  ===========  ===============  ===========  ============  ======
run  netlist              scan order     hold repair  hold cells       first route  final route   corner
===  ===================  =============  ===========  ===============  ===========  ============  ======
R4   release 1.0          by location    buffers      9,808 and 1,869  3            3 on 3 edges  2
T2   C2, placement of R5  by clock gate  buffers      6,058 and 1,699  139          257 on 224    202
T3   C2                   by location    delay cells  7,654 and 2,775  28           35 on 35      34
T4   release 1.0          by clock gate  delay cells  3,266 and 1,385  46           53 on 53      52
R5   C2                   by clock gate  delay cells  3,232 and 1,523  118          104 on 102    103
===  ===================  =============  ===========  ===============  ===========  ============  ======

The delay cells are not the cause. With the hold repair of release 1.0 on R5's placement (T2) the
overflow more than doubles, all of it in the west column. The scan order by clock gate is the
larger part. On C2's netlist the order of release 1.0 (T3) leaves 35 of the 104 tracks, 34 of them
in the corner. The netlist of C2 adds to it, since with R5's flow the netlist of release 1.0 (T4)
ends at 53 tracks, 52 of them in the corner. Going back to the old order is no fix, because the
tree of T3 needs 7,654 hold cells in place of 3,232, which is what the new order was made to save.

The extra use is vertical. West of x = 12.54 um the route guides of R4 cross the line y = 9.69 um
474 times on M3, M5 and M7, 69 of them on ``pass_in`` nets, and those of R5 540 times, 108 of them
on ``pass_in`` nets. Why the new scan order lengthens these nets in the fence was not traced.

Pass-through tracks
-------------------

The bus layer plan puts the 529 pass-through nets on M6 and M7 with at most three quarters of the
758 free M6 tracks over the stations, and the placement logs of R4 and R5 both give 70%. The routed
databases before the hold ECO were compared along the bus, from each register of ``u_pass_west``
through the repeaters to ``u_pass_east``. The band is the south 54 um of the die.

=========================================  ==========  ==========
figure                                     R4          R5
=========================================  ==========  ==========
bits that reach ``u_pass_east``            529         529
bus wire between x = 20 and 305 um on M6   149,576 um  148,947 um
the same on M7                             29,983 um   30,225 um
the same on M2 to M5                       2,486 um    3,219 um
bits on M6 at x = 40, 120, 200 and 280 um  523 to 530  528 to 529
bits on M2 or M4 at those lines            0 to 11     0 to 2
bus wires on M6 below the core rows        23 to 31    23 to 32
other nets' M6 wires in the band           12 to 140   9 to 94
=========================================  ==========  ==========

The bus kept its tracks in R5. At each of the four lines 528 or 529 bits run on M6, between 0.08
and 56.8 um from the south edge, and other nets take fewer M6 wires in the band than in R4. Some
bits cross a line twice, so R4 counts up to 530. The bus wire off M6 and M7 between the station
columns grew by 733 um, mostly near x = 80 to 100 um (777 um against 292 um) and x = 220 to 260 um
(580 um against 426 um), where the Routed Bus Plan counts 9 and 43 bus wires on M4 at boundaries 2
and 0. The detailed router reported 1,232 nets of the layer plan that leave their layers in
places, against 1,067 in R4.

Commands
--------

R4 was placed again from release 1.0 as the frozen check does, and taken through the tree, the
global route and the detailed route at 4 threads in the release's own tree::

    make release-start
    cd build/release_1_0/src
    make route FLOW_THREADS=4 -o $PWD/build/flow/results/asap7/ruhr_det/base/3_place.odb

This gave R4's hold cells (9,808 and 1,869), its 3 tracks on 3 edges, the route table of the Routed
Bus Plan of release 1.0 figure for figure, and the same bus wires on M4 and M6 at boundaries 0 and
2 (32 and 493, 9 and 522). The sources of R5 (commit ``bfbb4e4``, whose flow and constraints are
those of ``fe7e274``) took R5's placement through the same stages with ``make global-route
FLOW_THREADS=4`` and wrote a global-route database with the same checksum as R5's. The trials ran
in the same way in copies of R5's sources:

- T2: ``flow/clock_tree.tcl``, ``flow/cts.tcl`` and ``flow/route_layers.tcl`` of commit
  ``1363d67``, without ``flow/hold_repair.tcl``, from R5's ``3_place.odb``
  (``make global-route FLOW_THREADS=4 -o $PWD/build/flow/results/asap7/ruhr_det/base/3_place.odb``).
- T3: ``flow/scan_stitch.tcl`` of commit ``1363d67``, from R5's ``2_floorplan.odb`` (``-o`` on that
  file in place of ``3_place.odb``).
- T4: the synthesized netlist of release 1.0 (``build/release_1_0/src/build/flow/ruhr_det/synth.v``)
  as ``build/flow/ruhr_det/synth.v``, from the floorplan on (``make global-route FLOW_THREADS=4``).

The edges, their layers and the crossings of y = 9.69 um come from the congestion report and the
route guides of each run::

    python3 scripts/grt_edges.py build/flow/reports/asap7/ruhr_det/base/congestion_post_recover_power.rpt \
        build/flow/results/asap7/ruhr_det/base/route.guide --cut 9.69 0 12.54

The script fails when the guides and the report are not of one route, as with the first route's
``congestion.rpt``. The bus was measured on DEF written from each ``5_route.odb`` (read_db,
write_def)::

    python3 scripts/pass_through_tracks.py 5_route.def --cuts 40 120 200 280

On R5 the finished ``6_final.def`` gives the same figures within 4 um.

Not checked
-----------

The report gives the overflow of an edge for its direction, not for each layer, so the split of the
104 tracks by layer is known only for the first route (table above). Of the sign-off DRC's windows
over these edges, by column and row from the south-west, (0, 0) and (0, 1) have been drawn on R5,
but not (1, 0), (1, 1) and (1, 4), which hold the edges at the forward bank (record "D2: DRC
coverage of R5", section "Not covered"). Why the scan order by clock gate lengthens the ``pass_in``
nets in the west station was not traced, and no change to the flow was tried.

The base of release 1.2
-----------------------

B2, the base with spare cells, was first entered in the runs table with 97 tracks over the reserves
on 91 edges. That is its first route (``GRT-9038`` in ``5_1_grt.log``); after the repairs at global
routing the stage ends 74 tracks over on 74 edges (``GRT-9010`` after the last incremental route),
the figure that compares with R5's 104 on 102. The runs table now gives 74 for B2, K1, V4 and V5,
whose global route is B2's. By layer the first route of B2 gives M2 9, M3 46, M4 4, M5 32, M6 1 and
M7 5 tracks.

The same script on B2's congestion report and guides (``build/`` of the whole sign-off run of B2)
gives 59 entries and 74 tracks::

    python3 scripts/grt_edges.py build/flow/reports/asap7/ruhr_det/base/congestion_post_recover_power.rpt \
        build/flow/results/asap7/ruhr_det/base/route.guide --cut 9.69 0 12.54

=================================  ================  ============  ==========  =======  ======
place                              x (um)            y (um)        direction   entries  tracks
=================================  ================  ============  ==========  =======  ======
die edge west of the station       0 to 2.28         6.84 to 8.55  vertical    8        9
west station fence                 2.28 to 10.26     5.13 to 9.12  both        33       41
halo west of the forward bank      10.83 to 11.40    6.84 to 7.98  vertical    2        4
west edge of the forward bank, M6  10.83 to 11.97    2.28 to 7.41  horizontal  9        9
south of the forward bank          10.83 to 11.97    0 to 2.28     horizontal  5        9
over node 2's Gram bank, M6        110.01 to 110.58  7.41 to 7.98  horizontal  1        1
over node 1's Gram bank, M6        201.78 to 202.35  4.56 to 5.13  horizontal  1        1
=================================  ================  ============  ==========  =======  ======

72 of the 74 tracks lie in R5's south-west corner, at the same places; the other two are single
M6 edges over the west part of the Gram banks of nodes 2 and 1 (``fakeram_256x64`` at x = 109.46
and 199.10 um), where M6 alone is open to horizontal wires and keeps 7 tracks after its reserve.
West of x = 12.54 um the guides of B2 cross y = 9.69 um 509 times (M3 212, M5 167, M7 130), 118 of
them on ``pass_in`` nets, against 540 and 108 on R5. The corner's crowding thus stands as on R5, a
little lower; why B2 ends 30 tracks below R5 (its placement differs by the 44 fixed spare-cell
islands) was not traced.
