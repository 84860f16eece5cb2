drc-draws: further DRC draws of the three revisions
===================================================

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
