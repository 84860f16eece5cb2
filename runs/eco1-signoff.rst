eco1-signoff: whole sign-off of the stepping with functional ECO 1
===================================================================

Run eco1-signoff is ``signoff run signoff/tomura_qm_900_eco1.toml --record -j
12`` at commit 0ab3cb7, on the layout of run eco1-1 after ``make eco1-equiv
eco1-report eco1-targets eco1-scan-check views-eco1``. It recorded the
revision's 18 figures in ``runs/signoff.csv`` and took 52 minutes.

Verdict
-------

::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS tomura_qm_900_eco1: 30 passed; not applicable: antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping (release-1)
     - ECO 1 (eco1-signoff)
   * - Setup at SS, 1,111 ps
     - +18.8 ps
     - +18.8 ps (``u_queue_state.write_length[0]`` to ``write_change[13]``)
   * - Hold at FF
     - +8.1 ps
     - +8.0 ps
   * - Port register skew, ``clk`` at SS (largest distance from the mean)
     - 13.6 ps
     - 13.7 ps (267 port registers)
   * - Timed endpoints
     - 65,313
     - 65,478
   * - ``eco_cell_share`` (added and moved over placed cells)
     - 0
     - 0.01456 (at most 0.03)
   * - Frozen against the stepping's layout
     - 10 of 10 against the base
     - 11 of 11: ports, pins, pin order, outline, placement, clock tree,
       V7 to M9, each with 0 changes beyond ``except``
   * - Static IR drop, VDD / VSS
     - 2.30% (16.1 mV) / 2.04% (14.3 mV)
     - 2.30% (16.1 mV) / 2.04% (14.3 mV)
   * - Power at the workload, TT
     - 79.2 mW
     - 79.2 mW (+0.05 mW)
   * - Bench
     - 12 runs
     - 12 runs of the patched bench, enqueue and dequeue 1,000 per 1,000
       cycles, latencies 5 and 6
   * - Coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.3% of the patched RTL (1,180 of 1,188 and 472 of 480)
   * - Mutants, all / control
     - 29 of 30 / 14 of 20
     - 29 of 30 / 14 of 20, none drawn in the new logic
   * - DRC deck
     - 0 markers, 122 windows
     - 0 markers, 122 windows

The worst hold end, ``u_queue_state.g_queue[4].tail_q[5]`` to a scan input at
FF, is a start path. The change's own ends met setup with +17.5 ps and hold
with +24.0 ps on the layout's extraction (run eco1-1). The frozen clock tree
allowed exactly the 33 new flops and the 80 spare flops under ``except``;
its ``listed`` item found no unused name there.

What failed on the way
----------------------

Two partial runs (``--only`` without bench, coverage, mutants, DRC and LVS)
on earlier layouts of run eco1-1 failed ``equiv`` (the new flops on a gated
clock leaf), ``parasitics`` (unescaped register names, then a buffer that
shared its name with its net), ``electrical`` (scan-enable slew) and
``frozen`` (the spare flops); run eco1-1 lists the fixes. This run is the
first whole one.

Not run here
------------

Only the whole run's draw of 122 DRC windows ran in this run. The ECO's
changed windows and the further draws on them are counted in
``runs/drc-draws.rst``. The release run of the four revisions came later, as
run release-1.2 (``runs/release-1.2.rst``).
