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
