grade-signoff: the whole sign-off of the 1 GHz grade
====================================================

grade-signoff is the first whole sign-off of ``tomura_qm_1000``, run as
``signoff run signoff/tomura_qm_1000.toml --record -j 8`` on the working tree
of commit 0f8f5dd, whose only changes beside that commit were in the
integration notes. The layout is that of run grade-3 (``make grade``), with
the grade's views built by ``make views-1000`` and committed under
``views/grade``. The run wrote the grade's figures to ``runs/signoff.csv``
(commit 2f8019d); the verdict lines are in ``runs/reports/grade-signoff.txt``.

Verdict
-------

``SIGNOFF FAIL tomura_qm_1000``, 28 checks passed, two failed:

* ``slack``: setup in mode ``func`` at SS misses by 29.5 ps, from
  ``u_counters.s2_old[0]`` to the first counter memory's ``wdata_in[37]``;
  31 of 26,106 ends miss, by 396.6 ps in all: 4 counter-memory pins, 26
  registers of the link's error checks and ``u_dequeue.deq_ready``, whose
  worst path starts at ``u_link.pend_row[5]`` (-24.8 ps). No failing end is a
  port. Every other corner and mode meets: setup +209.3 ps at TT and
  +284.4 ps at FF in ``func``, +4,314.6 ps at SS in ``shift``; hold +5.8 ps
  at FF in both modes.
* ``goals``: ``bench_deq_cells_per_kcycle`` is 999. The bench runs at the
  design file's period, 1.000 ns, and at that period run ``workload`` took
  1,998 requests in its 2,000-cycle window, with ``deq_ready`` low for one
  cycle there and two in the whole run. At 1,111 and 1,156 ps the same run
  took 2,000 with ``deq_ready`` never low. The bench is locked and the RTL
  frozen for the grade; which of the interface's documented reasons for a low
  ``deq_ready`` the slice met at this clock ratio was not traced.

Both stand in ``signoff/pending`` with these figures, so the next run reads
``SIGNOFF OPEN``. The grade's target stays at 1,000 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - stepping (release-1)
     - grade (grade-signoff)
   * - Period
     - 1,111 ps
     - 1,000 ps
   * - Setup WNS at SS, func
     - +18.8 ps
     - -29.5 ps (flow's extraction: -48.2 ps)
   * - Hold WNS at FF, func and shift
     - +8.1 ps
     - +5.8 ps (flow's extraction: +6.0 ps)
   * - Port-register skew, ``clk`` at SS
     - 23.2 ps
     - 23.2 ps
   * - Cells added, moved, resized from the base layout (frozen check)
     - 0, 0, 1
     - 0, 7, 4,983 (threshold swaps counted as resized)
   * - ``eco_cell_share`` (goal at most 0.03)
     - 0
     - 0.000106 (7 of 65,989)
   * - Frozen items (ports, logic, clock tree, pins, pin order, outline,
       V7, M8, V8, M9)
     - 10 of 10
     - 10 of 10
   * - Power at the workload, TT
     - 79.2 mW
     - 84.1 mW, 69.5 of it in the memories (estimate)
   * - Leakage
     - not compared
     - 1.48 mW (base 1.46 mW)
   * - Static IR drop, worse rail
     - 2.30% (16.1 mV)
     - 2.49% (17.4 mV)
   * - DRC deck (its draw of 122 windows) and router
     - 0 and 0
     - 0 and 0
   * - Utilization
     - 54.1%
     - 54.1%

Sign-off read setup 18.7 ps better than the flow's extraction, as it did at
the stepping (12.8 ps), and hold 0.2 ps worse (0.7 ps at the stepping), well
inside the +3 ps to which each round repaired hold.

Shortest period that a timing run passed
----------------------------------------

The configuration passes the core period to mode ``func`` from its ``[vars]``,
so the same layout can be timed at another period without a second
configuration. ``signoff run signoff/tomura_qm_1000.toml -D clk_period=1030
--only slack -j 4`` (folder ``build/signoff/probe-1030``) timed the grade at
1,030 ps, with the port budgets as the same shares of that period: all 39 of
its slack items passed, setup +0.5 ps at SS in ``func`` (the same counter
memory pin, ``wdata_in[37]``) and hold +5.8 ps at FF. The run's one failure
was the pending row for setup, under which nothing failed at that period.
1,030 ps (971 MHz) is therefore the shortest period at which a timing run of
the grade passed. The probe ran only the slack check and is no sign-off: the
grade's goal holds the period to 1,000 ps, so a whole run at 1,030 ps would
fail it.

What was not run
----------------

* The grade was not signed off at any period but 1,000 ps.
* ``--release`` was not applied in this run; the release run of all three
  revisions is run release-1.1.
