# CLOCK TREE
# laypnr's tree builder spends skew on setup unless -max_skew bounds it.
proc tree_skew_bound {max_skew} {
  return [list -max_skew $max_skew]
}

# ROUTED WIRES
# laypnr's own trace of the routed wires for opens, shorts and stray pieces.
proc check_routed_wiring {} {
  check_wiring
}

# HOLD REPAIR
# laypnr pads ends that meet the hold margin narrowly, for crosstalk that the
# sign-off does not time. Only ends that miss the margin are repaired.
proc hold_repair_options {} {
  return [list -hold_missed_only]
}

# CROSSTALK CURES
# laypnr's repairs buffer resets, the inputs of hardened blocks and wires over
# them against crosstalk of their own accord. No limit of the constraints asks
# for it, and the sign-off's timing reads no coupling. The setting is kept in
# the database, so it holds for the stages that follow.
proc skip_crosstalk_cures {} {
  set_signoff_parts -noise_cures 0
}

# WORKLOAD POWER
# laypnr's placement and repairs price the power of a test of the ports, here
# the bench's workload, as a share of area. The setting ends with the session,
# so each stage that places or repairs sets it again.
proc price_workload_power {} {
  set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
}
