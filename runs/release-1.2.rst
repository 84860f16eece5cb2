release-1.2: whole sign-off of the four revisions for release 1.2
=================================================================

release-1.2 is the release run of the four revisions: the base revision, the
stepping, the 1 GHz grade and the stepping with functional ECO 1
(``tomura_qm_900_eco1``). It ran ``make signoff SIGNOFF_ARGS="--release -j
11"`` once, from a clean checkout of commit a52ec96 whose ``build/`` was an
empty folder. That one make run synthesized and laid out the base revision,
stepped it, ran the grade's three rounds, applied the ECO's patches and ran
its stage, all from committed files, then wrote each revision's views and ran
the four sign-offs one after the other. It took 286 minutes, with DRC draws and a CI run beside it on the same
machine for part of the time. The DEFs equal those
of the working build and of the earlier releases byte for byte (SHA-256):
base ``9c9a7db633ae810a...``, stepping ``84d8a42d7806a228...``, grade
``7dfbd692fe69c2b1...``, ECO ``804c54824db31d6d...``.

The ECO revision's figures were recorded first, by run eco1-signoff
(``signoff run signoff/tomura_qm_900_eco1.toml --record``, commit 0ab3cb7);
those of the other three are release 1.1's, unchanged. ``signoff lock`` gave
``LOCK PASS`` in the checkout before the run.

Why commit a52ec96
------------------

A first release run, ``make signoff SIGNOFF_ARGS="--release -j 14"`` from a
clean checkout of commit 0073857, gave the base revision, the stepping and the
grade their released verdicts, but ended the ECO revision's sign-off in
``SIGNOFF FAIL`` with 22 checks passed: its design, bench, coverage, mutants,
gatesim, power, ir, goals and record checks could not run, each with "the
design's bench: there is no file build/eco1/tb/qm_tb_pkg.sv". ``make
signoff-eco1`` did not name the patched RTL and bench copies as
prerequisites; in the working tree they had been built by ``make eco1-bench``
before run eco1-signoff, so only an empty ``build/`` showed the gap. Every
check that did not need the bench passed, frozen (11 of 11), slack (39 of 39),
drc and lock among them. Commit a52ec96 adds the two prerequisites and
changes nothing else that a sign-off reads. A repeat of the ECO revision's
sign-off alone after that change passed with 31 checks, but its folder and
records were not kept, so release 1.2 rests on the one make run of this
record, not on that repeat.

Verdicts
--------

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tomura_qm: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tomura_qm_900: 31 passed; not applicable: antenna, levels, faults
    FAIL  slack        38 of 39 items passed, 1508 s
            fail setup/func/SS: -0.029472 ns (at least 0), u_counters.s2_old[0]$_DFF_P_/QN to u_counters.u_count_ram[0].u_ram.u_macro/wdata_in[37]; 31 of 26106 endpoints miss, by 0.3966 ns in all [open: ...]
    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_deq_cells_per_kcycle: 999 (at least 1000) [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL tomura_qm_1000 (not signed off): 29 passed; failed: slack, goals; not applicable: antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tomura_qm_900_eco1: 31 passed; not applicable: antenna, levels, faults

The base revision and the stepping end in ``SIGNOFF PASS`` under the release
bars with nothing open, as in releases 1.0 and 1.1 (setup +55.4 and +18.8 ps
at SS, hold +8.1 ps at FF), and their record checks (19 and 20 figures) hold
every main figure within 2% of ``runs/signoff.csv``. The grade ends in
``SIGNOFF FAIL`` on its two pending rows (setup -29.5 ps at SS at 1,000 ps;
the bench's dequeue rate 999), as in release 1.1, with 29 checks passed,
among them frozen (10 of 10), rebuilt (4 of 4) and record (20 of 20); it stays
released open, not signed off. The ECO revision ends in ``SIGNOFF PASS``
with nothing open, 31 checks passed (the record run, eco1-signoff, had 30,
with record not applicable there): setup +18.8 ps at SS at 1,111 ps, hold +8.0 ps at
FF, frozen 11 of 11 against the stepping's layout, rebuilt 4 of 4, goals 7 of 7
(``eco_cell_share`` 0.01456), the patched bench's dequeue and enqueue rates
1,000 per 1,000 cycles, static drop 2.30% (16.1 mV), 79.2 mW, 0 DRC markers on
its draw (77,750 in the stock rules, not judged), and record 20 of 20 within
2% of run eco1-signoff.

``make signoff`` itself exits with an error while the grade is open. The
verdict lines of the four revisions are in
``runs/reports/release-1.2-signoff.txt``, written from the make log
(``release12.log``) by::

    grep -E "^signoff [0-9]|^(PASS|FAIL|N/A|ERROR) |^\s+(fail|error) |^SIGNOFF" release12.log | cut -c1-240

Not run in release-1.2: the DRC draws with seeds (``runs/drc-draws.rst``;
seeds 14 to 18 ran beside it on the same ECO layout built in another tree);
the timing probe of the grade at 1,030 ps (run grade-signoff); the
dequeue-rate draws (run deq-rate).
