D2: DRC coverage of R5
======================

The drc check of the sign-off command runs the flow's KLayout deck on a draw of 86 of the die's 429
windows (Runs, record "DRC coverage of the die, R4", for the windows and the tally). For release 1.1
the further draws of run D1 were to be repeated on the new layout with at least the same seeds (the
default draw, seeds 1 to 8 and 50 to 52), with the machine otherwise free. Only the default draw and
seeds 1 to 3 were run.

Runs
----

The default draw is that of the whole sign-off run on R5 (``make signoff-run SIGNOFF_ARGS=--record``).
Seeds 1 to 3 ran together after the release run V3 had ended, with nothing else on the machine, as::

    make -j3 drc-seeds SEEDS="1 2 3"

which calls ``signoff run signoff/ruhr_det.toml --only drc --seed N -j 4`` for each seed and then
``scripts/drc_windows.py`` on the four draws. The layout is that of R5, whose DEF the release run V3
rebuilt with the same checksum.

=========================  ========  =====  ===  =======  =====  =============  =============
draw                       drc (s)   drawn  new  covered  share  outside stock  stock markers
=========================  ========  =====  ===  =======  =====  =============  =============
default, whole run on R5   1,933.7   86     86   86       20.0%  0              117,538
seed 1                     1,826.3   86     61   147      34.3%  0              118,599
seed 2                     1,749.4   86     48   195      45.5%  0              119,675
seed 3                     1,742.0   86     30   225      52.4%  0              115,132
=========================  ========  =====  ===  =======  =====  =============  =============

The drc time is the one that each run's report gives. "Outside stock" is the figure
``drc_violations`` and "stock markers" is ``drc_stock_markers``. Every run ended with ``PASS drc 3 of
3 items passed``, so no marker lies outside the stock classes in any window drawn.

Not covered
-----------

After four draws, 225 of the 429 windows (52.4%) have been checked on R5, and 204 have not: 112 that
hold only standard-cell rows and 92 that lie partly or wholly over an SRAM macro. By row from the
south edge, the windows never drawn are 17, 20, 20, 23, 12, 8, 14, 9, 5, 11, 18, 21 and 26 (rows 0 to
12), so the draw again favours the middle rows. ``build/drc_seeds/windows.txt`` lists each of them
with what lies there.

Seeds 4 to 8 and 50 to 52 were not run on R5: each draw takes about half an hour on four threads,
the whole sign-off run and the release run needed the machine alone before, and the work had to land
after seed 3. On R4 the same twelve draws reached 336 windows (78.3%), also short of the 95% aimed
at. The design review's finding W2 stays open until the remaining seeds have run on the layout of
release 1.1.
