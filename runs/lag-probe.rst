lag-probe: the admission counts' lags on ECO 2's RTL
====================================================

Run lag-probe is ``make lag-probe`` (``tests/lag/lag_probe_tb.sv``) on the RTL
of ``tomura_qm_900_eco2`` at commit 9206666, at 1,111 ps. The requirements
let the shared free count lag by one cycle; this run measures what the
exhaustion test of the slice sees. For each kind of event the probe sets the
free shared cells *U* of a one-cell probe packet to exactly the boundary
(*n* + 8 admits, *n* + 7 drops, checked with ring reads of 0x0217 and 0x0219),
puts one event *d* edges before the probe's first cell, for *d* = 1 to 10, and
records whether the probe was admitted (A) or dropped (D). It fails if the
boundary can't be reached or an outcome is undecided; with the margin set to
7 in a copy it failed at its first boundary check. The measured edges equal
those derived from the RTL's register chains for every event.

::

    Smallest d, in edges from the event to the probe's first cell, from which the exhaustion test counts the event
    event                          event edge               U        outcome at d = 1..10   counted     lag     RTL
    allocation beyond reserve (F)  descriptor sampled       n+8      AAAADDDDDD             5           4       5
    egress release (F)             release sampled          n+7      DDAAAAAAAA             3           2       3
    append within reserve (F, V)   descriptor sampled       n+8      AAAADDAAAA             F 5, V 7    4, 6    5, 7
    dequeue below reserve (V)      request sampled          n+8      AAADDDDDDD             4           3       4
    reserve write (V)              new reserve loaded       n+8      AADDDDDDDD             3           2       3
    queue loss (V)                 request of the bad read  n+8      AAAAADDDDD             6           5       6
    kept first cell, M part        descriptor sampled       n+7      DDDDAAAAAA             5           4       5
    kept first cell (F and M)      descriptor sampled       n+8, n+7 AAAAAAAAAA DDDDDDDDDD  same edge   -       same edge
    mirror release, M part         release sampled          n+8      AADDDDDDDD             3           2       3
    mirror release (F and M)       release sampled          n+8, n+7 AAAAAAAAAA DDDDDDDDDD  same edge   -       same edge
    
    [45857] 20 pointers lost with the queues, 0 measurements differ from the RTL derivation
    [45857] PROBE PASS

The lag is one less than the first counted edge, because the event's own edge
is never in the count. The free count *F* therefore lags allocations by 4
cycles and releases by 2, and the unfilled reserves *V* lag appends by 6,
dequeues below a reserve by 3, reserve writes by 2 and queue losses by 5. Each
is longer than the one cycle that the requirements allow, so the lags stand as
a miss of that requirement in the README. The margin of 8 still covers them:
what the test can leave out is at most 4 allocations beyond a reserve and 3
dequeues below a reserve, 7 cells, while an append within a reserve lowers
*F* two edges before *V* and the *F* and *M* parts of a kept first cell or a
mirror release arrive at one edge.

The probe reads two signals inside the design (the settings write strobe, to
time a reserve write, and the mirror pool count, to check its own count of
*M*), so it is a measurement of the RTL and not a test of the bench. It is not
run in continuous integration. Its queue-loss trials lose 20 pointers until
the next core reset and run last.
