eco1-1: the functional ECO stage on the stepping's routed layout
================================================================

Run eco1-1 is ``make eco1`` (``eco/eco1.tcl``, log ``build/logs/15_eco1.log``)
with the patch netlist of ``scripts/eco1_patch.py``, on the stepping's routed
database (``build/eco900``), at commit 2f6d779. It took six attempts, each
with one cause read from the paths, the equivalence check or a partial
sign-off; the last one is the revision's layout.

Attempts
--------

1. The read-data select ANDed the core reset with the address match and drove
   the 34 response registers from one inverter. After the edit, before any
   repair, setup read -713.5 ps at SS on ``u_config.core_rsp_data[30]``: the
   reset's leaves arrive at 1,148 ps, and the inverter with 33 loads had 718 ps
   of slew. The reset now joins the select last, taken from the first level of
   its buffer tree (724 ps), and four inverters drive the registers.
2. The select's OR gate sits behind the released read-data cone, the 64-way
   select over every queue's settings, which arrives at 1,345 ps. Setup read
   -99.3 ps after repair of the new cells alone. The stage now steps every
   cell on the worst path to each new end one threshold down first, start
   cells included: two passes, 105 swaps, worst new end +27.6 ps before
   routing. The cells keep their places and footprints.
3. The first routed layout failed sign-off's ``equiv`` on 31 registers, the
   count and the event register. Their clock came from the leaf of the nearest
   start flop, which lay behind a clock gate (``clknet_leaf_0__013546_``), so
   the count only saw gated edges. The new flops now take ungated leaves.
4. The equivalence check then found ``u_enqueue.ptr_starved`` different under
   free register values. Four released nets had been taken for parts of its
   cone because they agreed on 2,048 random patterns, and they do not agree on
   every value of the registers that they read. A released net now stands in
   only when both nets read the same registers, at most 24, and agree on every
   combination of them; 18 nets pass that test, and 142 gates are copied.
5. A partial sign-off found 70 nets open in extraction and 514 ps of slew at
   the new flops' scan enable. The new registers had been created with plain
   brackets in their names, where the start's names hold escaped ones, so the
   DEF named them apart from their pins; and the count's 32 scan enables sat
   on one copy of ``scan_en``, which repair in mode ``func`` does not see
   because ``scan_en`` is a constant there. The names are now escaped, the
   count takes ``scan_en`` through a buffer of its own, and repair runs in mode
   ``shift`` as well. Its ``frozen`` check also counted the 80 spare flops as
   added clock-tree registers (their clock pins are tied low); they are listed
   under ``except`` with that reason.
6. The next partial sign-off still read 395 ps of slew at the input of the
   count's scan-enable buffer and at the event register's scan enable. The
   copies of ``scan_en`` had been searched through buffers alone, and that
   tree is built of inverter pairs, so the nearest copy found hung on a BUFx2
   at the port, 310 um away. Copies are now searched through buffers and
   inverter pairs, taking those of even parity, and the stage stops on any
   slew, capacitance or fanout violator in either mode after extraction (0 in
   each).

Result
------

Lines from the stage's report (``runs/reports/eco1.txt``, written by
``make eco1-report``)::

    Before: setup WNS 6.0 ps, TNS 0.0 ps at SS; hold WNS 8.8 ps func, 8.8 ps shift at FF
    After: setup WNS 5.9 ps, TNS 0.0 ps at SS; hold WNS 8.7 ps func, 8.7 ps shift at FF
    New paths (func): setup 17.5 ps, hold 24.0 ps at their 100 ends
    Changes from the start: 975 added, 0 resized, 77 threshold, 0 moved, 36 rewired, 0 removed
    Added cells: 255 change, 0 repair, 720 spare
    Share: 975 added and 0 moved of 66964 placed cells, 1.46% (limit 3%)
    Chains: 1484 1485 1485 1485 1486 (+1) 1485 1485 1517 (+32) 547
    Rerouted nets: 731
    Clock arrival of the new flops against their launch and capture flops: -9.2 to 11.7 ps

.. list-table::
   :header-rows: 1

   * - Figure (layout's extraction)
     - Stepping
     - Attempt 1, before repair
     - eco1-1
   * - Setup WNS at SS, mode ``func``
     - +6.0 ps
     - -713.5 ps
     - +5.9 ps
   * - Worst new end, setup at SS
     - n/a
     - -713.5 ps
     - +17.5 ps
   * - Hold WNS at FF, ``func`` / ``shift``
     - +8.8 / +8.8 ps
     - +8.8 / +8.8 ps
     - +8.7 / +8.7 ps
   * - Cells added / moved / removed
     - 0 / 0 / 0
     - n/a
     - 975 / 0 / 0
   * - Router markers
     - 0
     - not routed
     - 0

The change is 255 cells: the 33 new scan flops, 221 gates (142 copied from the
patched netlist's cones and 79 of the read-data select) and the count's scan
enable buffer; repair added none. The 80 spare groups (NAND2, NOR2, two
inverters, AOI22, OAI22, AO22 and a plain flop, with their tie cell) stand on
a grid of 19.98 by 14.85 um, the pitch whose point count off the memories
comes nearest to 1% of the placed cells; legalization moved a spare up to
35.6 um where the grid point was full. The count went into chain 7 and the
event register into chain 4; no chain grew by more than 32 flops and chain 8
did not change. The supply wiring below M8 equals the base layout's (114,264
shapes). ``make eco1-equiv`` proves the netlist equal to the patched RTL's
synthesized netlist, ``make eco1-scan-check`` shifts a pattern through all
nine chains, and ``make eco1-targets`` reads 3.2% SLVT (bar 28%) and a layout
utilization of 54.3%.

Rebuilt from a clean checkout
-----------------------------

A clean checkout with an empty ``build/`` ran ``make finish eco grade eco1``:
the first three at commit 953a4bf, and ``eco1`` after the checkout was brought
to commit 251c01f, where no input of the first three had changed. It wrote
the base revision's, the stepping's and the grade's DEFs equal to the
released ones byte for byte, and the ECO's DEF and netlist equal to this
run's (SHA-256 ``804c54824db31d6d...`` and
``eb8e729bf7a1e631...``), the patched RTL's synthesis included.

Not run here
------------

The sign-off of the revision is run eco1-signoff. The stage times the new
paths on the layout's own extraction; sign-off's figures differ from it.
