# Tomura-QM faster speed grade, round 3: long wires on the failing paths.
# Cause: after rounds 1 and 2 most failing ends (40 of 45, up to 45 ps short) are register paths
# of the link's and the free list's error checks, the dequeue's ready and the queue state that
# cross the die: their cells lie over 400 um apart in all, on nets of 50 to 80 um, most driven by
# the base's repeaters (BUFx3 to BUFx6f and INVx4 with up to 29 fF, 30 to 80 ps a stage) and
# by complex gates at their largest size. A first try put a strong buffer beside the two gates
# that drive such nets; after routing those ends lost 3 ps, so the round takes the repeaters
# instead: every driver of a net over 40 um on a failing path takes the next larger drive, kept
# only where its end gains on the extracted wires and no worse slack appears; such a cell may
# move by legalization and counts against the 3% budget. Cells that now lie on the worst paths
# (the admission loop's ends among them, some RVT and LVT) first step one threshold down.

set grade_round 3
set grade_input eco1000/round2
proc grade_repair_swaps {} {
    swap_failing_cones $::grade_setup_margin 3
}
proc grade_repair_setup {} {
    size_failing_paths $::grade_setup_margin 3 0 40
}
source eco/grade_round.tcl
