# CROSSTALK CURES
# laypnr's repairs buffer resets, the inputs of hardened blocks and wires over
# them against crosstalk of their own accord. No limit of the constraints asks
# for it, and the sign-off's timing reads no coupling. The setting is kept in
# the database, so it holds for the stages that follow.
proc skip_crosstalk_cures {} {
  set_signoff_parts -noise_cures 0
}
