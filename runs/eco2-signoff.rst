eco2-signoff: whole sign-off of the stepping with functional ECO 2
===================================================================

Run eco2-signoff is ``signoff run signoff/tomura_qm_900_eco2.toml --record -j
7`` at commit 9e4afb1, on the layout of run eco2-1 after ``make views-eco2``
and ``make eco2-equiv eco2-scan-check eco2-report eco2-targets
eco2-exception-report``. It recorded the revision's 18 figures in
``runs/signoff.csv`` and took 31 minutes, with two DRC draws beside it. The verdict lines are in
``runs/reports/eco2-signoff.txt``.

Verdict
-------

::

    PASS  frozen       11 of 11 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  slack        39 of 39 items passed, 521 s
    PASS  crossings    7 of 7 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 1744 s
    PASS  mutants      2 of 2 items passed, 1823 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tomura_qm_900_eco2: 30 passed; not applicable: antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (eco1-signoff)
     - ECO 2
   * - Setup slack at SS, mode ``func``
     - +18.8 ps
     - +18.8 ps
   * - Hold slack at FF, ``func`` / ``shift``
     - +8.0 / +8.0 ps (shift without hold between the clocks)
     - +11.1 / +11.1 ps (shift with the clocks related)
   * - Excepted endpoints
     - 1,612
     - 266
   * - Cells added and moved over placed cells (goal ``eco_cell_share``)
     - 0.01456
     - 0.01333 (905 of 67,869)
   * - Static IR drop
     - 2.30% (16.1 mV)
     - 2.30% (16.1 mV)
   * - Power at the workload, TT
     - 79.2 mW
     - 79.2 mW
   * - Coverage, lines and branches
     - 99.3% and 98.3%
     - 99.3% and 98.2%
   * - Mutants, all and control logic
     - 29 of 30, 14 of 20
     - 29 of 30, 16 of 20
   * - DRC markers on the draw (stock-rule markers, not judged)
     - 0 (77,750)
     - 0 (77,865)

The excepted endpoints fall from 1,612 to 266 because mode ``shift`` no longer
drops hold and bounds setup between ``clk`` and ``ring_clk``.

Two whole runs came before this one. The first, on the layout of eco2-1's
fifth attempt, failed two items (run eco2-1 gives the paths): hold in mode
``shift`` at FF read -0.3 ps on ``u_ring_cdc.request_tag[1]`` to
``core_tag[1]``, and the frozen check's exceptions missed eight new flops and
named ECO 1's spare flops. The stage's hold margin in that mode and the
exceptions were mended (a slack check alone read +1.1 ps on an 8 ps margin),
and the second, at commit ea2c0b7 on the final layout, passed with the same
figures as this one except mutants, 28 of 30: a check bit stuck at 0 in
free-list bank 3's encoder survived, because only run ``ecc`` read the error
counters. Commit 9e4afb1 makes every other run read them as 0, and this run
catches it (review table, F13). Its five survivors are each of a kind that
the README lists.

Not run here
------------

The deck ran on its draw of 122 windows. ``scripts/drc_windows.py --layout
build/eco2/tomura_qm.def --cells build/eco2/layout/changes.csv --nets
build/eco2/layout/rerouted.txt`` finds 320 windows that hold a new cell or a
wire of a rerouted net; this run's draw reached 86 of them, and six seeded
draws run after it (21 to 26, each with 0 markers) brought that to 186, with
134 never checked (``runs/drc-draws.rst``).
The ``rtl`` check rests 1,107 of its 38,746 compare points on 20,000 random
cycles rather than a proof, as its note says. No release run holds the
revision.
