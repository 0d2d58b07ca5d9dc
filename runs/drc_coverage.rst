DRC coverage of the die, R4
===========================

The drc check of the sign-off command cuts the GDS of the block into windows and runs the flow's
KLayout deck on a draw of them, 86 of the die's 429 windows, which is a fifth. ``--seed N`` draws
other windows. The layout of R4 was checked with seeds 1 to 8 and 50 to 52 in addition to the
default draw of the whole sign-off run, and ``scripts/drc_windows.py`` tallies which windows these draws
covered.

Windows
-------

The die of 324.0 x 129.6 um is divided evenly into 33 columns and 13 rows, which are the counts of
10 um windows rounded up, so each window is 9.818 x 9.969 um. Columns count from the west edge and
rows from the south edge, both from 0. A window's GDS holds every wire and via that comes within
about 0.6 um of the window and every cell that reaches into it, all of them whole, so its bounding
box is wider than the window and does not give the position alone.

The script therefore reads only M2 to M9 and V1 to V8 of each window GDS and takes the one grid
cell that all of these shapes touch when the cell is widened by 1 um. It reads the die from the
DIEAREA of ``final.def`` and names the macros in each window from the DEF and the macros' LEF. It
stops with exit code 2 when a folder holds no window, when a window cannot be read, fits no grid
cell or more than one, when two windows of one run fall on the same cell, or when the count of
windows differs from the count stated in the run's report. A vote by the centres of all shapes
placed the 258 windows of the default draw and seeds 1 and 2 on the same cells, but it could not
place window84 of seed 3. That window lies over the forward bank of node 3 and takes most of its
cells from the column to the west (44% and 42% of its shapes), so the vote was dropped.

A folder without windows and a window cut short were both refused::

    drc windows: FAIL, build/drc_seeds/bad_empty/drc holds no window*.gds
    drc windows: FAIL, cannot read build/drc_seeds/bad_truncated/drc/window0.gds: Unexpected
        end-of-file (position=199994, record number=15624, cell=ruhr_det), in file:
        build/drc_seeds/bad_truncated/drc/window0.gds in Layout.read

Runs
----

Every seed was run on the finished layout of R4 as::

    signoff run signoff/ruhr_det.toml --only drc --seed N -j 4 --out build/drc_seeds/seedN

with the printed lines kept in ``build/drc_seeds/seedN.log``. The default draw comes
from the whole sign-off run of ``make signoff`` on the clean checkout of commit 16e4b13. Its GDS
differs from that of the development build only in the dates of the library and structure
headers. That run used 12 threads beside the other checks. The tally was made by::

    $PYTHON_EXE scripts/drc_windows.py --def build/flow/ruhr_det/final.def \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef \
        build/signoff/full/drc build/drc_seeds/seed1 ... build/drc_seeds/seed8 \
        build/drc_seeds/seed50 build/drc_seeds/seed51 build/drc_seeds/seed52

where ``build/signoff/full/drc`` is the drc folder of the clean-checkout run.

The figures below come from the output of ``scripts/drc_windows.py`` and from each run's
``report.json``. Seeds 1 and 2 ran together, then 3 and 4, 5 and 6, and 7 and 8. Seeds 50 to 52
ran one after another beside them, and 51 and 52 also beside the flow and sign-off run of the
release.

=========================  ========  ========  =====  ===  =======  =====  =============  =============
draw                       call (s)  drc (s)   drawn  new  covered  share  outside stock  stock markers
=========================  ========  ========  =====  ===  =======  =====  =============  =============
default, whole run         -         1,990.7   86     86   86       20.0%  0              117,850
seed 1                     1,875     1,870.4   86     61   147      34.3%  0              117,946
seed 2                     1,813     1,808.3   86     52   199      46.4%  0              118,732
seed 3                     2,078     2,072.6   86     33   232      54.1%  0              116,070
seed 4                     2,104     2,099.7   86     24   256      59.7%  0              115,762
seed 5                     2,104     2,098.7   86     20   276      64.3%  0              114,263
seed 6                     2,121     2,116.0   86     21   297      69.2%  0              118,239
seed 7                     2,168     2,163.2   86     10   307      71.6%  0              116,515
seed 8                     2,235     2,230.5   86     10   317      73.9%  0              116,788
seed 50                    2,058     2,052.9   86     7    324      75.5%  0              112,949
seed 51                    2,106     2,101.5   86     8    332      77.4%  0              114,712
seed 52                    2,112     2,107.6   86     4    336      78.3%  0              116,138
=========================  ========  ========  =====  ===  =======  =====  =============  =============

The call time runs from the start of ``signoff run`` to its verdict, and the drc time is the one
that the check reports. "Outside stock" is the figure ``drc_violations`` and "stock markers" is
``drc_stock_markers``.

The first run (seed 1) took 1,875 s with seed 2 beside it. Later runs took longer because the
machine was more loaded. Every run ended with ``PASS drc 3 of 3 items passed`` (``gds/wires``,
``gds/cells`` and ``deck``) and ``drc_violations`` 0, so no marker lies outside the stock classes
in any window drawn, and there was no marker to trace to a cell or net. The stock markers of the
twelve draws fall in 16 rules: ``GATE.S.1``, ``LIG.LISD.S.7``, ``LIG.S.4-5``, ``LIG.SDT.S.8``,
``M1.S.2``, ``M4.S.3``, ``M4.S.4``, ``M4.S.5``, ``M5.S.5``, ``V0.S.1``, ``V1.S.4`` and the supply
via rules ``V2.M3.AUX.2`` and ``V4.M5.AUX.2`` to ``V7.M8.AUX.2``. ``LIG.SDT.S.8`` (2 markers) and
``V1.S.4`` (4 markers) appear only in seed 50, all near (154, 90) um, and the check counts them
among the stock classes as well.

Windows never drawn
-------------------

After the twelve draws, 336 of the 429 windows (78.3%) have been checked and 93 have not. Of
these, 41 hold only standard-cell rows and 52 lie partly or wholly over an SRAM macro. The table
is grouped from the never-drawn list that ``scripts/drc_windows.py`` prints, as column,row.

==============================  ===============================================  ==================
what lies there                 windows with rows                                macro only
==============================  ===============================================  ==================
standard-cell rows only         29,0 30,0 30,1 3,2 13,3 30,3 3,4 9,4 6,5 31,5    -
                                0,6 30,6 32,6 31,7 32,8 0,9 31,9 32,9 15,10
                                31,10 32,10 0,11 1,11 14,11 15,11 31,11 32,11
                                0,12 1,12 2,12 3,12 8,12 13,12 14,12 15,12
                                19,12 22,12 29,12 30,12 31,12 32,12
node 3 banks, south edge        4,1 6,1 4,2 6,2 1,3 6,4                          5,2 5,3
node 2 banks, south edge        11,1 15,1 11,2 12,2 11,3 12,3                    -
node 2 and 1 forward banks      16,1 16,2 16,3 16,4                              -
node 1 banks, south edge        21,0 22,1 21,2 17,3 21,3                         -
node 0 banks, south edge        26,0 27,0 31,0 26,1 31,1 26,2 31,2 26,3 28,3     27,1 27,2 27,3
                                31,4
factor banks, north edge        20,10 21,10 4,11 11,11 21,11 26,11 4,12 5,12     5,11 27,11
                                6,12 12,12 20,12 21,12 26,12 28,12
==============================  ===============================================  ==================

A window of the last column lies wholly over the macro and contains only its pins and the wires
above it, because the macros are black boxes in the GDS.

Not covered
-----------

The goal of 95% (408 windows) was not reached. The runs stopped after seeds 8 and 52, which ended
at about 06:05 UTC, because the whole sign-off run of the release needed the machine. No DRC deck
has run on the 93 windows listed above.

The draw is not even over the die. In the first nine draws, row 5 was drawn 92 times and row 12 (the
north edge with the factor banks) 15 times, and rows 5, 7 and 8 have 30 of their 33 windows
covered against 9 in row 12. Each seed therefore added fewer new windows, from 61 for seed 1 to
10 each for seeds 7 and 8 and 4 to 8 for seeds 50 to 52. At that rate the 72 windows still
needed for 95% would take more than ten further seeds.

The position of each window is derived from its GDS, because neither the run's log nor its report
names it. After each tally, the window GDS files of the seed runs were compressed with gzip, which
the script reads. Their reports, logs, ``violations.txt`` and marker databases are kept as written.

``make drc-seeds SEEDS="1 2 3"`` runs the given seeds into ``build/drc_seeds/seedN``, one call
each with 4 threads (``make -j2`` runs two at a time), and then the tally, which it also writes to
``build/drc_seeds/windows.txt``. The default draw is tallied first when ``build/signoff/full/drc``
holds its windows (``DRC_DEFAULT_DRAW``). A failing seed stops the target before the tally.
