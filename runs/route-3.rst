route-3: grid vias, channel mouths, memory clocks, port buffers and shift hold
==============================================================================

route-3 takes the frozen RTL (commit 1db6999) through the whole flow again with
the fixes for the sign-off failures of route-1 and route-3 that lie in the
layout.

The power grid joined M6 to the M9 mesh with one via stack. Its M7 landings
were as wide as the mesh (1.6 um), over the 640 nm that the deck allows on
M7, and the kit's default V6 arrays put cuts 34 nm apart, against 45 nm. The
grid now has M7 straps 0.544 um wide under each M9 line, with M6 to M7 vias at
a cut pitch of 0.078 um and M8 to M9 vias at 0.114 um.

The two M6 shorts of route-1 lay in the mouth of the channel between link
banks 0 and 1, where the south band had no density limit and the placer had
packed about 125 of the link banks' scan registers and multiplexers into
5 by 4.5 um. The router crossed there by hopping from M5 over M7 and left its
M6 stubs on the tracks of other nets. The channels' 60% limit now reaches down
through the south band and steps around the tap columns there.

Each memory clock pin now has a buffer of its own, driven from the input of
the nearest leaf buffer. In route-1 the pins hung on leaf nets, and their
25 fF slowed those leaves, which made the port registers late (for example
``u_enqueue.e1_flow[31]``) and gave 117 register clock pins 131.7 ps of slew
at TT. Every one of the 288 clock gates already had a tree buffer behind it.

Every port that switches now gets a buffer before placement repair, with the
reset bypass cells released from dont_touch meanwhile. ``scan_mode`` is
buffered at its pin and next to each reset synchronizer. The clock tree and
global routing stages repair hold a second time with the ``shift``
constraints and then read the ``func`` constraints again. The check of the
scan chains in the floorplan script now follows ``CKINVDC`` inverters too,
which setup repair used on chain 1 in this draw.

::

    [INFO RSZ-0027] Inserted 138 BUFx3_ASAP7_75t_SL input buffers.
    [INFO RSZ-0028] Inserted 192 BUFx3_ASAP7_75t_SL output buffers.
    Route: 0 DRC markers after detailed routing

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-3
   * - Setup WNS after placement (ps)
     - +54.3
     - +50.2
   * - Setup WNS at SS, extracted (ps)
     - +25.2
     - +27.4
   * - Hold WNS at FF, func, extracted (ps)
     - +9.9
     - +11.2
   * - Hold WNS, shift, extracted (ps)
     - -28.6
     - +11.2
   * - Port register skew, clk at SS, routed (ps)
     - 93.9 (78.9 off the mean)
     - 34.5 (21.3 off the mean)
   * - Router markers
     - 2
     - 0
   * - Utilization after placement
     - 53.1%
     - 53.2%

The whole sign-off then ran through ``make signoff`` from a clean checkout
of commit 7e84f7b, which rebuilt the same layout (setup +27.4 ps and hold +11.2 ps
in the flow's own timing, as above). Its verdict is ``SIGNOFF FAIL`` with 27
checks passed, and electrical and record failed. drc, clocks and slack now
pass, shift hold included. An excerpt of the verdict lines is in
``runs/reports/route-3-signoff.txt``.

::

    FAIL  electrical   slew/func/SS: 3 pins over; worst _062168_/A 0.3268 ns (at most 0.32)
    ERROR record       runs/signoff.csv has no row yet
    SIGNOFF FAIL tomura_qm (not signed off): 27 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Setup slack, func, SS (ps)
     - +47.7
     - +47.0
   * - Hold slack, func, FF (ps)
     - +1.4
     - +10.9
   * - Hold slack, shift, SS (ps)
     - -10.0
     - +34.6
   * - Port-register skew, clk (ps)
     - 48.6
     - 23.9
   * - Clock slew at TT (ps)
     - 88.6
     - 27.3
   * - Deck markers of rules that stock blocks pass
     - 2,070
     - 0
   * - Static IR drop
     - 2.61%
     - 2.86%
   * - Power, TT workload (mW)
     - 76.6
     - 77.3
   * - Utilization
     - 53.8%
     - 54.1%

The three slew pins lie on one long net driven by
``u_config.core_rsp_data[12]`` and miss the limit by 6.8 ps at most. Two
repairs were tried. A slew repair on the global routes cleared them, but in
that draw the router left three markers in the south band below link bank 1,
and another detailed routing call did not clear them. A 20% slew and load
margin at placement cost 46 ps of setup at global routing, past what the flow
accepts there. Neither is in the flow, and the item stands in
``signoff/pending``.
