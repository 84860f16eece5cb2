# Tomura-QM faster speed grade, round 1: threshold swaps on the failing cones.
# Cause: at 1,000 ps about 1,900 ends fail, nearly all on register paths of 16 to 36 gates whose
# delay is mostly logic; two thirds of the base's cells are RVT, against a bar of 28% SLVT.
# The setup repair's own swaps stopped at the worst end (a counter's write data, all SLVT
# already) after 28 swaps, so the round steps each cell on every failing path one threshold
# down, pass by pass. A swap keeps the cell's footprint, place and wires, so the round adds and
# moves nothing but what hold repair needs.

set grade_round 1
set grade_input eco900
proc grade_repair_swaps {} {
    swap_failing_cones $::grade_setup_margin 6
}
source eco/grade_round.tcl
