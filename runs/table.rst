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

Slack is at the slow corner with ideal clocks and wires estimated from the
placement, at 1,156 ps. Hold is at the slow corner before the clock tree.
Every figure on a memory path rests on its typical-only view and is an estimate.
