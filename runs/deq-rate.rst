deq-rate: the dequeue rate over many draws
==========================================

Sign-off runs the testbench's ``workload`` run once per revision, with seed 1,
and reads its dequeue figure from a 2,000-cycle window. In run grade-signoff
the grade read 999 at 1,000 ps where the base revision and the stepping read
1,000. This run traced the stall behind that figure and measured the figure
over 2,000 draws at each of the three periods.

Cause
-----

``deq_ready`` is registered in ``u_dequeue`` from three terms, ``core_ready``,
``link_queue_full`` and ``link_err_now``. ``link_queue_full`` is set when the
count that one of the four link write queues will hold after the edge reaches
six. A monitor module was bound into ``tomura_qm`` in a scratch copy of the
grade's bench build (the sign-off build command with its object folder moved
and the monitor added to the sources, with no change to the bench or the RTL)
and printed the terms and the queue counts at every edge. The figures and
``deq_ready`` counts of the monitored runs equal those of the unmonitored
ones.

In seed 1 at 1,000 ps, the appends wrote link bank 3 at every edge from
bench cycle 2628 to 2636, and the dequeue's link reads went to bank 3 at five of
the six edges from 2630 to 2635. A read takes the bank's single port ahead of
the write queue's drain, so the queue grew from one entry to five and reached
six at edge 2635. ``deq_ready`` was then low for two cycles in a row inside
the window::

    edge  counts   after edge  write  read  link_queue_full  link_err_now  deq_ready
    2630  0 0 0 1  0 0 0 2     b3     b3    0                0             1
    2631  0 0 0 2  0 0 0 3     b3     b3    0                0             1
    2632  0 0 0 3  0 0 0 4     b3     b3    0                0             1
    2633  0 0 0 4  0 0 0 5     b3     b3    0                0             1
    2634  0 0 0 5  0 0 0 5     b3     b1    0                0             1
    2635  0 0 0 5  0 0 0 6     b3     b3    1                0             1
    2636  0 0 0 6  0 0 0 6     b3     b2    1                0             0
    2637  0 0 0 6  0 0 1 5     b2     -     0                0             0
    2638  0 0 1 5  1 0 0 4     b0     -     0                0             1

Each line gives the counts of banks 0 to 3 before and after the edge, the
banks written and read, and the values that the edge samples. Edge numbers
are the bench's cycle count, and ``core_ready`` was 1 throughout. The ready
register took the full flag at edge 2635, so the edges 2636 and 2637 saw
``deq_ready`` low. This is the stall that the interface
document allows in its Dequeue section, a link write queue at six entries.
The same monitor was run on all 98 draws of the measurement below in which
``deq_ready`` fell, at all three periods. In every one of their 143 low
cycles ``link_queue_full`` was 1, ``link_err_now`` 0 and ``core_ready`` 1.
Banks 3 and 0 were full in 69 and 61 of those cycles, banks 2 and 1 in 9
and 4. The cycles fell in 99 spells, 62 of one cycle, 30 of two and 7 of
three.

The bench counts a request that waits while ``deq_ready`` is low as
"deq stalled", which misses the first cycle of each low spell. The grade's
sign-off log therefore shows one stalled cycle in the window while
``deq_ready`` was low for two there. The two low cycles that its closing line
counts for the whole run both lie in the window.

The period does not cause the stall. For one seed the bench's traffic is
the same at all three periods until the first counter read of the window
(cycle 911 for seed 1) and differs after it. The window's counter-read loop
draws its register addresses from the same random source as the traffic
generator, at times set by ``ring_clk``, which would explain this. That link
was read from the bench and not traced. Each period sees other traffic for
the same seed, and seed 1 happens to stall only at 1,000 ps.

Measurement
-----------

``scripts/deq_rate.py`` takes the build, compile and ``workload`` commands of
each sign-off bench (``build/signoff/LEVEL/bench/*.cmd``), builds the bench
again in a work folder, and runs ``workload`` with ``+seed=N`` added. The
period comes from the run command's ``+period_ns``, as in sign-off. The bench
toggles ``clk`` every half period rounded to 1 ps, so the stepping's runs
ran at 1,112 ps, which sign-off's clock probe reports too. The runs were::

    python3 scripts/deq_rate.py build/signoff/tomura_qm/bench \
        build/signoff/tomura_qm_900/bench build/signoff/tomura_qm_1000/bench --draws 10 --jobs 3
    python3 scripts/deq_rate.py build/signoff/tomura_qm/bench \
        build/signoff/tomura_qm_900/bench build/signoff/tomura_qm_1000/bench --draws 2000

The first built the three benches side by side in 772 to 786 s with one
compile job each. The second found them up to date and ran 6,000 draws
(seeds 1 to 2,000 at each period) in 3 min 38 s on six single-thread
simulations. An earlier run of the same command, before the script's last
edits to its messages, gave the same draws. The closing lines were::

    tomura_qm: period 1156 ps (clk measured 1.156 ns)
      draws 2000, below 1000: 30
      deq_ready low 43 of 7468162 cycles, 5.8 per million
      requests missed in the window 42, 10.5 per million window cycles
      worst draw seed 877: 998, deq_ready low 3
    tomura_qm_900: period 1111 ps (clk measured 1.112 ns)
      draws 2000, below 1000: 24
      deq_ready low 37 of 7515828 cycles, 4.9 per million
      requests missed in the window 37, 9.2 per million window cycles
      worst draw seed 1313: 998, deq_ready low 3
    tomura_qm_1000: period 1000 ps (clk measured 1.000 ns)
      draws 2000, below 1000: 43
      deq_ready low 63 of 7601371 cycles, 8.3 per million
      requests missed in the window 63, 15.8 per million window cycles
      worst draw seed 1463: 998, deq_ready low 3

``deq_ready`` low counts every cycle from the end of initialization to the
end of the run, as the bench's closing line does. Missed requests count the
window alone, as 2,000 less the requests taken there.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,156 ps
     - 1,111 ps
     - 1,000 ps
   * - Sign-off's draw (seed 1)
     - 1,000
     - 1,000
     - 999
   * - Draws below 1,000 in 2,000
     - 30 (1.5%)
     - 24 (1.2%)
     - 43 (2.2%)
   * - Draws below 1,000 among seeds 1 to 400
     - 2
     - 7
     - 6
   * - Worst draw
     - 998 (seeds 877 and 1,292)
     - 998 (seeds 1,313 and 1,463)
     - 998 (seeds 1,463, 1,503 and 1,862)
   * - ``deq_ready`` low per million cycles, whole run
     - 5.8
     - 4.9
     - 8.3
   * - Requests missed per million window cycles
     - 10.5
     - 9.2
     - 15.8

The stall comes at every period. At 1,000 ps it came in more draws, 43
against 24 and 30, which is about two standard deviations of such counts
above the stepping's, so the shorter period may raise the rate somewhat.
No draw read below 998.

The script stops with exit 1 when a simulation exits non-zero or runs past
300 s, and when a log lacks a line it needs, holds one twice, holds one it
can't parse, or ends without ``BENCH PASS``. With ``--from-logs`` it reads the
logs of an earlier measurement again. On a copy of the grade's logs for
seeds 1 to 3 it failed three ways::

    deq_rate: FAIL, .../runs/seed2.log: no figure line
    deq_rate: FAIL, .../runs/seed2.log:10: can't parse 'FIGURE deq_cells_per_kcycle 1,000'
    deq_rate: FAIL, .../runs/seed3.log: no window, figure, low, end, clock line

The first had the figure line removed, the second the figure written with a
comma, and the third had the log cut off in the line that opens the window.
A bench binary replaced by a wrapper that kills itself on seed 7 ended the
run with ``seed 7 exited -11``.

Not run or checked
------------------

The monitor module is not in the repository, and it was bound into a build
of the grade's bench alone, which differs from the other two only in the
clock probe's stated period. No draw of the other bench runs was taken,
``deq_ready`` low was not counted inside the window (only missed requests
are), and no traffic other than that of ``workload`` was measured. The
bench and the RTL were not changed.
