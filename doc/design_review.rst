Tomura-QM design review
=======================

The plan was reviewed before design work, from the requirements and the plan
alone. Concrete cases were worked through it step by step (ordinary traffic,
limits, errors and mode changes, then the area, pin, timing, clock and power
budgets), and only faults that could be shown with a failing case were kept.
The plan was corrected for each finding before the RTL was written, and the
table gives what changed and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Queue 5 holds one cell A. The append of B reads tail A while a dequeue
       of queue 5 takes A and reads A's link word, which B's append has not
       written yet. The head becomes a stale pointer, or the queue empties
       while B is linked behind the released A and is lost.
     - high
     - One queue-update stage applies a cycle's enqueue and dequeue together,
       reads the tail with the previous update forwarded, writes the head
       instead of a link word when the queue is empty after the dequeue, and
       forwards an append or a link word in flight to the next-head select.
     - testbench run ``one_queue``
   * - R2
     - A bank's 2,048 pointers fill 204 words and leave 8 for a last word. If
       only full words reach the pop side, up to nine pointers a bank are
       stranded while the free count still includes them, so with egress
       paused an admitted packet finds no pointer.
     - high
     - Each free-list word carries a 4-bit count. The allocator takes pointers
       from a bank's push buffer when its FIFO and pop buffer are empty, and
       the free count covers only pointers that can be allocated.
     - testbench run ``exhaustion``
   * - R3
     - At the exhaustion margin every first cell is dropped, and each reported
       drop keeps a cell. At one report in two cycles the free lists empty
       within a few cycles, and the kept cells, which belong to no queue,
       shrink every queue's share.
     - high
     - A mirror pool (16 cells by default) is set aside from the shared pool.
       A first cell is kept only while fewer copies than the pool's size are
       outstanding, and other drops are counted as unreported.
     - testbench runs ``exhaustion`` and ``drop_report``
   * - R4
     - Egress releases one cell a cycle while reported drops add one in two
       cycles, so 1.5 releases a cycle arrive at a port that takes one. The
       buffer block must hold the excess, and the free count reads low.
     - medium
     - The release port has an egress lane and a mirror lane, and the free
       list takes two pointers a cycle.
     - testbench run ``exhaustion``
   * - R5
     - A pointer handed out at cycle 100 is released after a core reset at
       cycle 102 has rebuilt all 8,192 free pointers. Its bank then holds
       2,049 pointers, one of them twice, and one cell is later given to two
       packets.
     - high
     - A core reset voids every pointer handed out before it. The interface
       and the integration notes require the buffer block and the mirror side
       to discard such pointers, and a release into a full bank is dropped and
       counted as an error.
     - testbench run ``core_reset``
   * - R6
     - With the reset synchronizer in the scan chains and synchronous resets,
       the ready outputs fall only at the second edge after ``rst_n`` falls.
       Two transfers are taken into logic that is being reset, and one
       descriptor gets no response.
     - medium
     - The reset synchronizers are asynchronously cleared flops outside the
       chains, and their output gates the ready and valid outputs directly.
     - testbench run ``core_reset``
   * - R7
     - A ring reset clears the ring side while a counter read waits in the
       core. The stale completion later answers the next request, and each
       later request gets its predecessor's answer. A core reset that clears
       the ring side leaves a request taken off the ring with no response, and
       the controller waits for ever.
     - medium
     - Completions carry their request's tag, and a mismatch is dropped. The
       synchronized ring reset cancels the ring operations pending in the
       core, and a request held during a core reset is answered with not
       ready.
     - testbench runs ``core_reset`` and ``ring_reset``
   * - R8
     - With egress paused no link word is read, so a choice of the emptiest
       write queue ties on every bank, and a fixed tie-break puts 1,024 new
       cells in bank 0. When egress resumes, bank 0 is read in every cycle,
       its write queue fills, and ``deq_ready`` stays low for about 58 cycles,
       about 940 cells per 1,000 cycles. A round-robin choice fails alike for
       one queue served alone.
     - medium
     - A linear feedback shift register picks among the banks with a pointer
       ready and skips a bank whose write queue is more than half full. The
       sustained workload reports dequeue stalls.
     - testbench runs ``bank_conflict`` and ``workload``
   * - R9
     - A watermark written on a packet's first cell records a depth of 1 for a
       36-cell packet into an empty queue. Writing counter word 1 on every
       packet keeps its read port busy, so each ring counter read costs an
       enqueue cycle through the 32-cycle rule.
     - medium
     - Word 1 is updated on an admitted packet's last cell with the queue's
       peak depth during the packet, and ring reads latch whole words in free
       cycles. The remaining worst case, single-cell packets to changing
       queues in every cycle, is stated in the interface and measured.
     - testbench runs ``counters`` and ``ring_poll``
   * - R10
     - A read response is a header and two data words. With the slots idle,
       busy, idle and idle, the header lands in the first slot and the data
       around another slice's word. A 64-bit counter read as two 32-bit reads
       mixes values from two times.
     - medium
     - A response goes only into a run of idle slots as long as itself, which
       the controller leaves behind each request, and a counter read latches
       all 64 bits at once.
     - testbench run ``ring``
   * - R11
     - With 64 queues at 54,000 cells and 48 at 46,500, taking the count
       nearest 50,000 picks 48 queues although the 64-queue design is only 8%
       over. The requirements accept 48 queues only when the trial runs
       large.
     - medium
     - 64 queues stay unless their count lies above 50,000 and farther from it
       than the 48-queue count. The choice is settled before the south pin
       order is written.
     - the two trial syntheses, in the run record Sizing at 64 and 48 queues
   * - R12
     - The locked size ceiling of 100,000 cells lets a 95,000-cell netlist
       pass, while the outline is drawn for about 50,000.
     - medium
     - No change to the ceiling, which stands at twice the estimate because
       synthesis settings alone move the count by half. The outline is bound
       separately, by a goal on die area from the 52% utilization, added at
       the RTL freeze.
     - the die-area goal (58,863 um2, the frozen outline) in the sign-off
       configurations of both revisions
   * - R13
     - The locked ``clk`` period is 1.156 ns, so an ECO round still timed at
       1.156 ns, one that raises the SLVT share to 31%, or one that touches 4%
       of the instances would pass.
     - high
     - The stepping's configuration carries its own targets (a design file
       with a 1.111 ns clock target, a goal on the period, and goals on the
       frozen check's added and moved cells). The project's scripts measure
       the SLVT share of both revisions and the instances each round touched,
       and a miss stands as a pending row.
     - the stepping's sign-off configuration (``tomura_qm_900``, func at
       1,111 ps), ``make eco-targets`` for the SLVT share, and the round's
       ``changes.csv`` for the cells it touched
   * - R14
     - Two free-list banks stacked are 168 um tall, against 166.6 um for a
       link bank and a core of about 182 um. That leaves about 12 um below
       region 1 for the ``rel_`` registers and pins.
     - medium
     - The four free-list banks stand upright in one row along the north of
       region 1, pin edges facing in pairs, with the enqueue and release logic
       below them.
     - placement runs place-6 and place-7 (floorplan check and layout
       picture)
   * - R15
     - SEC-DED correction takes about 370 ps at RVT and SS. With region 3
       facing the link banks' backs, the next-head loop carried about 240 um
       of wire and closed by only about 30 ps at RVT.
     - medium
     - The loop uses the raw next pointer, the check runs beside it, and a
       detected error costs a one-cycle replay. The banks are turned so that
       their address pins lie at the south end, and the next pointer sits on
       the read-data pins nearest them.
     - placement runs place-6 and place-7, whose records give the loop's
       slack and wire length, and testbench run ``ecc`` for the replay
   * - R16
     - ``scan_en`` was held at 0 in ``func`` and 1 in ``shift``, so its net to
       about 10,000 scan-enable pins and every clock gate's ``SE`` pin was
       timed in no mode.
     - medium
     - ``shift`` holds only ``scan_mode`` by case analysis and times
       ``scan_en`` as an input, and ``scan_en`` gets a buffer tree.
     - the early sign-off run in mode ``shift``
   * - R17
     - The requirements mark a packet above the ECN step threshold, and the
       plan marked one at it as well.
     - low
     - A packet is marked only when its queue's length is above the
       threshold.
     - testbench run ``admission``

A second review of the plan, again from the plan and the requirements alone,
found six more cases. Four were faults of the design and were fixed in the
RTL, the specification and the reference model. Two were already handled by
the design, and only their rule was missing from the specification. Each case
now has a directed test or an assertion in the testbench, which passes on the
fixed design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - Seven ports are paused and their 56 queues fill at alpha 4. With a
       uniform random bank choice the last free cells can lie in one or two
       link banks. The eighth port then moves a cell in and out every cycle,
       every head read and link write needs the same bank's single port, and
       the rate can fall to about half.
     - high
     - The allocator ranks the banks by free count and picks among those
       within 8 pointers of the fullest, preferring balance over an empty
       write queue and the random draw last. It never skips the only bank
       that holds pointers.
     - testbench run ``bank_conflict`` (seven ports paused)
   * - R19
     - A cell appended in cycle 3 can become the head at once. Its pointer
       might reach ``cell_`` in the same cycle as ``ptr_``, before the buffer
       block has written its data.
     - medium
     - None in the design: a cell is linked into its queue only after its
       ``ptr_`` response, so ``cell_`` follows ``ptr_`` by at least 5 cycles.
       The specification now states that gap as the buffer block's and the
       mirror side's write deadline.
     - assertion in every testbench run, and the directed case in run
       ``one_queue``
   * - R20
     - Large packets to empty queues pass the old exhaustion test while the
       free pointers are what other queues' reserves and the mirror pool
       still need. A later packet that fits its own queue's reserve, or a
       mirror report, then finds no pointer.
     - high
     - The slice keeps the unfilled reserves *V*, and the free shared cells
       are the free pointers less *V* and the pool's unused places. Only the
       cells beyond the queue's remaining reserve must fit, with a margin of
       8 for cells in flight and for the lag of *V*.
     - testbench runs ``admission`` and ``exhaustion``, and the reference
       model's tests
   * - R21
     - The reset synchronizers' asynchronously cleared flops gated the ready
       and valid outputs directly, so a reset pin falling near an edge
       changed outputs inside the neighbours' setup window. A ring reset
       during a threshold write could leave some bits written.
     - high
     - Each cleared pair is followed by two plain flops in its own clock,
       and only their output resets logic, gates ports and cancels
       operations. The ring reset reaches the ``clk`` half of the crossing
       the same way, so a write takes effect whole or not at all.
     - testbench runs ``core_reset`` and ``ring_reset``, and the sign-off
       crossing check
   * - R22
     - After a ring reset in mid-frame a node could decode a data word as a
       header, take it off the ring and use the next header as write data.
     - high
     - Both ring ports carry a header bit. A node decodes only flagged
       headers, a header abandons an open frame, and a data word outside a
       frame is forwarded.
     - testbench runs ``ring`` and ``ring_reset``
   * - R23
     - A core reset in mid-packet leaves the upstream block holding the rest
       of the packet, which then arrives with ``enq_first`` = 0.
     - medium
     - None in the design: the packet state resets to outside a packet, so
       those cells are discarded. The specification and the reference model
       now say so.
     - testbench run ``core_reset``

A reading of the constraints, flow scripts, run records and layout picture of
the first signed-off layout (runs route-4 and eco900-1) found four more cases.
None of them is a fault of the RTL. Each was fixed at its cause in the
constraints, the target script, the stepping's sign-off configuration or the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R24
     - The reset pins got a one-period bound and no hold check in every mode,
       since both edges are resynchronized. In mode ``shift`` each reset
       bypass passes its pin straight to the synchronized reset, so
       ``rst_n`` reached 4,334 endpoints and ``ring_rst_n`` 228 without a
       synchronizer and without a hold check. A tester that moved a reset
       pin during shift would have had no timing behind it.
     - medium
     - The bound and the dropped hold stay in mode ``func``, where the reason
       holds. In ``shift`` the test protocol holds both pins high through
       shift and capture, and the mode holds them at 1 by case analysis. The
       integration notes give the protocol.
     - the exception report (``scripts/exception_report.tcl``) on the routed
       block in both modes, before and after, and the sign-off run
   * - R25
     - The utilization check accepted 52% within 4 points on the routed
       block, a tolerance that the specification does not give, so an
       outline sized from a wrong cell area could pass.
     - low
     - The plan defines the figure that the outline is sized from (the
       synthesized cells, each plain flop at its scan twin's area, and the
       macros, over the core). The floorplan records it, and the target
       script holds it to 52% within one site column and reports the routed
       figure and its growth beside it.
     - the target script's tests, which fail on a sized figure above 52% and
       on one more than a column below
   * - R26
     - The stepping's frozen table did not name the power grid, which the
       requirements freeze after the 865 MHz sign-off, so an ECO that
       touched the grid would still pass.
     - medium
     - The stepping's sign-off compares V7, M8, V8 and M9, which carry the
       grid alone, with the base layout. The round holds the macros fixed
       by script and stops if one loses its fixed place.
     - the stepping's sign-off run (frozen check), and the round's report of
       touched instances
   * - R27
     - The control-logic mutant score stood exactly at its bar (14 of 20),
       so one more survivor would fail the check. Three survivors looked
       reachable: the drop report's window compare, the ring crossing's
       hold-register enable and a free-list slot-select compare.
     - low
     - None in the design. Runs ``drop_report`` and ``ring`` gained cases
       aimed at each (the window compare decided in each nibble, windows up
       to 0xFFFFFFFF, back-to-back ring requests with changing addresses and
       data). The three still survive: the compare that they change is the
       one against the time counter, which holds until the 32-bit counter
       wraps, the late-loading hold register still holds the right address
       when the core samples it, and the slot that the wrong write fills is
       written again in the cycle that first uses it. The README lists every
       survivor with its reason.
     - the mutation check of the sign-off run (29 of 30, 14 of 20), and the
       new cases, which fail on faults of the nibble compares, the register
       decode and the busy rule that the old bench passed

A reading of the plan for the 1 GHz grade against the requirements and the
released project found five cases before the first round. Each was fixed in
the plan, the grade's configuration or the round scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The plan let a grade that missed 1,000 ps be signed off at the
       shortest period that passed, so a slower part would read SIGNOFF PASS
       as ``tomura_qm_1000``.
     - high
     - The 1,000 ps target stays in the grade's design file and in its goal
       ``period_clk_ns`` at most 1.000. A miss after three rounds built on
       different causes stands in ``signoff/pending`` with its best figure
       and what limits it, and the README gives the shortest period at which
       a timing run passed, from a probe that is no sign-off.
     - runs grade-1 to grade-3 (three causes), the grade's sign-off run
       (``runs/grade-signoff.rst``) and its pending rows
   * - S2
     - The stepping's round repaired hold to -0.5 ps, and sign-off reads
       hold 0.7 ps worse than the flow, so swaps that shorten fast paths
       could leave ends that fail at sign-off.
     - high
     - Every round repairs hold in both modes to +3 ps and then times setup
       again; each round prints hold at FF in both modes and at the memory
       pins before and after.
     - each round's report (``runs/reports/grade-round*.txt``: hold +6.0 ps
       in both modes, +12.1 ps at the memory pins) and the grade's sign-off
       run (hold at FF)
   * - S3
     - A swap on the shared part of a memory write-data path (its hold chain)
       shortens the FF path too, hold repair puts the delay back on the same
       pin, and the rounds cycle.
     - medium
     - Setup repair holds the memory pins' hold chains (751 cells) by
       dont_touch. Round 2 steps a chain cell down only where the pin's hold
       at FF, checked at that swap, stays at +3 ps or more, and wins the rest
       upstream. No round's hold repair added a cell.
     - run grade-2 (the counter memories' pins from -82.9 to -48.2 ps, their
       FF hold from +25.4 ps to no less than +12.1 ps)
   * - S4
     - The frozen check compares only the grid's own layers V7 to M9, while
       the grid below M8 shares its layers with signals; and the grade's drop
       and power were not to be reported beside the other revisions'.
     - medium
     - Each round lists the supply nets' wiring on every layer below the
       frozen ones and stops on any difference from the base layout's
       (``check_supply_wiring``). The grade's drop and power stand beside
       the base's and the stepping's in the integration notes, with what each
       leaves to the chip.
     - each round's report (114,264 shapes, equal); ``make
       supply-check-test``, which fails the check on the base layout with one
       M2 supply shape taken out; the grade's sign-off run (power, ir)
   * - S5
     - Sign-off counts added and moved cells from the base over its placed
       cells, while the stepping's round counted from its own start over all
       cells with taps, so rounds that each report 2.9% would pass their own
       check and fail at sign-off.
     - medium
     - ``scripts/eco_share.py`` counts every round together from the base
       layout's DEF, on sign-off's cells (fillers, taps and macros aside),
       and each round stops before writing a layout at 2.9% or more.
     - the tests of ``make model-test`` (over the budget, a removed cell, a
       wrong count, a missing section fail); the count run with the placed
       netlist's DEF as a wrong base, which fails; each round's report (7
       moved, 0.01% of 65,989); the grade's sign-off run (frozen, goals)

A reading of the plan for Functional ECO 1 (``tomura_qm_900_eco1``, which
adds register 0x021A) against the requirements, the interface specification,
the RTL, the testbench and the sign-off notes found five cases. Each was fixed
in the plan, and the table gives the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The testbench's ring run probes 0x021A among the addresses that must
       answer with an address error. The patched RTL answers it with data, so
       the released run fails on the ECO. The model's register map also ended
       at 0x0219.
     - high
     - The bench patch (``eco/tb.patch``) moves that probe to 0x021B, the only
       released check that moves. The model gains 0x021A for
       ``tomura_qm_900_eco1``, and its released revisions still answer it with
       an address error.
     - run ``ring`` of the patched bench on the patched RTL (run
       eco1-signoff), and the model's cases for 0x021A in each revision
   * - E2
     - The scoreboard takes a first cell answered with ``ptr_discard`` = 1
       and no report for a dropped packet. When an admitted packet's first
       cell finds no pointer, it fails the run and expects an unreported drop
       and a counter word 0 event that the slice does not make. The model
       stopped on a missing pointer.
     - high
     - The interface specification (Admission) states the case. The bench
       patch and the model take it for an admitted packet that found no
       pointer and count each of its discarded cells toward 0x021A.
     - the starved-pointer case of the patched bench (run ``exhaustion``, in
       run eco1-signoff), and the model's cases for a starved first, middle
       and last cell
   * - E3
     - Copying the read data's whole cones into the routed database leaves
       the released cones without loads. Taking those out fails the frozen
       placement item of sign-off, which counts every removed start cell.
     - high
     - The change is patched in at the inputs of the read-data registers and
       the released cones are kept, so no start cell is removed.
     - the frozen placement item in the sign-off of ``tomura_qm_900_eco1``
       (run eco1-signoff), and the ECO stage's report
       (``runs/reports/eco1.txt``, run eco1-1)
   * - E4
     - The read data's fan-in reaches the 64-way select over every queue's
       settings and length, so whole cones come to about 1,400 to 2,000
       cells. With about 660 spares that passes the 1,979 cells of 3% and
       rewires the congested region around the admission loop.
     - high
     - The same patch at the registers' inputs takes about 250 cells for the
       change. With about 660 spares that is about 1.4%.
     - goal ``eco_cell_share`` in the sign-off of ``tomura_qm_900_eco1`` (run
       eco1-signoff), and the ECO stage's report (run eco1-1)
   * - E5
     - Adding a few flops to each chain cannot hold when the new flops are
       placed together, because the chains are stitched by region. Spreading
       them over the chains sends scan nets across region 3.
     - low
     - The new flops join the ``clk`` chain of their own region or of one of
       its two neighbours, never chain 8, which runs on ``ring_clk``. The
       longest chain grows by 32 flops at most, and the integration notes
       give the new lengths.
     - ``make eco1-scan-check`` (a scan shift through every chain of the
       ECO's netlist, run eco1-1), and the integration notes

A reading of Functional ECO 2 (``tomura_qm_900_eco2``, which mends four faults
of every earlier revision on ECO 1's routed database) against the
requirements, the interface specification, the RTL, the testbench, the
constraints and the sign-off notes found the cases below. F1 to F5 were
fixed, F6 to F8 are listed as misses of the requirements, F9 to F12 are
fixes of the ECO stage, and F13 is a better test for a surviving mutant.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - With 16 kept first cells and the pool size written to 0, *P* - *M*
       taken with its sign adds 16 to *U*. Shared packets are then admitted
       down to *F* = 32 below *V* = 40, and 8 of the 40 cells that a queue
       sends into its reserve come back with ``ptr_discard`` = 1.
     - high
     - The pool's unused places are max(0, *P* - *M*) in the RTL
       (``pool_offset`` and ``pool_offset_short``), the interface document and
       the model.
     - run ``drop_report`` of the ECO 2 bench, which fails on ECO 1's RTL
       (a shared packet admitted where the rule drops it); the model's cases
       for both revisions
   * - F2
     - A core reset that takes effect a few nanoseconds after a ring
       completion clears ``ack_tag`` and ``ack_toggle`` while the ring side
       may be sampling them without a synchronizer. The ring node can then
       stay owed (every later request answered busy) or return a mixed
       response.
     - high
     - The completion word and its toggle change only when the core answers
       or completes a request, and only the ring side's reset clears the tag
       and toggle. The crossing entries of the revision's configuration give
       the reason for both directions.
     - ``make eco2-cdc-check`` (the completion word check bound into runs
       ``core_reset`` and ``ring_reset``; it fails on ECO 1's RTL), run
       ``core_reset`` with 24 reads cut by a core reset
   * - F3
     - Two refused releases at one edge count one release error, and words
       of two free-list banks corrected or found bad at one edge count one at
       0x0212 or 0x0213.
     - medium
     - The free list flags each bank and each lane, and the configuration
       block adds their number a cycle later.
     - run ``ecc`` (16 release errors at 8 edges read 16; ECO 1's RTL reads
       8). The two-bank case of 0x0212 and 0x0213 can't be set up from the
       ports and is not tested.
   * - F4
     - A packet whose first cell finds no pointer takes the previous
       packet's peak, of any queue, into its watermark (7,692 for a queue
       that never held more than 2 cells).
     - medium
     - A taken first cell that is not stored marks the packet, and its first
       stored cell starts the peak. Only a taken cell sets the mark, because
       the stage's fields also load in idle cycles.
     - run ``counters``: the starved case reads 2 (ECO 1's RTL reads 7,692)
       and a first cell held on the port for 30 idle cycles keeps 31
   * - F5
     - The common constraints drop hold between ``clk`` and ``ring_clk`` in
       both modes, but in ``shift`` both ports carry the one shift clock, and
       ``ring_clk`` reaches its registers about 92 ps (FF) before ``clk``. The
       ring-to-core crossing paths (51 ends on ECO 1's layout, down to
       -90.8 ps) were never timed for hold, and the test protocol had capture
       pulse both clocks.
     - high
     - The revision's constraints (``constraints/eco2``) keep the crossing
       exceptions in ``func`` alone, so ``shift`` times the two clocks as
       related, and the ECO stage repairs hold there. Capture pulses one clock
       at a time (integration notes, Test).
     - hold in mode ``shift`` in the revision's sign-off, the ECO stage's
       crossing figure, ``make eco2-exception-report``
   * - F6
     - The requirements let the shared free count lag by one cycle. *F* lags
       allocations by 4 cycles and releases by 2, and *V* lags dequeues by 3.
     - medium
     - Not restored in this ECO, which would need a new admission pipeline.
       The lags are listed as a miss, and the interface document gives each
       lag and the margin's derivation (7 cells of 8).
     - ``make lag-probe``, which measures every lag at the exhaustion
       boundary and fails if it can't reach it
   * - F7
     - The interface said that only single-cell packets to changing queues
       stall enqueue for a ring counter read. Single-cell packets to one
       queue do so too.
     - low
     - The interface document now says so, and the one-queue case is listed
       as a miss of the requirement.
     - ``make rate-probe`` (4 low cycles for 4 reads, for one queue and for
       changing queues; none with 2-cell packets)
   * - F8
     - The interface said that the free cells never collect in one link bank.
       When the egress releases one bank's pointers only, they do, and the
       dequeue rate halves.
     - medium
     - The interface document states the case, which is listed as a miss.
     - ``make rate-probe`` (482 requests per 1,000 cycles)
   * - F9
     - The ECO stage finds changed registers by random patterns, which
       seldom reach the carries of a 32-bit count, so the high bits of the
       error counts looked unchanged.
     - high
     - Every bit of a register vector with a changed bit gets its new cone.
     - ``make eco2-equiv`` and the revision's equivalence check
   * - F10
     - Copying the cones to their leaves rebuilt the free list's check-bit
       decoders (917 cells), whose nets can't be proved equal over at most
       24 leaves, and ECO 1's incrementers' sum bits agree with the new sums
       on random patterns unless a carry reaches them.
     - high
     - A layout net stands in where either side reads more than 24 leaves
       only if both read the same leaves and agree on 2,048 patterns, a
       quarter of them biased towards 1 and a quarter towards 0, so that long
       carries are reached; the equivalence check of the result proves it.
       640 gates are copied.
     - ``make eco2-equiv`` and the revision's equivalence check (which
       failed on 92 count bits before the biased patterns)
   * - F11
     - Counting the free list's flags and adding them to the counts in one
       cycle after the wire across the die missed setup by 137.6 ps in the
       ECO stage.
     - medium
     - The configuration block registers the number of flags first, so the
       counts move one edge later than the flags.
     - setup in the revision's sign-off
   * - F12
     - ECO 1's synthesized netlist names its generated nets as the base
       revision's synthesis does, but they are other nets, so nets matched
       there picked unrelated wires of the layout (145 registers wrong).
     - high
     - The patch is computed against ECO 1's layout netlist, whose nets are
       the database's.
     - ``make eco2-equiv`` and the revision's equivalence check
   * - F13
     - A check bit stuck at 0 in free-list bank 3's encoder survived the
       mutant draw of ECO 2's first sign-off: the bad words are corrected
       and counted, and only run ``ecc`` read the error counters.
     - medium
     - Every run but ``ecc`` reads the link and free-list error counters as
       0 when it checks the status registers.
     - the mutants check of the revision's sign-off (run eco2-signoff, 29 of
       30)

Functional ECO 3 (``tomura_qm_900_eco3``, which mends a lost write of the
error-injection registers on ECO 2's routed database) brought the cases
below. G1 was fixed in the RTL, and G2 and G3 are fixes of the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A write of 0x0202 or 0x0203 that the core takes at the edge that
       applies the waiting injection is cleared unapplied one edge later, and
       one taken at the next edge keeps its enables but is never applied,
       because the memory's spent flag holds while the enables are set. The
       controller sees write done either way.
     - medium
     - The configuration sends each memory a write strobe. At an edge that
       loads the register, the memory sends no done pulse and clears its
       spent flag, so the new value waits for the next written word.
     - run ``ecc`` of the ECO 3 bench (48 offsets for each memory; on ECO 2's
       RTL it fails at link offsets 7 and 8 and free-list offsets 11 and 12,
       ``make eco3-inject-write-eco2``), run inject-probe
   * - G2
     - The four changed registers differ only after a write of one register
       address, which none of the patch script's 2,048 random patterns
       reaches, so their data pins agreed on every pattern and no register
       was found changed.
     - high
     - A register whose data pin reads other leaves than in the layout
       netlist counts as changed too. Exactly the four were found.
     - ``make eco3-equiv`` and the revision's equivalence checks
   * - G3
     - Routing the new data nets of two registers in the top rows made the
       router find the scan ports' pins on the die's top edge walled in by
       their own wires. It left a marker at each of eight, restarted and
       ended with 3,452 markers over the die.
     - high
     - The stage routes the scan ports' nets again with the changed nets,
       and only the nets of changed pins of start cells that keep master and
       place. The route closes with 0 markers.
     - the stage's router markers (run eco3-1) and the revision's ``routing``
       and ``drc`` checks
