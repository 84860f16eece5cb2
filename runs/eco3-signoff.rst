eco3-signoff: whole sign-off of the stepping with functional ECO 3
===================================================================

Run eco3-signoff is ``signoff run signoff/tomura_qm_900_eco3.toml --record -j
11`` at commit a99aecc, on the layout of run eco3-1 after ``make views-eco3``
and ``make eco3-equiv eco3-targets eco3-scan-check eco3-report
eco3-exception-report``. It recorded the revision's 18 figures in
``runs/signoff.csv`` and took 44 minutes, beside a clean rebuild. The verdict
lines are in ``runs/reports/eco3-signoff.txt``.

Verdict
-------

::

    PASS  frozen       10 of 10 items passed, 610 s
    PASS  equiv        6 of 6 items passed, 732 s
    PASS  slack        39 of 39 items passed, 1134 s
    PASS  rtl          7 of 7 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 2257 s
    PASS  mutants      2 of 2 items passed, 2284 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tomura_qm_900_eco3: 30 passed; not applicable: antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2 (eco2-signoff)
     - ECO 3
   * - Setup slack at SS, mode ``func``
     - +18.8 ps
     - +18.8 ps
   * - Hold slack at FF, ``func`` / ``shift``
     - +11.1 / +11.1 ps
     - +11.1 / +11.1 ps
   * - Excepted endpoints
     - 266
     - 266
   * - Cells added and moved over placed cells (goal ``eco_cell_share``)
     - 0.01333
     - 0.00035 (24 of 67,893)
   * - Static IR drop
     - 2.30% (16.1 mV)
     - 2.30% (16.1 mV)
   * - Power at the workload, TT
     - 79.2 mW
     - 79.2 mW
   * - Coverage, lines and branches
     - 99.3% and 98.2%
     - 99.5% and 98.4%
   * - Mutants, all and control logic
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - DRC markers on the draw (stock-rule markers, not judged)
     - 0 (77,865)
     - 0 (77,950)

The frozen check has one item fewer than ECO 2's because the revision adds no
flop and needs no list of exceptions. The five surviving mutants are each of
a kind that the README lists (a synchronizer's first stage, the short-word
flag of free-list bank 3, the drop report's age compare, the ring request's
address hold and free-list bank 1's direct path).

Not run here
------------

The deck ran on its draw of 122 windows. ``scripts/drc_windows.py --layout
build/eco3/tomura_qm.def --cells build/eco3/layout/changes.csv --nets
build/eco3/layout/rerouted.txt`` finds 85 windows that hold a new cell or a
wire of a rerouted net; this run's draw reached 28 of them, and 57 were not
checked (``runs/reports/drc-eco3-not-reached-signoff.txt``). The ``rtl`` check
rests 1,111 of its 38,746 compare points on 20,000 random cycles rather than a
proof, as its note says. No release run holds the revision.
