# Hold repair of the timing rounds, in the layout tool's own terms: the ends under the margin are
# repaired to it, and ends that meet it get no padding (-hold_missed_only). Without that option
# the tool keeps some hold in hand at ends that already meet the margin, which adds buffers that
# no end needs.
proc grade_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -skip_pin_swap -hold_missed_only
}
