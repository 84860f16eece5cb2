ring-probe: busy answers, frames and a stopped ring clock at the ports
======================================================================

Run ring-probe is ``make ring-probe`` (``tests/ring/ring_busy_probe_tb.sv``) at
commit 6bd737f, on the RTL of ``tomura_qm_900_eco2`` (the same since commit
9206666; the ring node's RTL is the same in every revision), at 1,111 ps with
``ring_clk`` at 2,222 ps. It drives only the slice's ports and backs the
sentences of the interface document (Configuration ring, frames and busy;
Resets, ``ring_clk``). It runs in ``make ci``.

Edges below are the ``ring_clk`` edges that sample a word on ``ring_in`` or
load it into ``ring_out``. A request's last word is its header for a read and
its data word for a write.

Owed response. Request A (a read or a write) is followed by request B (a read
or a write) at 3 to 31 edges, 116 trials. B is taken exactly when its last
word comes in at or after the edge before the one that loads A's last
response word into ``ring_out``, which is the edge at which that word enters
the node's output stage::

    owed response: taken from B - A = -1, busy up to B - A = -2

Waiting busy answer. A busy answer takes the slot of its request's last word,
so it waits only while a response is going out. Reads B and C follow request
A at 6 to 29 edges, 1 to 3 edges apart; in the 12 trials where B is answered
busy and C is not taken, C is answered busy
exactly when its last word comes in at most two edges before the edge that
loads B's busy word into ``ring_out``, that is at most one edge before the
busy word enters the output stage::

    waiting busy answer: answered busy from C - B = -2, dropped up to C - B = -3

Frames. A data word right after a complete write frame, and right after a
one-word read frame, both to this slice, leaves on ``ring_out`` three edges
after it came in, and the request is answered once::

    frame write: the data word after the frame came in at 22182 and left at 22185
    frame read: the data word after the frame came in at 22281 and left at 22284

Stopped ring clock. ``ring_clk`` is held low with ``ring_rst_n`` high and no
request outstanding while 200 single-cell packets go into queue 2 and 200
requests take them out; every pointer comes back in order, and a ring read
after the clock returns is answered::

    stopped ring_clk: 200 cells in and out of queue 2 in order, the ring answered a read after the clock returned

Seen to fail. The make target runs the probe again expecting a request to be
taken from four edges before the response's last word is loaded into
``ring_out``, and it fails::

    PROBE FAIL at ring edge 22470: a request is taken from -1 edges after the response's last word is out, expected -4
