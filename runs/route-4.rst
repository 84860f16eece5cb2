route-4: the reviewed RTL, scan-enable slew, a port buffer and a V0 landing
===========================================================================

route-4 takes the RTL with the fixes of the second design review (commit
662045f) through the whole flow. Synthesis gives 55,720 cells, 12,435 of them
registers, against 52,157 at route-3; the unfilled reserve count and its
per-queue terms are most of the growth (``runs/sizing.rst``). Placement meets
1,156 ps by +41.5 ps with ideal clocks, at 53.2% utilization and 6.2% SLVT
cells, and the next-head loop keeps +223.6 ps over 102.7 um of wire.

The first draw routed with 0 router markers at +45.6 ps setup and +8.9 ps hold.
A sign-off pass over its layout, timing and decks (every check but the bench's,
whose runs still used the ring without a header bit) failed three items:

* 58 pins of the ``scan_en`` tree were over the 320 ps slew limit, up to
  354 ps at the clock gates of link bank 0. ``scan_en`` is held by case
  analysis in mode ``func``, so the flow's routed repair, which ran only in that
  mode, never saw the tree. Placement builds it with ``repair_design
  -case_ports`` on estimated wires, and one INVx1 stage there drove 67 um.
* ``ring_in_data[25]`` drove an OR2 directly. Setup repair at placement had
  rebuffered the port's net and left the gate on it.
* One V0 width marker (V0.M1.AUX.3) lay in an OR2x2 where the router had
  landed two upright M1 vias across the end of the cell's level M1 stub, right
  on the cell's own V0.

Two trials that mended the port at placement, by holding every port net
``dont_touch`` from there on, changed the later repairs enough to lose the
margin: one routed at -3.5 ps and the other missed the entry check of detailed
routing at -34.2 ps. Both worst paths ran into memory write-data pins through
two to four hold buffers that the memories' 50 ps hold time had placed at the
pins. The fixes therefore go after detailed routing, where they move nothing
upstream:

* The routed repair stage runs ``repair_design -case_ports`` in mode ``func``
  and again in mode ``shift``, where ``scan_en`` is free. It resized 2 cells
  and added 3 buffers on the tree.
* Before that, every input whose net reaches anything but a buffer gets a
  buffer of its own. That caught ``ring_in_data[25]`` and ``scan_mode``.
* The router keeps vias to M1 inside their pins (``-via_in_pin_bottom_layer
  M1 -via_in_pin_top_layer M1``).

::

    Route: 0 DRC markers after detailed routing
    Port ring_in_data[25] buffered again
    Port scan_mode buffered again
    [INFO RSZ-0034] Found 4 slew violations.
    Repair: 52 cells, 0 DRC markers after routing

.. list-table::
   :header-rows: 1

   * - Figure
     - first draw
     - route-4
   * - Setup WNS after routing, flow's extraction (ps)
     - +45.6
     - +45.2
   * - Hold WNS after routing, flow's extraction (ps)
     - +8.9
     - +8.8
   * - Slew pins over the limit at sign-off
     - 58
     - 0
   * - Ports that meet logic
     - 1
     - 0
   * - Router markers
     - 0
     - 0

The flow's own timing of the routed block in mode ``shift`` then shows no slew
or load fault and +28.0 ps of hold at SS.

The whole sign-off then ran through ``make signoff SIGNOFF_ARGS=--record`` on
commit a75ca81, on the layout that the flow had built from the same scripts.
Its verdict is ``SIGNOFF PASS`` with 28 checks passed. Setup holds by +55.4 ps
at SS and hold by +8.1 ps at FF, port-register skew is 23.2 ps, the static
drop 2.23% (15.6 mV) and the power at the workload 77.5 mW, 64.7 mW of it in
the memories. The memories' power and every path through them rest on their
typical-only views and are estimates. The run wrote ``runs/signoff.csv``, and
its verdict lines are in ``runs/reports/route-4-signoff.txt``.

::

    PASS  electrical   13 of 13 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 1971 s
    SIGNOFF PASS tomura_qm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off of this layout ran with a bench whose reset checks looked at
the outputs from the first edge. Gate-level runs from random states failed at
cycles 0 and 1, because the reset now takes effect at the second or third edge.
The bench judges no output before the first core reset has taken effect
since commit a75ca81.
