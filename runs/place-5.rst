place-5: setup repair that keeps the logic
==========================================

In place-4 the setup repair rebuilt 841 cones of logic. The equivalence check
of that netlist was still searching after ten minutes, against one minute for
place-3, which put the whole check-in flow over its time. The repair now runs
with ``-skip_pin_swap``, so that it sizes, swaps thresholds and buffers but
keeps the netlist's logic. On the place-4 netlist in a private build this gave
+46 ps at 1,156 ps, against +55 ps with rebuilt cones.

place-5 also takes the new RTL of the admission, free list, configuration,
counters and drop report units (51,146 cells, 12,131 registers). The check
passes in about a minute:

::

    worst slack max -671.3     (after legalization, before setup repair)
    worst slack max 0.4        (after setup repair)
    Verdict: EQUIVALENT (exit 0)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
     - place-5
   * - WNS at 1,156 ps (ps)
     - 76.1
     - 0.4
   * - TNS at 1,156 ps (ps)
     - 0
     - 0
   * - WNS at 1,111 ps (ps)
     - 31.1
     - -44.6
   * - TNS at 1,111 ps (ps)
     - 0
     - -575
   * - Hold WNS, before the clock tree (ps)
     - -2.7
     - -4.5
   * - SLVT share
     - 8.8%
     - 4.5%
   * - Utilization
     - 53.3%
     - 53.1%
   * - Equivalence check
     - over 10 minutes, stopped
     - EQUIVALENT, about 1 minute

At 1,111 ps, 22 endpoints fail: 15 in ``u_enqueue`` (``spare_ptr``, from the
flow cache's read data), 4 in ``u_link`` (``pend_slot``), 2 in
``u_queue_state`` (``reserve_delta``, a ripple chain of ``AO32`` cells) and
one in ``u_free_list`` (the free-list word's check bits, a chain of ten
``XOR2`` cells). The difference between the two runs comes from both the keeping
of the logic and the new RTL, which were not separated. Routing, the clock tree,
hold repair and the fast corner were not run.
