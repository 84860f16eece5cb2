place-4: setup repair at placement
==================================

In place-3 the worst path missed the clock by 1,187 ps at
``u_enqueue.u_drop_report.window_first[31]``. That path is a 32-bit subtract
that synthesis built as a ripple chain of ``AND2`` and ``MAJ`` cells (the same
cell names stand in the synthesized netlist). Timing-driven global placement
closed the design to -1 ps, but the placement flow ran no setup repair, and
legalization then moved 3,300 cells by more than 10 um, most of them out of
the link channels, whose 60% blockages the global placer does not keep. The
wire length grew by 17%, and the chain's cells ended 30 to 80 um apart:

::

    place-3, after legalization
    u_enqueue.u_drop_report.window_first[31]$_DFF_P_/D  required 1078.5  arrival 2265.8  slack -1187.3
      _085245_/Y (AND2x2_ASAP7_75t_R)  123.1
      _085306_/Y (AND3x1_ASAP7_75t_L)  134.9

The place-3 report also showed paths from ``rst_n`` into ``u_config``.
Synthesis had rebuilt the reset synchronizer's scan bypass into an ``OA222``
with a redundant term from ``rst_n``, which case analysis on ``scan_mode``
cannot cut. The report applied the func constraints, but the netlist no longer
allowed them to take effect.

The flow now runs these steps:

* Synthesis constrains the core clock to 1,050 ps, which leaves room for the
  scan flops and placement wires, and it keeps the bypass cells
  (``set_dont_touch``).
* The placement steps also keep the bypass cells.
* After ``repair_design`` the design is legalized first, then
  ``repair_timing -setup`` runs on the legal places, and a final legalization
  places the repaired cells. Hold is left to the clock tree step.

The placement report now prints setup by path group and by unit, the case
values of ``scan_mode`` and ``scan_en``, and the endpoints that ``rst_n``
reaches. ``make report-shift`` times the same layout in shift mode.

::

    place-4, before setup repair:  worst slack -945.1
    place-4, after setup repair:   worst slack 76.1
    Core reset reaches 3 endpoints: u_core_reset.u_bypass/B2 u_core_reset.u_first/RESETN u_core_reset.u_second/SETN

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - WNS at 1,156 ps (ps)
     - -1,187
     - 76.1
   * - TNS at 1,156 ps (ps)
     - -92,391
     - 0
   * - WNS at 1,111 ps (ps)
     - not run
     - 31.1
   * - Hold WNS, before the clock tree (ps)
     - -4.6
     - -2.7
   * - Next-head loop slack (ps)
     - 208
     - 272
   * - Utilization
     - 53.3%
     - 53.3%
   * - SLVT share
     - 6.4%
     - 8.8%
   * - Cells (synthesis)
     - 49,144
     - 50,717

Private trials of the same day showed how much each step gave. With the
place-3 netlist, setup repair before legalization reached +54 ps and then lost
it all in legalization (-929 ps). Setup repair after legalization reached
+45 ps. Synthesis at 1,050 ps then reached +55 ps with 474 cones rebuilt by
the repair, against 743.

In shift mode (10 ns clocks, ``scan_mode`` = 1) the worst setup slack is
4,122 ps, and hold before the clock tree is -2.7 ps. Routing, the clock tree,
hold repair and the fast corner were not run. Legalization still moves cells
out of the link channels (wire length +22%), and the setup repair makes up for it.
