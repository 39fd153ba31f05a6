# The tile's own drop is fed only where the top's M7 straps land on its M6
# supply pins, so the M6 between two landings counts in the tile's 1.0%. The
# sources file is written from the top's power grid by make tile-landings.
include = ["signoff/mimo_tile.limits.toml", "signoff/mimo_tile.power.toml", "signoff/mimo_tile.common.toml"]
design = "designs/mimo_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/mimo_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimo_tile.shift.sdc"]

# Windows, taps, configuration and reset leave spine registers a few um from the
# tile pins: clock to output of about 50 ps at the slow corner, a short wire, a
# buffer for the two tiles of a column, and up to 30 ps of skew against the mean.
# The earliest change is 10 ps after the tile's mean clock arrival, as the
# constraints' hold budgets derive it from flat timing of the routed top.
[[timing.port]]
name = ["rst", "win_*", "tap_*", "cfg_*", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.010, 0.15]

# The symbol goes straight into a collection register in the spine: a short
# wire, its setup time and the same skew.
[[timing.port]]
name = ["sym*", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.15]

# The gradients pass the first level of the tree, an adder across both rows of a
# column pair, before their register in the spine.
[[timing.port]]
name = ["grd_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

