# Hold repair of the layout stages, for laypnr. Its repair_timing -hold also
# keeps slack in hand at endpoints that already meet the margin, as a guard
# for coupling and variation that sign-off does not model. On the 2.1 top
# that took most of the 1,455 hold cells added on global routes (run
# top-2-1-close-1), so only endpoints under the margin are repaired.
proc hold_repair {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
