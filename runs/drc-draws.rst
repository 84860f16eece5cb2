drc-draws: further DRC draws of the revisions
=============================================

Sign-off's DRC deck checks a draw of 122 of the die's 608 windows in a run
(32 by 19 windows of about 9.9 by 9.8 um), and its note says that ``--seed``
draws others. Each draw below ran as a ``drc`` check of its own,
``signoff run signoff/NAME.toml --only drc --seed N -j 4 --out
build/drc/REVISION-seedN``, on the layouts of release-1 (base and stepping)
and of run grade-3 (the grade). A draw runs for 37 to 44 minutes on four
cores.

.. list-table::
   :header-rows: 1

   * - Draw
     - Revision
     - Verdict
     - Windows not reached before
   * - whole runs (no seed)
     - all three: release-1, grade-signoff
     - PASS, 0 markers in each
     - 122
   * - seed 1
     - base
     - PASS, 0 markers
     - 58
   * - seed 2
     - stepping
     - PASS, 0 markers
     - 33
   * - seed 3
     - grade
     - PASS, 0 markers
     - 17
   * - seed 4
     - base
     - PASS, 0 markers
     - 19
   * - seed 5
     - stepping
     - PASS, 0 markers
     - 18
   * - seed 6
     - grade
     - PASS, 0 markers
     - 10

Each run also counted 71,325 to 79,249 markers in the 15 or 16 rules that stock
blocks break too, which sign-off does not judge. A run without a seed draws the
same 122 windows in all three revisions.

``scripts/drc_windows.py`` places each window that a run cut on the grid (the
grid cell that holds most of its small shapes) and counts the union::

    whole-runs: 122 windows, 122 not reached by the draws listed before it
    base-seed1: 122 windows, 58 not reached by the draws listed before it
    stepping-seed2: 122 windows, 33 not reached by the draws listed before it
    grade-seed3: 122 windows, 17 not reached by the draws listed before it
    base-seed4: 122 windows, 19 not reached by the draws listed before it
    stepping-seed5: 122 windows, 18 not reached by the draws listed before it
    grade-seed6: 122 windows, 10 not reached by the draws listed before it
    Together: 277 of 608 windows reached, 331 never checked

The draw favours windows that hold more wires, so each further seed reached
fewer new windows (58 down to 10). The three layouts differ only in cell
thresholds and a few cell sizes, and every draw passed, so no marker needed a
fix. 331 windows were never checked by the deck: 184 of them have a memory
under their middle (the memories are black boxes to the deck, taken as their
LEF pins), and most of the other 147 lie in the sparse south-west and
south-east corners and in the channels beside the memories, where there are
few wires.

Counted again after commit "DRC window count: place a window by its V4 and
V5 vias first", which places a window by its upper vias before its V3 vias,
the same seven draws read 280 windows reached and 328 never checked (the
counts above came from the earlier rule).

The ECO revision
----------------

``tomura_qm_900_eco1`` (the layout of run eco1-1) had the whole run's draw in
run eco1-signoff and seven seeded draws, 7 to 13, each a ``drc`` run of its
own with ``-j 4`` on the same layout (7 to 12 three at a time, 13 beside a
sign-off run). Each passed with 0 markers, and counted 73,331 to
78,674 markers in the rules that stock blocks break too, which sign-off does
not judge (seed 13: 77,656 in 16 rules). A draw ran 37 to 45 minutes (seed
13: 2,613 s). A first start of seed 14 was stopped after seven minutes, to
free the cores for a sign-off run, and is not counted; seed 14 ran in full
later (below).

``scripts/drc_windows.py`` with ``--layout build/eco1/tomura_qm.def --cells
build/eco1/layout/changes.csv --nets build/eco1/layout/rerouted.txt`` finds
the windows that hold a new cell or spare (975) or a wire or via of a rerouted
net (731), and counts which draws reached them::

    eco1-signoff: 122 windows, 122 not reached by the draws listed before it
    eco1-seed7: 122 windows, 62 not reached by the draws listed before it
    eco1-seed8: 122 windows, 35 not reached by the draws listed before it
    eco1-seed9: 122 windows, 29 not reached by the draws listed before it
    eco1-seed10: 122 windows, 24 not reached by the draws listed before it
    eco1-seed11: 122 windows, 11 not reached by the draws listed before it
    eco1-seed12: 122 windows, 9 not reached by the draws listed before it
    eco1-seed13: 122 windows, 14 not reached by the draws listed before it
    Together: 306 of 608 windows reached, 302 never checked
    Changed windows: 262 hold one of 975 new cells or a wire of one of 731 rerouted nets; 178 reached, 84 not reached

Up to seed 12 the count was 292 windows reached and 174 of the 262 changed
windows; seed 13 added four changed windows. The script ends in ``FAIL``, as
it must while a changed window is unchecked. The 84 windows that no draw
reached are::

    Not reached (row, column): (0,1) (0,5) (0,9) (0,29) (1,5) (2,1) (2,7)
    (2,9) (2,14) (2,15) (2,22) (2,24) (2,25) (2,26) (2,29) (3,1) (3,5) (3,7)
    (3,9) (3,13) (3,14) (3,15) (3,29) (4,1) (4,3) (4,7) (4,14) (4,15) (4,29)
    (5,1) (5,3) (5,13) (5,15) (5,29) (6,1) (6,14) (7,15) (7,16) (7,29) (8,14)
    (8,29) (10,3) (10,8) (10,9) (10,10) (10,11) (10,12) (10,13) (10,14)
    (10,15) (11,3) (11,7) (11,14) (11,15) (11,16) (12,14) (12,21) (13,14)
    (13,15) (13,22) (13,23) (13,24) (13,25) (14,9) (14,10) (14,11) (14,12)
    (14,15) (14,22) (14,23) (14,24) (14,25) (14,26) (15,12) (15,22) (16,14)
    (16,23) (16,26) (17,14) (17,22) (17,24) (17,26) (18,22) (18,24)

Most lie where the draw, which favours windows with more wires, seldom goes:
the sparse south-west (rows 0 to 8, columns 1 to 9, where spare groups stand
in the open area) and the channels beside the memories (columns 14 to 16 and
22 to 26), along which the rerouted scan-enable, reset and clock-leaf nets
run.

Seeds 14 to 18
~~~~~~~~~~~~~~

Five more draws, seeds 14 to 18, ran on the same layout rebuilt from a
clean tree (its DEF equal to that of run eco1-1 byte for byte, SHA-256
``804c54824db31d6d...``, which each run's ``report.json`` names as its input),
each a ``drc`` run of its own with ``-j 4``, one or two at a time beside the
release run release-1.2. Each passed with 0 markers (stock-rule markers, not
judged: 75,248, 75,202, 73,342, 73,624 and 76,506 in 15 rules) and ran 2,624
to 3,665 s.

The folders of the whole run and of seeds 7 to 13 were no longer at hand, so
the count starts from the 84 windows listed above, kept in
``runs/reports/drc-eco1-not-reached-seed13.txt`` and read back by the
script's ``--not-reached-before`` option (a changed window outside that list
counts as reached by the earlier draws)::

    python3 scripts/drc_windows.py eco1-seed14=build/drc/eco1-seed14 ... \
        eco1-seed18=build/drc/eco1-seed18 --layout build/eco1/tomura_qm.def \
        --cells build/eco1/layout/changes.csv --nets build/eco1/layout/rerouted.txt \
        --not-reached-before runs/reports/drc-eco1-not-reached-seed13.txt

    eco1-seed14: 122 windows, 122 not reached by the draws listed before it
    eco1-seed15: 122 windows, 62 not reached by the draws listed before it
    eco1-seed16: 122 windows, 36 not reached by the draws listed before it
    eco1-seed17: 122 windows, 24 not reached by the draws listed before it
    eco1-seed18: 122 windows, 18 not reached by the draws listed before it
    Together: 262 of 608 windows reached, 346 never checked
    Earlier draws (runs/reports/drc-eco1-not-reached-seed13.txt): 178 of the changed windows reached, 84 not reached
    Changed windows: 262 hold one of 975 new cells or a wire of one of 731 rerouted nets; 196 reached, 66 not reached

(The "Together" line counts only seeds 14 to 18.) The five seeds reached 6,
3, 4, 2 and 3 of the 84, so 196 of the 262 changed windows are checked and 66
are not. The script ends in ``FAIL``. The 66 windows that no draw reached,
kept in ``runs/reports/drc-eco1-not-reached-seed18.txt`` for the next draws,
are::

    Not reached (row, column): (0,1) (0,9) (0,29) (1,5) (2,1) (2,7) (2,9)
    (2,15) (2,22) (2,24) (2,25) (2,26) (2,29) (3,1) (3,5) (3,7) (3,9) (3,13)
    (3,15) (3,29) (4,1) (4,3) (4,7) (5,1) (5,3) (5,13) (5,15) (5,29) (7,15)
    (7,16) (7,29) (8,14) (8,29) (10,9) (10,10) (10,11) (10,12) (10,13) (10,15)
    (11,7) (11,14) (12,14) (13,14) (13,15) (13,22) (13,23) (13,24) (13,25)
    (14,9) (14,10) (14,11) (14,12) (14,15) (14,22) (14,23) (14,24) (14,25)
    (14,26) (15,12) (16,14) (16,23) (16,26) (17,14) (17,22) (17,26) (18,24)

At about three windows a draw of 45 to 60 minutes, the other 66 would need
some twenty more draws; they have not been run, and the 66 windows stay
unchecked.

Functional ECO 2
----------------

ECO 2 adds 905 cells and reroutes 1,847 nets on ECO 1's layout, which touches
320 of the 608 windows (``scripts/drc_windows.py --layout
build/eco2/tomura_qm.def --cells build/eco2/layout/changes.csv --nets
build/eco2/layout/rerouted.txt``). Beside the draw of run eco2-signoff, the
``drc`` check ran on further seeds, each in a run of its own (``signoff run
signoff/tomura_qm_900_eco2.toml --only drc --seed N -j 4 --out
build/drc/eco2-seedN``, at commit 9e4afb1, layout of run eco2-1). Every draw
passed with 0 markers; the markers in the rules that stock blocks break too
are not judged.

=====  ======  =======================  ========
Seed   Result  Stock-rule markers       Time (s)
=====  ======  =======================  ========
21     PASS    78,529 in 16 rules       1,055
22     PASS    78,764 in 15 rules       1,081
23     PASS    76,145 in 15 rules       1,183
24     PASS    73,256 in 16 rules       1,158
25     PASS    78,318 in 15 rules       1,134
26     PASS    78,958 in 16 rules       1,142
=====  ======  =======================  ========

::

    python3 scripts/drc_windows.py eco2-signoff=build/signoff/tomura_qm_900_eco2 \
        eco2-seed21=build/drc/eco2-seed21 ... eco2-seed26=build/drc/eco2-seed26 \
        --layout build/eco2/tomura_qm.def --cells build/eco2/layout/changes.csv \
        --nets build/eco2/layout/rerouted.txt

    eco2-signoff: 122 windows, 122 not reached by the draws listed before it
    eco2-seed21: 122 windows, 59 not reached by the draws listed before it
    eco2-seed22: 122 windows, 26 not reached by the draws listed before it
    eco2-seed23: 122 windows, 23 not reached by the draws listed before it
    eco2-seed24: 122 windows, 20 not reached by the draws listed before it
    eco2-seed25: 122 windows, 13 not reached by the draws listed before it
    eco2-seed26: 122 windows, 5 not reached by the draws listed before it
    Together: 268 of 608 windows reached, 340 never checked
    Changed windows: 320 hold one of 905 new cells or a wire of one of 1847 rerouted nets; 186 reached, 134 not reached

The six seeds reached 59, 26, 23, 20, 13 and 5 changed windows beyond the
draws before them, so 186 of the 320 changed windows are checked and 134 are
not, most of them in rows 7 to 18 of columns 8 to 15 and 21 to 27. The
script ends in ``FAIL``. The 134 windows are kept in
``runs/reports/drc-eco2-not-reached-seed26.txt`` for the next draws, whose
count can start from that list with ``--not-reached-before``. At the last
seeds' rate, the rest would need many more draws of about 19 minutes each;
they have not been run, and the 134 windows stay unchecked.

Functional ECO 3
----------------

ECO 3 adds 24 cells and reroutes 66 nets on ECO 2's layout, which touches 85
of the 608 windows (``scripts/drc_windows.py --layout
build/eco3/tomura_qm.def --cells build/eco3/layout/changes.csv --nets
build/eco3/layout/rerouted.txt``). The draw of run eco3-signoff passed with 0
markers and reached 28 of them::

    eco3-signoff: 122 windows, 122 not reached by the draws listed before it
    Changed windows: 85 hold one of 24 new cells or a wire of one of 66 rerouted nets; 28 reached, 57 not reached

The script ends in ``FAIL``. The 57 windows, most of them in row 18 along the
top edge where the scan ports' nets were routed again and in rows 14 to 16 of
columns 12 to 24, are kept in
``runs/reports/drc-eco3-not-reached-signoff.txt`` for later draws; no seeded
draw of ECO 3 has finished, so they stay unchecked.
