place-2: repair cells and the full adder
========================================

The first placement of the full RTL (place-1) missed the clock by 1,345 ps.
The worst paths ended at ``u_free_list.free_total`` and
``u_enqueue.exhaust_base`` and ran through ``INVxp33`` cells with 200 to 400 ps
of delay, and through chains of the kit's full adder ``FAx1`` at 140 ps a
carry.

::

    u_free_list.free_total[13]$_DFF_P_/D  required 1086.0  arrival 2430.6  slack -1344.6
      _064212_/Y (INVxp33_ASAP7_75t_L)     404.3
      _081079_/CON (FAx1_ASAP7_75t_R)      139.6

Synthesis had barred the ``xp`` cells, but the layout's repairs had not, and
placed them on long nets. Synthesis also built the free count and the
exhaustion margin as ripple chains of ``FAx1``.

The layout steps now bar the same cells as synthesis (``set_dont_use`` in
``flow/load.tcl``), and both bar ``FAx1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - WNS (ps)
     - -1,345
     - -590
   * - TNS (ps)
     - -48,050
     - -21,480
   * - Next-head loop slack (ps)
     - 105
     - 190
   * - SLVT share
     - 5.9%
     - 5.8%

The remaining misses lie in the free count's sums (``u_free_list.free_total``,
``u_free_list.free_count``) and are logic depth, not wire. Routing, the clock
tree and the fast corner were not run.
