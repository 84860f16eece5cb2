eco3-1: the third functional ECO stage on ECO 2's routed layout
===============================================================

Run eco3-1 is ``make eco3`` (``eco/eco3.tcl``, log ``build/logs/17_eco3.log``)
with the patch netlist of ``scripts/eco3_patch.py``, on ECO 2's routed
database (``build/eco2``, rebuilt from a clean tree to the DEF of run eco2-1,
SHA-256 ``37fea30b...``), at commit c90d230. The RTL change
(``eco/rtl3.patch``) mends a lost write of the error-injection registers: the
configuration sends each memory a write strobe, and at an edge that loads the
register the link memory and the free list send no done pulse and clear their
spent flag, so a write taken when the waiting injection is applied waits for
the next word written to that memory. The run took three attempts, each with
one cause read from the patch log or the router's reports; the last one is the
revision's layout.

Attempts
--------

1. The patch script compares each register's next state on 2,048 random
   patterns. The four changed registers (``u_link.inject_spent``,
   ``u_link.link_inject_done``, ``u_free_list.inject_used`` and
   ``u_free_list.free_inject_done``) differ only when the configuration is
   written at 0x0202 or 0x0203, which no pattern reaches, so none showed a
   difference. A register now counts as changed when its data pin reads other
   leaves than in ECO 2's layout netlist too. Exactly these four were found,
   with 24 copied gates, 4 layout nets taken by structure and 5 by value (none
   on wide cones).
2. The route of the 61 changed nets left 9 markers after four iterations, 8
   of them at the scan ports' pins on the die's top edge (``scan_in[1]`` to
   ``[3]``, ``scan_out[1]`` to ``[3]``, ``[5]`` and ``[6]``), which the
   router reported walled in by their own fixed wires. It then restarted
   three times and ended with 3,452 markers, 3,442 of them M1 spacing over
   the whole die. On ECO 2's layout, which checks clean (0 violations),
   rerouting one data net in the middle of the die closes, while rerouting
   the data net of ``u_free_list.free_inject_done``, in the top rows, alone
   reproduced the walled-in pins and left that net open. The touched nets also held the
   rewired registers' clock leaves and scan nets, whose connections did not
   change: with only the nets of changed pins (48) the route failed the same
   way.
3. The stage now routes only the nets of changed pins of start cells that
   keep master and place, and routes the scan ports' nets again with the
   changed nets (66 nets). The route closes with 0 markers. After routing one
   start path read -3.2 ps at SS (new loads on the configuration's request
   address nets); 16 threshold swaps on it left setup at +4.2 ps, as before
   the ECO.

Result
------

Lines from the stage's report (``runs/reports/eco3.txt``, written by
``make eco3-report``)::

    Before: setup WNS 4.2 ps, TNS 0.0 ps at SS; hold WNS 12.2 ps func, 12.2 ps shift at FF; memory pins' hold 20.7 ps at FF
    ECO: 24 gates built, 4 registers rewired
    ECO: 66 nets to route again
    After routing: setup WNS -3.2 ps, TNS -3.2 ps at SS; hold WNS 12.2 ps func, 12.2 ps shift at FF; memory pins' hold 20.7 ps at FF
    ECO: added 24 resized 0 threshold 16 moved 0 rewired 4 removed 0
    After: setup WNS 4.2 ps, TNS 0.0 ps at SS; hold WNS 12.2 ps func, 12.2 ps shift at FF; memory pins' hold 20.7 ps at FF
    New paths (func): setup 186.2 ps, hold 50.6 ps at their 4 ends
    Crossing paths (shift): hold 17.1 ps from ring_clk to clk at FF
    Share from ECO 2's layout: Cumulative: 24 cells added, 0 moved, 0 removed from the base layout; share 0.04% of 67893 placed cells (base 67869); stop at 3.00%
    Share from the stepping's layout, with ECO 1 and ECO 2: Cumulative: 1904 cells added, 0 moved, 0 removed from the base layout; share 2.80% of 67893 placed cells (base 65989); stop at 3.00%

.. list-table::
   :header-rows: 1

   * - Figure (layout's extraction)
     - ECO 2
     - Attempt 2
     - eco3-1
   * - Setup WNS at SS, mode ``func``
     - +4.2 ps
     - n/a
     - +4.2 ps
   * - Worst new end, setup at SS
     - n/a
     - n/a
     - +186.2 ps
   * - Hold WNS at FF, ``func`` / ``shift``
     - +12.2 / +12.2 ps
     - n/a
     - +12.2 / +12.2 ps
   * - Cells added / moved / removed
     - 0 / 0 / 0
     - 24 / 0 / 0
     - 24 / 0 / 0
   * - Router markers
     - 0
     - 3,452
     - 0

The 24 cells are the copied gates; repair added none, and no flop was added,
so the clock tree and the nine scan chains are ECO 2's (``make
eco3-scan-check`` shifts every chain). ``make eco3-equiv`` proves the netlist
equal to ECO 3's synthesized netlist. The supply wiring below M8 equals the
base layout's (114,264 shapes). ``make eco3-targets`` reads 3.4% SLVT and a
layout utilization of 54.4%. The change touches DRC windows that the deck's
draws may not reach; run eco3-signoff and ``runs/drc-draws.rst`` count them.

Rebuilt from a clean checkout
-----------------------------

A clean clone at commit a99aecc ran ``make eco3`` from an empty ``build/`` in
44 minutes, beside the revision's sign-off. It wrote the base revision's, the
stepping's, ECO 1's and ECO 2's DEFs equal to the released ones byte for byte,
and ECO 3's synthesized netlist, patch netlist, DEF and netlist equal to this
run's (SHA-256 of the DEF ``dd3c0e9cc0efccfc...``, of the netlist
``c35e2e9bccc1b5d8...``).
