RTL freeze
==========

The RTL of the base revision is frozen at commit 1db6999, the last commit that
changes ``rtl/``. It holds all units of the plan with ``CLASSES`` = 8 (64
queues) and synthesizes to 52,157 cells, 12,303 of them registers, and
27,848 um2 with the memories (runs/sizing.rst).

At the freeze the testbench passes all twelve runs, covers 98.9% of the RTL's
lines and 98.2% of its branches, and catches 29 of 30 mutants and 15 of 20 in
control logic. The placed design meets 1,156 ps by +61.5 ps and 1,111 ps by
+16.5 ps with ideal clocks (place-7), and the whole sign-off of the routed
block is recorded in route-2 and route-3.

A later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit message.
