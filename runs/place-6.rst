place-6: check-in flow on the integrated RTL
============================================

place-6 is the first run of ``make ci-flow`` on the RTL whose testbench passes
all twelve runs (commit 84e38ca, with the ring node's third output register).
Nothing in the flow changed since place-5. Synthesis gives 51,282 cells, 12,164
of them registers, and 27,762 um2 with the memories.

::

    Utilization: 53.1% (cells 9177 um2, macros 20336 um2, core 55620 um2)
    SLVT share: 6.2% (3461 of 55479 cells, taps aside)
    Setup WNS: 63.2 ps
    Next-head loop: slack 254.7 ps, wire 99.0 um, from u_link.u_link_bank[3]
    Verdict: EQUIVALENT (exit 0)
    SIGNOFF PARTIAL tomura_qm (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - place-6
   * - WNS at 1,156 ps (ps)
     - 0.4
     - 63.2
   * - WNS at 1,111 ps (ps)
     - -44.6
     - 18.2
   * - TNS at 1,111 ps (ps)
     - -575
     - 0
   * - Hold WNS, before the clock tree (ps)
     - -4.5
     - -4.9
   * - SLVT share
     - 4.5%
     - 6.2%

The two runs differ by the ring node's extra register and by the draw of the
placer, and the spread of about 60 ps between them is the placer's. At
1,111 ps the worst endpoints are the free list's error row (+18 ps), the spare
pointer behind the flow cache's read data (+38 ps) and the link read select
(+39 ps). The next-head loop keeps 210 ps at 1,111 ps over 99 um of wire from
the read pins to the address pins of one bank.

The layout picture shows the cause to watch at global routing: the queue
state, the link logic and the dequeue logic crowd into region 3 between link
banks 1 and 2, while the channels at the banks' pin edges hold little logic
and the south halves of regions 1 and 5 are nearly empty. Routing, the clock
tree, hold repair and the fast corner were not run.
