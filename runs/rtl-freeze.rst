RTL freeze
==========

The RTL of the base revision is frozen at commit 662045f, the last commit that
changes the RTL sources (commit 61a95f9 after it only removes a stray copy of
the top that no build read). It holds all units of the plan with ``CLASSES`` =
8 (64 queues) and the fixes of the second design review (R18 to R23 in the
review table). It synthesizes to 55,720 cells, 12,435 of them registers, and
28,308 um2 with the memories (``runs/sizing.rst``).

The first freeze, at commit 1db6999 (52,157 cells), was lifted for the review
fixes. Its figures are in route-2 and route-3.

At the freeze the testbench of commit a75ca81 passes all twelve runs in about
8 s of simulation, covers 99.3% of the RTL's lines and 98.3% of its branches,
and catches 29 of 30 mutants and 14 of 20 in control logic (the sign-off run
of route-4). The placed design meets 1,156 ps by +41.5 ps with ideal
clocks, and the routed block of route-4 meets it by +55.4 ps at SS with hold
+8.1 ps at FF in sign-off's timing.

A later change to the RTL needs a reason from a report, a review finding or a
failing test, named in its commit message.
