F2: DRC coverage of the release layout
======================================

The drc check of the sign-off command runs the flow's KLayout deck on a draw of 86 of the die's 429
windows of about 10 um (record "DRC coverage of the die, R4", for the windows and the tally).
Finding F2 of the review of release 1.1 asks for the default draw, seeds 1 to 8 and 50 to 52 and
further draws as the machine allows on the release layout rebuilt from the release commit, with
nothing else on the machine, aiming at 95% of the windows.

Runs
----

The layout is that of the release run V6 (clean checkout of ``33369de``; the ECO's layout, whose
DEF has the same checksum as K1's). The default draw is that of V6's whole sign-off run of the
ECO's configuration. The seeds ran after V6 had ended, in the same checkout, with nothing else on
the machine, five at a time with three threads each::

    make -j5 drc-seeds SEEDS="..." DRC_SEEDS_THREADS=3 SIGNOFF_CONFIG=signoff/ruhr_det_eco.toml \
        DRC_DEFAULT_DRAW=build/signoff/eco/drc FLOW_OUTPUT=build/flow/ruhr_det/revision

which calls ``signoff run signoff/ruhr_det_eco.toml --only drc --seed N -j 3 --out
build/drc_seeds/seedN`` for each seed. Seeds 1 to 5 ran first (02:07 to 02:43 UTC); seeds 6 to 8
and 50 to 52 and then 9 to 22 followed as places became free (02:45 to 05:17 UTC). A first start of
the second group was stopped after two minutes and started again, because its list held two seeds
more than the session had time for; the stopped runs were deleted and are not counted. The tally
over all draws was then made by::

    $PYTHON_EXE scripts/drc_windows.py --def build/flow/ruhr_det/revision/final.def \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef \
        build/signoff/eco/drc build/drc_seeds/seed1 ... build/drc_seeds/seed22

in the order of the table.

The figures below come from the output of ``scripts/drc_windows.py`` and from each run's
``report.json``. The drc time is the one that each run's report gives; the default draw ran inside
V6's whole sign-off run, the seeds five at a time. "Outside stock" is the figure
``drc_violations`` and "stock markers" is ``drc_stock_markers``.

=======================  =======  =====  ===  =======  =====  =============  =============
draw                     drc (s)  drawn  new  covered  share  outside stock  stock markers
=======================  =======  =====  ===  =======  =====  =============  =============
default, release run V6  1,935    86     86   86       20.0%  0              118,160
seed 1                   2,076    86     61   147      34.3%  0              119,464
seed 2                   1,978    86     47   194      45.2%  0              120,006
seed 3                   1,980    86     28   222      51.7%  0              117,639
seed 4                   1,980    86     26   248      57.8%  0              115,928
seed 5                   1,975    86     21   269      62.7%  0              115,351
seed 6                   2,242    86     18   287      66.9%  0              117,171
seed 7                   2,242    86     11   298      69.5%  0              117,713
seed 8                   2,272    86     9    307      71.6%  0              117,086
seed 50                  2,232    86     8    315      73.4%  0              115,270
seed 51                  2,269    86     6    321      74.8%  0              115,793
seed 52                  2,150    86     3    324      75.5%  0              117,747
seed 9                   2,198    86     3    327      76.2%  0              116,443
seed 10                  2,227    86     6    333      77.6%  0              114,624
seed 11                  2,213    86     4    337      78.6%  0              118,436
seed 12                  2,183    86     1    338      78.8%  0              116,394
seed 13                  2,146    86     3    341      79.5%  0              119,085
seed 14                  2,209    86     1    342      79.7%  0              116,566
seed 15                  2,093    86     3    345      80.4%  0              115,045
seed 16                  2,161    86     4    349      81.4%  0              115,763
seed 17                  2,144    86     2    351      81.8%  0              117,152
seed 18                  2,048    86     4    355      82.8%  0              115,320
seed 19                  1,940    86     4    359      83.7%  0              113,202
seed 20                  2,026    86     1    360      83.9%  0              117,455
seed 21                  2,126    86     0    360      83.9%  0              116,907
seed 22                  2,078    86     0    360      83.9%  0              116,878
=======================  =======  =====  ===  =======  =====  =============  =============

Every run ended with ``PASS drc 3 of 3 items passed`` (``gds/wires``, ``gds/cells`` and ``deck``)
and ``drc_violations`` 0, so no marker lies outside the stock classes in any window drawn. The
stock markers of the 26 draws fall in the 16 rules of R4's draws: ``GATE.S.1``, ``LIG.LISD.S.7``,
``LIG.S.4-5``, ``LIG.SDT.S.8``, ``M1.S.2``, ``M4.S.3``, ``M4.S.4``, ``M4.S.5``, ``M5.S.5``,
``V0.S.1``, ``V1.S.4`` and the supply via rules ``V2.M3.AUX.2`` and ``V4.M5.AUX.2`` to
``V7.M8.AUX.2``.

Windows covered
---------------

After 26 draws, 360 of the 429 windows (83.9%) have been checked on the release layout, against
336 after twelve draws on R4 and 225 after four on R5. After the eleven draws that F2 names (the
default draw, seeds 1 to 8 and 50 to 52) the count was 324 (75.5%); the fourteen further seeds
added 36. The windows of the south-west corner that hold the edges over the global route's
reserves (columns 0 and 1, rows 0 and 1; record "F4") are all among those checked.

The draw is not even over the die. Over the 26 draws a window of rows 5 to 8 was drawn 6.9 to 7.9
times on average, one of row 12 (the north edge with the factor banks) 2.2 times and one of row 1
(over the south banks) 2.8 times. The new windows a seed added fell from 61 for seed 1 to 0 to 4
for each of the last ten seeds, and seeds 21 and 22 added none.

Windows never drawn
-------------------

69 windows have not been checked: 34 that hold only standard-cell rows and 35 that lie partly or
wholly over an SRAM macro. By row from the south edge they are 5, 10, 11, 5, 1, 0, 0, 0, 0, 2, 2, 12
and 21 (rows 0 to 12). Grouped from the never-drawn list that ``scripts/drc_windows.py`` prints,
as column,row:

==============================  ===============================================  ==================
what lies there                 windows with rows                                macro only
==============================  ===============================================  ==================
standard-cell rows only         29,0 30,0 9,1 24,1 29,1 30,1 29,2 30,2 30,3      -
                                0,9 32,9 15,10 31,10 0,11 1,11 2,11 13,11
                                14,11 15,11 29,11 30,11 0,12 1,12 2,12 3,12
                                7,12 13,12 14,12 15,12 19,12 29,12 30,12 31,12
                                32,12
node 3 banks, south edge        2,0 4,1 6,1 7,1 1,2 6,2                          5,2 5,3
node 2 banks, south edge        11,2 12,2                                        -
node 2 and 1 forward banks      16,2                                             -
node 1 banks, south edge        21,2 21,3                                        -
node 0 banks, south edge        26,0 31,0 26,1 31,1 26,2 31,2 26,3 31,4          27,1 27,3
factor banks, north edge        6,11 21,11 4,12 5,12 6,12 12,12 20,12 21,12      5,11 27,11
                                27,12 28,12
==============================  ===============================================  ==================

A window of the last column lies wholly over the macro and contains only its pins and the wires
above it, because the macros are black boxes in the GDS.

Not covered
-----------

The goal of 95% (408 windows) was not reached: 48 more windows would be needed. The draws
stopped after seed 22 so that the session could land its records; no DRC deck has run on the 69
windows listed above on this layout. Seeds 18 to 22 added 4, 4, 1, 0 and 0 new windows, so at that
rate a further seed adds a window or less, and 95% would take far more draws than a session
holds (five draws take about 36 minutes on this machine). The draw's weight
follows the window's place on the die (rows 5 to 8 about three times as often as rows 1 and 12),
which is the sign-off command's choice; seeds alone do not reach the edge rows.

The window GDS files of the seed runs are kept as written under ``build/drc_seeds`` of the release
checkout, with their reports, logs, ``violations.txt`` and marker databases; they are not
committed. ``make drc-seeds`` (``flow/drc_coverage.mk``) repeats any seed, and
``build/drc_seeds/windows.txt`` of a run holds the tally of its seeds with the default draw.
