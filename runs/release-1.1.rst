release-1.1: whole sign-off of the three revisions for release 1.1
==================================================================

release-1.1 is the release run of the three revisions. It ran
``make signoff SIGNOFF_ARGS=--release`` once from a clean checkout of commit
9e58897 with an empty ``build/``: the checkout synthesized, laid out, stepped
and ran the grade's three rounds again from committed files (``make grade
views views-900 views-1000``, begun at commit fed7211, whose scripts and
settings are those of 9e58897; only records, the pending list and
``runs/signoff.csv`` changed between them), and was then brought to 9e58897
before the sign-off. Stages are redone when their inputs' content changes, so
none was built again. The DEFs of the base revision, the stepping and the
grade equal those of the working build byte for byte (SHA-256
``9c9a7db633ae810a...``, ``84d8a42d7806a228...``, ``7dfbd692fe69c2b1...``).

The grade's figures were recorded first, by run grade-signoff
(``signoff run signoff/tomura_qm_1000.toml --record``, commit 2f8019d); those
of the base revision and the stepping are release 1.0's, unchanged.

Verdicts
--------

::

    SIGNOFF PASS tomura_qm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tomura_qm_900: 31 passed; not applicable: antenna, levels, faults
    FAIL  slack        38 of 39 items passed, 1120 s
            fail setup/func/SS: -0.029472 ns (at least 0), u_counters.s2_old[0]$_DFF_P_/QN to u_counters.u_count_ram[0].u_ram.u_macro/wdata_in[37]; 31 of 26106 endpoints miss, by 0.3966 ns in all [open: ...]
    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_deq_cells_per_kcycle: 999 (at least 1000) [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL tomura_qm_1000 (not signed off): 29 passed; failed: slack, goals; not applicable: antenna, levels, faults

The base revision and the stepping end in ``SIGNOFF PASS`` under the release
bars with nothing open, as in release 1.0, and their record checks (19 and 20
figures) hold every main figure within 2% of ``runs/signoff.csv``. The grade
ends in ``SIGNOFF FAIL``: the release bars fail every open item, and its two
pending rows (setup -29.5 ps at SS at 1,000 ps; the bench's dequeue rate 999)
are open. Every other check of the grade passed, 29 in all, among them frozen
(10 of 10), rebuilt (4 of 4) and record (20 of 20: its figures equal those of
run grade-signoff). ``make signoff`` therefore exits with an error, and release
1.1 releases the grade as open, not signed off.

The verdict lines of the three revisions are in
``runs/reports/release-1.1-signoff.txt``. The sign-off part (``make signoff`` on the
built layouts, the project's own checks and views included) took about 2 hours
18 minutes.

Not run in release-1.1: the DRC draws with seeds (``runs/drc-draws.rst``),
which ran on the same layouts before it, and the timing probe at 1,030 ps
(run grade-signoff).

After the release
-----------------

After run release-1.1 the rounds' hold repair moved into a procedure of
``tools/`` (commits 762a574 and 28c8b2d), since one of its options is the layout
tool's own, and the survey stopped writing a report that only that tool's own
command writes. ``make grade`` on the new tree ran the three rounds again and
wrote DEFs equal to those of release 1.1 byte for byte, so the released
figures stand for it.
