route-1: clock trees, routing and the first GDS
===============================================

route-1 takes the placed design of place-6 (RTL at ae9da4e) through the new
stages: clock trees with setup and hold repair at SS and FF, global routing,
detailed routing with fill, the final database and a GDS merged in KLayout.
Two faults of the floorplan and the router settings showed on the way.

The four link banks stand upside down (R180 and MX) and their M4 pins then
fell 36 nm off the M4 tracks, so the detailed router found no access to any
of their 1,960 pins (DRT-0073). The memory placement now moves each memory
down onto the M4 track grid. This changes the floorplan, and the placer's
new draw gave +54.3 ps after placement instead of +63.2 ps.

With a quarter of every layer held back, global routing overflowed on 649
gcell edges by 662 tracks, all in region 5, where the drop, counter and
configuration logic is packed against the counter files and the flow cache
while the south of region 5 stays nearly empty. Holding back 0.1 on M4 to M7
left 3 edges over the adjusted capacity by one track each, all with real
tracks free, and the densest gcell at 119% of what detailed routing can fill.

::

    [INFO CTS-0901]  Latency 297.7 - 323.0 ps, skew 25.3 ps, largest slew at a register 47.2 ps
    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [WARNING DRT-9910] 2 violations are left after 14 rounds; this call does not close the route.
    violation type: Short  srcs: net:_000368_ net:_000742_  bbox = (124.0850, 12.9920) - (124.1630, 13.0240) on Layer M6
    [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-6
     - clock tree
     - global route
     - routed, extracted
     - sign-off
   * - Setup WNS at SS (ps)
     - +63.2 (ideal clocks)
     - +11.0
     - +1.8
     - +25.2
     - +42.7
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS at FF, func (ps)
     - not timed
     - +11.5
     - +12.1
     - +9.9
     - +11.4
   * - Hold WNS, shift (ps)
     - not timed
     - not timed
     - not timed
     - not timed
     - -28.6
   * - Port skew, clk at SS (ps)
     - ideal
     - 64.1
     - not measured
     - 78.9
     - 78.9 (limit 57.8)
   * - SLVT share
     - 6.2%
     - not measured
     - not measured
     - 4.6%
     - not judged
   * - Utilization
     - 53.1%
     - 53.9%
     - not measured
     - 54.2%
     - 54.2%
   * - Router markers
     - not routed
     - not routed
     - not routed
     - 2
     - 2

The routed figures come from extraction that tolerated the two shorts (in a
session outside the flow), because the flow's extraction stops on them. The
clock tree needed 2,392 hold buffers, most of them at the memories' inputs.

The port registers of ``clk`` are the weak point of the tree. After routing
they arrive between 270 and 364 ps at SS (mean 285 ps), so the latest lies
79 ps after the mean, over the 58 ps that the sign-off allows (5% of the
period). The late ones sit on the leaf nets that now also drive a memory's
clock pin, whose 25 fF load slows that leaf. ``ring_clk`` keeps its port
registers within 10 ps of the mean.

To fix next:

* Give each memory clock pin a buffer of its own, driven from the net above
  the leaf it now hangs on, so that its registers keep their arrival.
* Reroute the nets of any router marker that is left from fresh guides
  (destroy their wires, then global and detailed routing again) before
  extraction.
* Spread region 5: a density limit over the logic against the counter files
  and the flow cache, so that global routing keeps its quarter on every layer.

The whole sign-off ran once on the routed design and failed. Routing, LVS and
two DRC rules fail on the layout itself: the two M6 shorts, 1,719 V6 spacing
markers and 165 M7 width markers from the grid's M6 to M9 via stacks, and one
V0 marker. Clocks fail on the port skew above and on clock slew at TT
(131.7 ps against 60 ps, 117 register pins). Electrical fails on the ring
reset net into the scan bypass cells (478 ps of slew at SS) and on 19 ports
without a buffer. Slack fails only in shift mode, where ``scan_en`` misses hold
at one register by 28.6 ps, because the flow does not time that mode. The
crossings, RTL and mutant checks fail on the reset crossing's modes, on
registers that synthesis removed, and on the mutants already listed as
pending. The IR drop is 2.65% of the supply and power is 77.6 mW.

::

    fail port_skew/func/SS/clk: 0.076078 ns (at most 0.0578), u_enqueue.e1_flow[31]$_DFF_P_/CLK at 0.3673, mean 0.2913
    fail rule/V6.S.1-2-3: 1719 of 'Min. spacing between V6 : 45nm' at (138.48, 19.26) in tomura_qm
    SIGNOFF FAIL tomura_qm_routed (not signed off): 19 passed; failed: mutants, rtl, crossings, routing, drc, lvs, slack, clocks, electrical, record

Not checked in this run: the 1,111 ps period after routing.
