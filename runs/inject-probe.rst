inject-probe: error injection and a link double-bit error at the ports
======================================================================

Run inject-probe is ``make inject-probe`` (``tests/inject/inject_probe_tb.sv``)
at commit c90d230, on the RTL of ``tomura_qm_900_eco3``, at 1,111 ps with
``ring_clk`` at 2,222 ps. It was first run at commit 6bd737f on ECO 2's RTL,
whose outcomes are given below. The probe drives the
slice's ports and reads, through monitors inside the design, the edge at
which an injection is applied and the edge at which the core takes a ring
write. It backs the sentences of the interface document (Registers, error
injection; Errors, link double-bit error) and runs in ``make ci``.

A second write near the applied edge
------------------------------------

Each trial writes the injection register with bit 0 enabled, which waits.
A second write, with bit 1 enabled, is sent over the ring, and the memory
write that takes the waiting injection is started 0 to 15 cycles later (link
memory: a cell appended behind another) or 0 to 7 cycles later (free list:
ten releases into bank 0), from each of the two ``clk`` edges of a ring
cycle. With A the edge at which the first injection is applied and W the
edge at which the core takes the second write:

.. list-table::
   :header-rows: 1

   * - W - A
     - Trials (link, free list)
     - Bits applied at A
     - Register after
     - At the next memory write
   * - below 0
     - 13, 9
     - bit 1 (the second value)
     - enables 0
     - nothing waiting
   * - 0, 1, 2 or more
     - 2, 2; 2, 2; 15, 3
     - bit 0
     - enables set (0x0041, 0x0081): the second value waits
     - bit 1 applied, enables 0

Every trial ended so. On ECO 2's RTL the trials with W - A = 0 read enables
0 after A (the second write cleared unapplied), and those with W - A = 1 read
0x0041 or 0x0081 after any number of memory writes (never applied, until the
register was written with both enables 0); both are the fault that ECO 3
mends. The make target runs the probe on ECO 2's RTL too, which must fail.

Further cases, link memory
--------------------------

::

    empty queue: the injection waited through an append to an empty queue and was taken by the next append
    no flip: injection 0x4545: corrected 0, double 0
    no flip: injection 0x006d: corrected 0, double 0
    no flip: injection 0x7f68: corrected 0, double 0
    no flip: injection 0x0045: corrected 1, double 0

0x4545 enables bits 5 and 5, 0x006d bit 45, 0x7f68 bits 40 and 63, and 0x0045
bit 5 as the control. Each injected word is read by draining its queue. The
free list's bits 122 to 127 are not probed: they lie in the memory word above
the 122 bits that the decoder reads (``qm_free_list.sv``), which is where the
document's sentence comes from.

Link double-bit error
---------------------

Queue 3 holds X1, X2 and X3, and the link word X1 -> X2 carries bits 0 and 1
flipped. Single-cell packets to queue 3 are taken at every edge from *k* - 6
to *k* + 2, and requests from *k*::

    link double: request at edge k + 1 gets cell_none
    link double: request at edge k + 2 gets cell_none
    link double: request at edge k + 4 gets 0x288
    link double: request at edge k + 5 gets 0x287
    link double: request at edge k + 6 gets 0x286
    link double: request at edge k = 16831; descriptors at edges k -6 to k + 2; 1 more cells drained
    link double: X1 delivered at k; the cells from edge k -1 on kept, the earlier ones lost; one double-bit error counted

The request of edge *k* gets X1; X2, X3 and the cells of edges *k* - 6 to
*k* - 2 are lost; the cells of *k* - 1 to *k* + 2 are kept, in order, and
each is seen from its edge *e* + 4 (``deq_ready`` is low at *k* + 3 after the
bad read, so no request is taken there).

Checks seen to fail
-------------------

The same make target runs the probe on ECO 2's RTL and twice more with a
wrong expectation, and each must fail::

    ECO 2's RTL           PROBE FAIL at cycle 4500: offset 7: W - A = 1, second write not applied at the next write
    +kept_from=-2         PROBE FAIL at cycle 16870: request at edge k + 2 got -1, expected 649
    +control_step=0       PROBE FAIL at cycle 16697: injection 0x0045 counted 1 corrected and 0 double, expected 0 and 0
