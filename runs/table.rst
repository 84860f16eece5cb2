Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells)
   * - place-1
     - detailed placement
     - -1,345
     - -48,050
     - -3.7
     - 0.10
     - not routed
     - 9,890
   * - place-2
     - detailed placement
     - -590
     - -21,480
     - -3.0
     - 0.10
     - not routed
     - 10,113
   * - place-3
     - detailed placement
     - -1,187
     - -92,391
     - -4.6
     - 0.10
     - not routed
     - 9,212
   * - place-4
     - detailed placement
     - 76.1
     - 0
     - -2.7
     - 0.10
     - not routed
     - 9,248
   * - place-5
     - detailed placement
     - 0.4
     - 0
     - -4.5
     - 0.10
     - not routed
     - 9,161
   * - place-6
     - detailed placement
     - 63.2
     - 0
     - -4.9
     - 0.10
     - not routed
     - 9,177
   * - place-7
     - detailed placement
     - 61.5
     - 0
     - -4.8
     - 0.10
     - not routed
     - 9,313
   * - route-1
     - GDS, whole sign-off
     - 42.7
     - 0
     - 11.4 (func), -28.6 (shift)
     - 3 edges
     - 2 router, 1,885 deck
     - 9,558
   * - route-2
     - GDS, whole sign-off
     - 47.7
     - 0
     - 1.4 (func), -10.0 (shift)
     - 6 edges
     - 0 router, 2,070 deck
     - 9,414
   * - route-3
     - GDS, whole sign-off
     - 47.0
     - 0
     - 10.9 (func), 34.6 (shift)
     - 4 edges
     - 0 router, 0 deck
     - 9,597
   * - route-4
     - GDS, whole sign-off
     - 55.4
     - 0
     - 8.1 (func), 8.1 (shift)
     - 7 edges
     - 0 router, 0 deck
     - 10,089
   * - eco900-1
     - timing ECO at 1,111 ps, whole sign-off
     - 18.8
     - 0
     - 8.1 (func), 8.1 (shift)
     - unchanged
     - 0 router, 0 deck
     - 10,089
   * - release-1
     - GDS and ECO from a clean checkout, whole sign-off of both revisions with the release bars
     - 55.4 (base), 18.8 (stepping)
     - 0
     - 8.1 (func), 8.1 (shift)
     - 7 edges
     - 0 router, 0 deck
     - 10,089
   * - grade-1
     - timing round 1 of the 1 GHz grade (threshold swaps), at 1,000 ps
     - -82.9 (flow)
     - -1,075 (flow)
     - 6.0 (func), 6.0 (shift), flow
     - unchanged
     - 0 router
     - 10,089
   * - grade-2
     - timing round 2 (memory pins' hold chains, in-place sizes)
     - -48.2 (flow)
     - -1,119 (flow)
     - 6.0 (func), 6.0 (shift), flow
     - unchanged
     - 0 router
     - 10,089
   * - grade-3
     - timing round 3 (threshold passes, repeater sizes on long nets)
     - -48.2 (flow)
     - -911 (flow)
     - 6.0 (func), 6.0 (shift), flow
     - unchanged
     - 0 router
     - 10,090
   * - grade-signoff
     - whole sign-off of the grade at 1,000 ps (SIGNOFF FAIL: slack, goals)
     - -29.5
     - -397
     - 5.8 (func), 5.8 (shift)
     - unchanged
     - 0 router, 0 deck
     - 10,090
   * - release-1.1
     - GDS, ECO and grade rounds from a clean checkout, whole sign-off of the three revisions with the release bars (grade: SIGNOFF FAIL on its two open items)
     - 55.4 (base), 18.8 (stepping), -29.5 (grade)
     - 0, 0, -397
     - 8.1 (base, stepping), 5.8 (grade)
     - unchanged
     - 0 router, 0 deck
     - 10,089 and 10,090
   * - eco1-1
     - functional ECO stage on the stepping: 33 flops, 222 gates, 80 spare groups, 731 nets rerouted
     - 5.9 (flow)
     - 0 (flow)
     - 8.7 (func), 8.7 (shift), flow
     - unchanged
     - 0 router
     - 10,202
   * - eco1-signoff
     - whole sign-off of ``tomura_qm_900_eco1`` at 1,111 ps (SIGNOFF PASS)
     - 18.8
     - 0
     - 8.0 (func), 8.0 (shift)
     - unchanged
     - 0 router, 0 deck
     - 10,202
   * - release-1.2
     - all four layouts from a clean checkout and whole sign-off of the four revisions with the release bars, in one make run (grade: SIGNOFF FAIL on its two open items)
     - 55.4 (base), 18.8 (stepping), -29.5 (grade), 18.8 (ECO)
     - 0, 0, -397, 0
     - 8.1 (base, stepping), 5.8 (grade), 8.0 (ECO)
     - unchanged
     - 0 router, 0 deck
     - 10,089, 10,090 and 10,202
   * - eco2-1
     - second functional ECO stage on ECO 1's layout: 19 flops, 640 gates, 180 registers rewired, 1,847 nets rerouted
     - 4.2 (flow)
     - 0 (flow)
     - 12.2 (func), 12.2 (shift, clocks related), flow
     - unchanged
     - 0 router
     - 10,285
   * - eco2-signoff
     - whole sign-off of ``tomura_qm_900_eco2`` at 1,111 ps (SIGNOFF PASS)
     - 18.8
     - 0
     - 11.1 (func), 11.1 (shift, clocks related)
     - unchanged
     - 0 router, 0 deck
     - 10,285
   * - eco3-1
     - third functional ECO stage on ECO 2's layout: 24 gates, 4 registers rewired, 66 nets rerouted
     - 4.2 (flow)
     - 0 (flow)
     - 12.2 (func), 12.2 (shift, clocks related), flow
     - unchanged
     - 0 router
     - 10,287
   * - eco3-signoff
     - whole sign-off of ``tomura_qm_900_eco3`` at 1,111 ps (SIGNOFF PASS)
     - 18.8
     - 0
     - 11.1 (func), 11.1 (shift, clocks related)
     - unchanged
     - 0 router, 0 deck
     - 10,287

For placement runs, slack is at the slow corner with ideal clocks and wires
estimated from the placement, at 1,156 ps, and hold is at the slow corner
before the clock tree. For routed runs, setup is at the slow corner and hold
at the fast one, from sign-off's extraction, except where "flow" marks the
layout's own extraction (the grade's rounds). Overflow counts the global router's gcell edges over the
adjusted capacity, all of which had real tracks free; the deck counts only
rules that stock blocks do not break, on the windows that sign-off drew.
Every figure on a memory path rests on its typical-only view and is an estimate.
