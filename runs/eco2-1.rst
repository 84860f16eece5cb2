eco2-1: the second functional ECO stage on ECO 1's routed layout
=================================================================

Run eco2-1 is ``make eco2`` (``eco/eco2.tcl``, log ``build/logs/16_eco2.log``)
with the patch netlist of ``scripts/eco2_patch.py``, on ECO 1's routed
database (``build/eco1``), at commit ea2c0b7. The RTL change
(``eco/rtl2.patch``) mends four faults: the pool's unused places are
max(0, *P* - *M*), the ring crossing's completion word changes only through
the handshake, every refused release and every bad free-list word counts, and
a packet whose first cell finds no pointer starts its peak at its first
stored cell. The revision's constraints (``constraints/eco2``) time ``clk``
and ``ring_clk`` as related clocks in mode ``shift``. The run took six
attempts, each with one cause read from the paths, an equivalence check or a
sign-off run; the last one is the revision's layout.

Attempts
--------

1. The stage copied each changed register's cone down to registers, ports
   and named cells, taking a layout net only where it proved equal over at
   most 24 leaves. That rebuilt the free list's check-bit decoders, 917
   gates in all, whose nets read some 120 leaves each. After repair, setup
   read -664 ps at SS on ``u_free_list.free_err_double[1]``: the decoders'
   outputs arrive at 1,128 ps, and the popcount of the four banks' flags
   added five levels. The stage also stopped because a start cell
   (``_061822_``) had moved by one site: the start cells were unlocked while
   repair legalized its buffers. A layout net that agrees on all patterns now
   stands in where either side reads more than 24 leaves, the start cells
   stay locked until every ECO cell is legal, and the free list registers one
   flag per bank and per lane, with the count taken in the configuration
   block.
2. With 450 gates, setup still read -137.6 ps after repair, on
   ``u_config.free_double[27]``: the wire from the free list's flags across
   the die and the 32-bit saturating sum shared one cycle. The configuration
   block now registers the number of flags first, so the counts move one edge
   later than the flags (0x0212, 0x0213 and 0x0215 give no edge for a count).
3. After routing, a start path (``u_queue_state.append_loss``) read -75.6 ps:
   new loads on start nets slowed its cells. The stage now swaps the
   thresholds of the cells on every start path that misses 5 ps after
   routing, which keeps footprints and wires (29 cells, +5.8 ps). In the
   final layout no start path needed it, and 24 start cells changed their
   threshold in all, on the new paths' worst paths. The
   equivalence check then found the designs different at ``ring_out_data[12]``
   after 671 frames, and a register-by-register comparison showed 145
   registers wrong. The stage had matched nets by name in ECO 1's synthesized
   netlist, whose generated names do not name the same nets in the layout,
   which comes from the base revision's synthesis. The patch is now computed
   against ECO 1's layout netlist itself.
4. That layout passed a comparison on the random patterns but failed
   sign-off's ``equiv`` on 92 registers, the high bits of the three error
   counts: their sum bits had been matched to the sum bits of ECO 1's
   incrementers, which agree unless a carry reaches them. A quarter of the
   patterns now hold each leaf at 1 with a chance of 31 in 32, and a quarter
   at 0, so long carries are reached, and a net on a wide cone stands in only
   where both sides read the same leaves. 37 nets pass (13 on wide cones, left
   to the equivalence check), and 640 gates are copied.
5. That layout (setup +4.5 ps at SS on the layout's extraction, ``make
   eco2-equiv`` EQUIVALENT) went through a whole sign-off, which failed two
   items. Hold in mode ``shift`` at FF read -0.3 ps on the crossing path
   ``u_ring_cdc.request_tag[1]`` to ``core_tag[1]``, which the layout's
   extraction had at +3.9 ps: the stage repaired hold to 3 ps, routing took
   some of it back and sign-off reads these paths about 4 ps worse. The
   frozen check's list of exceptions missed the configuration block's eight
   count registers and still named ECO 1's spare flops, which no longer
   change. A margin of 8 ps in mode ``shift`` gave +5.3 ps after routing and
   +1.1 ps in sign-off's slack check; the stage now repairs that mode to
   12 ps, and the list names the 19 new flops alone.
6. The revision's layout: setup +4.2 ps at SS on the layout's extraction, hold
   +12.2 ps in both modes, crossing paths from ``ring_clk`` to ``clk``
   +17.1 ps, no path under 5 ps after routing.

Result
------

Lines from the stage's report (``runs/reports/eco2.txt``, written by
``make eco2-report``)::

    Before: setup WNS 5.9 ps, TNS 0.0 ps at SS; hold WNS 8.7 ps func, -90.8 ps shift at FF; memory pins' hold 20.5 ps at FF
    ECO: 19 flops and 640 gates built, 180 registers rewired
    Chains after: 1484 1491 1495 1487 1486 1485 1485 1518 547
    ECO: 1847 nets to route again
    ECO: added 905 resized 0 threshold 24 moved 0 rewired 261 removed 0
    After: setup WNS 4.2 ps, TNS 0.0 ps at SS; hold WNS 12.2 ps func, 12.2 ps shift at FF; memory pins' hold 20.7 ps at FF
    New paths (func): setup 35.2 ps, hold 21.1 ps at their 218 ends
    Crossing paths (shift): hold 17.1 ps from ring_clk to clk at FF
    Share from ECO 1's layout: Cumulative: 905 cells added, 0 moved, 0 removed from the base layout; share 1.33% of 67869 placed cells (base 66964); stop at 3.00%
    Share from the stepping's layout, with ECO 1: Cumulative: 1880 cells added, 0 moved, 0 removed from the base layout; share 2.77% of 67869 placed cells (base 65989); stop at 3.00%

.. list-table::
   :header-rows: 1

   * - Figure (layout's extraction)
     - ECO 1
     - Attempt 1, after repair
     - eco2-1
   * - Setup WNS at SS, mode ``func``
     - +5.9 ps
     - -664 ps
     - +4.2 ps
   * - Worst new end, setup at SS
     - n/a
     - -664 ps
     - +35.2 ps
   * - Hold WNS at FF, ``func`` / ``shift``
     - +8.7 / -90.8 ps (shift with the clocks related)
     - +6.7 / +4.9 ps
     - +12.2 / +12.2 ps
   * - Cells added / moved / removed
     - 0 / 0 / 0
     - n/a
     - 905 / 0 / 0
   * - Router markers
     - 0
     - not routed
     - 0

The 905 cells are the 19 new scan flops, the 640 copied gates and 246 cells
of repair, 218 of them hold buffers, most on the 56 crossing paths from
``ring_clk`` to ``clk``, which mode ``shift`` now times for hold (-90.8 ps on
ECO 1's layout), and the rest on paths of that mode under 12 ps. The new
flops hang on the ungated ``clk`` leaves of their nearest start flops
(arrival -3.3 to +11.1 ps against the flops that launch their data and
capture their outputs) and join those flops' chains; chain 8
does not change, and no chain grows by more than 10 flops. Three registers of
ECO 1 (``u_free_list.free_err_single``, ``free_err_double`` and
``rel_error``) and the cells that only they read keep their places without
loads, since a removed cell fails the frozen placement check. The supply
wiring below M8 equals the base layout's (114,264 shapes). ``make
eco2-targets`` reads 3.4% SLVT and a layout utilization of 54.4%.

Rebuilt from a clean checkout
-----------------------------

A clean clone at commit bd35a1b, with the Makefile of 8546ad7 (which adds the
rule that names ECO 1's layout netlist as a product of its stage; without it
``make eco2`` stopped in an empty tree), ran ``make eco2`` from an empty
``build/`` in 15 minutes. It wrote the base revision's, the stepping's and ECO
1's DEFs equal to the released ones byte for byte, and ECO 2's synthesized
netlist, patch netlist, DEF and netlist equal to this run's (SHA-256 of the
DEF ``37fea30b831b722a...``, of the netlist ``f448fb0f6c5d7ebd...``).

Not run here
------------

The sign-off of the revision is run eco2-signoff. The stage times the new
paths on the layout's own extraction; sign-off's figures differ from it. The
register-by-register comparison of attempts 3 and 4 was a throwaway script on
random patterns, not a check of the project.
