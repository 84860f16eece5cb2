# Tomura-QM faster speed grade, round 2: the memory pins' write data.
# Cause: after round 1's threshold swaps the worst ends are six write-data pins of the first
# counter memory (up to 83 ps short): an adder's carry chain, every cell SLVT already, ends in a
# hold chain of two RVT buffers (95 ps at SS) that the macro's 50 ps hold asked for. At FF those
# pins hold 25 to 36 ps more than the hold margin needs, so the chains' cells step one threshold
# down where the pin's FF hold stays at or above the margin (checked at each swap, in the same
# round), and the cells upstream of the split, on the failing paths, take the next larger drive
# where it fits at their place, the end gains on the extracted wires and no worse slack appears.
# A try that let sized cells move by legalization gained 10 ps before routing and lost 10 ps of
# the worst slack after it (runs/grade-2.rst), so nothing moves. Swaps keep their wires; sized
# cells are routed again.

set grade_round 2
set grade_input eco1000/round1
proc grade_repair_swaps {} {
    swap_hold_chains $::grade_setup_margin $::grade_hold_margin $::hold_chains 2
}
proc grade_repair_setup {} {
    size_failing_paths $::grade_setup_margin 4
}
source eco/grade_round.tcl
