rate-probe: ring counter reads and the dequeue rate with the free cells in one bank
===================================================================================

Run rate-probe is ``make rate-probe`` (``tests/rate/rate_probe_tb.sv``) on the
RTL of ``tomura_qm_900_eco2`` at commit 9206666, at 1,111 ps. It runs five
cases, each of which fails if it can't set up its traffic (cells not admitted
or discarded, the buffer not filled, free pointers left outside bank 0, queue
0 run empty, a response out of order or a pointer given twice). Its result
lines::

    [1501] same: RESULT enq_ready low 4 cycles during 4 reads (298 cycles), 293 cells admitted, 0 discarded
    [1501] rotate: RESULT enq_ready low 4 cycles during 4 reads (298 cycles), 293 cells admitted, 0 discarded
    [1349] two: RESULT enq_ready low 0 cycles during 4 reads (146 cycles), 145 cells admitted, 0 discarded
    [21198] bank0: RESULT fill over 62 queues, 482 requests per 1000 cycles, deq_ready low 1036 of 2000 cycles, longest run 197, 2000 descriptors taken, 1048 admitted to queue 1, queue 0 holds 819
    [21198] bank0: RESULT fill over 48 queues, 484 requests per 1000 cycles, deq_ready low 1032 of 2000 cycles, longest run 192, 2000 descriptors taken, 1048 admitted to queue 1, queue 0 holds 821

Counter reads. Queue 5 has a reserve of 8,000 and gets a single-cell packet
and a request in every cycle, and four ring reads of its counter word 1 come
one after another. ``enq_ready`` falls for one cycle in each read, four in
all, with packets to one queue as with packets to changing queues, because a
single-cell packet is its own last cell and updates counter word 1 in every
cycle. With 2-cell packets it never falls. The requirements ask for one cell
in every cycle to any queue, including back to back on one queue, so the
one-queue case stands as a miss in the README, and the interface document
(Counters) now names single-cell packets to one queue or to many.

Dequeue with the free cells in one bank. Descriptors in every cycle to queues
2 to 63 (or 2 to 49) for 9,000 cycles fill the buffer. For 8,000 cycles the
egress then releases only bank 0's pointers while queue 0 gets a descriptor in
every cycle, so queue 0's cells all lie in bank 0 (with 12 to 17 near its head
outside it). Then queue 0 gets a request and queue 1 a descriptor in every
cycle for 2,000 cycles, with bank 0's pointers released at once. The slice
takes 482 requests per 1,000 cycles (484 with 48 queues) and ``deq_ready`` is
low in 1,036 of the 2,000 cycles, in runs of up to 197 cycles: bank 0's link
write queue sits at seven entries with one append and one drain a cycle, so a
request is taken only in a cycle whose descriptor is dropped and writes no
link word. The requirements ask for one dequeue in every cycle, so the case
stands as a miss in the README, and the interface document (Dequeue) states
it. A release has no deadline, so the traffic is legal.

The probe is a measurement and is not run in continuous integration.
