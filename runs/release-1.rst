release-1: whole sign-off of both revisions for release 1.0
============================================================

release-1 is the release run of both revisions. It ran
``make signoff SIGNOFF_ARGS=--release`` once from a clean checkout of commit
1845369 with an empty ``build/``, so it synthesized, laid out and stepped the
block again from committed files, built the views of both revisions, ran the
project's own checks and then sign-off with the release bars, which hold every
main figure within 2% of ``runs/signoff.csv``. The layouts were built by
``make eco`` in that checkout at commit 4e904e5 while the record below was
written, and the checkout was then brought to 1845369, which changed only
``runs/signoff.csv``. Stages are redone when their inputs' content changes, so
none was built again, and both DEFs equal those of the rehearsal byte for
byte.

The first attempt, with ``SIGNOFF_ARGS="--release --record"``, stopped at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``. A rehearsal of the whole sign-off on the same
layout (``make signoff`` without options, started from commit 27fac90) had
passed every check but the record in both revisions, which failed on two figures
that the reset constraints had moved (below). Those were recorded by
``signoff run ... --only constrained,exceptions --record`` for both
revisions, and the release run followed. The layout is that of route-4: the flow's scripts changed only where
they leave mode ``shift``, the picture is the same byte for byte, and the
routed repair changed the same 52 cells.

Verdicts
--------

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tomura_qm: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       10 of 10 items passed, 590 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tomura_qm_900: 31 passed; not applicable: antenna, levels, faults

The verdict lines of both revisions are in
``runs/reports/release-1-signoff.txt`` and the stepping round's report in
``runs/reports/release-1-eco-round1.txt``. The record check held every main
figure of both revisions within 2% of ``runs/signoff.csv``.

Reset pins in mode shift
------------------------

Until this run the reset pins got a one-period bound and no hold check in
both modes, with the reason that both edges are resynchronized. In mode
``shift`` that is false: each reset bypass passes its pin straight to the
synchronized reset. The project's exception report
(``make exception-report``, ``scripts/exception_report.tcl``) counted the
endpoints of each exception on the routed block, with the old and the new
constraints, at SS and FF:

.. list-table::
   :header-rows: 1

   * - Exception
     - func, before and after
     - shift, before
     - shift, after
   * - ``rst_n``: bound, no hold
     - 3
     - 4,334
     - none (held at 1)
   * - ``ring_rst_n``: bound, no hold
     - 3
     - 228
     - none (held at 1)
   * - ``clk`` to ``ring_clk``: bound, no hold
     - 70
     - 617
     - 617
   * - ``ring_clk`` to ``clk``: bound, no hold
     - 57
     - 56
     - 56
   * - Timed endpoints
     - 26,303
     - 39,015
     - 39,010
   * - Hold WNS, flow's extraction (ps)
     - +8.8
     - +8.8
     - +8.8

The exceptions now stand in mode ``func`` alone, and mode ``shift`` holds both
pins at 1, as the test protocol in the integration notes does. The five
endpoints that shift no longer times are reached from the reset pins alone,
which are now constant there. Hold in shift
did not move, since the reset paths had no hold check before either.
Sign-off's own count of excepted endpoints fell from 10,736 of 65,318 (route-4)
to 1,612 of 65,313, and its count of exceptions rose from 11 to 13, because the func
mode's four reset exceptions no longer reach mode ``shift``, which instead holds
the two pins by case analysis. The shift-mode crossing entry for the reset pins
matched no crossing once the pins were constant and was removed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 and eco900-1
     - release-1
   * - Setup WNS at SS, base (ps)
     - +55.4
     - +55.4
   * - Hold WNS at FF, base (ps)
     - +8.1
     - +8.1
   * - Setup WNS at SS, stepping (ps)
     - +18.8
     - +18.8
   * - Hold WNS at FF, stepping (ps)
     - +8.1
     - +8.1
   * - Port-register skew, ``clk`` at SS (ps)
     - 23.2
     - 23.2
   * - Static IR drop, base and stepping
     - 2.23%, 2.30%
     - 2.23%, 2.30%
   * - Power at the workload, base and stepping (mW)
     - 77.5, 79.2
     - 77.5, 79.2
   * - Sized utilization, and routed
     - not measured, 54.1%
     - 51.992%, 54.1%
   * - SLVT share, both revisions
     - 3.2%
     - 3.2%
   * - Stepping: cells added or moved, threshold swaps
     - 0, 1
     - 0, 1
   * - Frozen items compared in the stepping
     - 6
     - 10 (with V7, M8, V8 and M9)
   * - Committed views held to the build
     - none
     - 4 in each revision
   * - Mutants caught, all and control
     - 29 of 30, 14 of 20
     - 29 of 30, 14 of 20

Stepping round
--------------

The round on the base database swapped one gate's threshold and added or
moved no cell:

::

    Stepping round 1, on the routed base database, at 1,111 ps

                                       setup WNS   setup TNS    hold WNS
    before, layout extraction             0.2 ps      0.0 ps      8.8 ps
    after, layout extraction              6.0 ps      0.0 ps      8.8 ps
    after, sign-off                      18.8 ps                  8.1 ps
    Sign-off verdict: PASS

Not checked
-----------

Sign-off's DRC deck ran on 122 of the die's 608 windows. The memories' power
and every path through them rest on their typical-only views and are
estimates.
