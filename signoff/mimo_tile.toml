include = "signoff/mimo_tile.limits.toml"
design = "designs/mimo_tile.json"

[files]
synth = "build/mimo_tile/synth.v"
def = "build/mimo_tile/final.def"
gds = "build/mimo_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mimo_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mimo_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flip-flop for SDFH and stitches the tile's chain after placement"

# Windows, taps, configuration and reset leave spine registers a few um from the
# tile pins: clock to output of about 50 ps at the slow corner, a short wire, a
# buffer for the two tiles of a column, and up to 30 ps of skew against the mean.
[[timing.port]]
name = ["rst", "win_*", "tap_*", "cfg_*", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.15]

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

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The tile's own drop is fed only where the top's M7 straps land on its M6 supply pins, so the M6
# between two landings counts in the tile's 1.0%. The landings are those over tile (1,0) in the top's
# grid, at 8.064 um per net: five of VDD and four of VSS on every strap.
[power]
sources.VDD = [
  ["M6", 1.576, 1.437], ["M6", 9.640, 1.437], ["M6", 17.704, 1.437], ["M6", 25.768, 1.437],
  ["M6", 33.832, 1.437], ["M6", 1.576, 6.837], ["M6", 9.640, 6.837], ["M6", 17.704, 6.837],
  ["M6", 25.768, 6.837], ["M6", 33.832, 6.837], ["M6", 1.576, 12.237], ["M6", 9.640, 12.237],
  ["M6", 17.704, 12.237], ["M6", 25.768, 12.237], ["M6", 33.832, 12.237], ["M6", 1.576, 17.637],
  ["M6", 9.640, 17.637], ["M6", 17.704, 17.637], ["M6", 25.768, 17.637], ["M6", 33.832, 17.637],
  ["M6", 1.576, 23.037], ["M6", 9.640, 23.037], ["M6", 17.704, 23.037], ["M6", 25.768, 23.037],
  ["M6", 33.832, 23.037], ["M6", 1.576, 28.437], ["M6", 9.640, 28.437], ["M6", 17.704, 28.437],
  ["M6", 25.768, 28.437], ["M6", 33.832, 28.437], ["M6", 1.576, 33.837], ["M6", 9.640, 33.837],
  ["M6", 17.704, 33.837], ["M6", 25.768, 33.837], ["M6", 33.832, 33.837], ["M6", 1.576, 39.237],
  ["M6", 9.640, 39.237], ["M6", 17.704, 39.237], ["M6", 25.768, 39.237], ["M6", 33.832, 39.237],
  ["M6", 1.576, 44.637], ["M6", 9.640, 44.637], ["M6", 17.704, 44.637], ["M6", 25.768, 44.637],
  ["M6", 33.832, 44.637], ["M6", 1.576, 50.037], ["M6", 9.640, 50.037], ["M6", 17.704, 50.037],
  ["M6", 25.768, 50.037], ["M6", 33.832, 50.037], ["M6", 1.576, 55.437], ["M6", 9.640, 55.437],
  ["M6", 17.704, 55.437], ["M6", 25.768, 55.437], ["M6", 33.832, 55.437], ["M6", 1.576, 60.837],
  ["M6", 9.640, 60.837], ["M6", 17.704, 60.837], ["M6", 25.768, 60.837], ["M6", 33.832, 60.837],
  ["M6", 1.576, 66.237], ["M6", 9.640, 66.237], ["M6", 17.704, 66.237], ["M6", 25.768, 66.237],
  ["M6", 33.832, 66.237],
]
sources.VSS = [
  ["M6", 5.608, 1.053], ["M6", 13.672, 1.053], ["M6", 21.736, 1.053], ["M6", 29.800, 1.053],
  ["M6", 5.608, 6.453], ["M6", 13.672, 6.453], ["M6", 21.736, 6.453], ["M6", 29.800, 6.453],
  ["M6", 5.608, 11.853], ["M6", 13.672, 11.853], ["M6", 21.736, 11.853], ["M6", 29.800, 11.853],
  ["M6", 5.608, 17.253], ["M6", 13.672, 17.253], ["M6", 21.736, 17.253], ["M6", 29.800, 17.253],
  ["M6", 5.608, 22.653], ["M6", 13.672, 22.653], ["M6", 21.736, 22.653], ["M6", 29.800, 22.653],
  ["M6", 5.608, 28.053], ["M6", 13.672, 28.053], ["M6", 21.736, 28.053], ["M6", 29.800, 28.053],
  ["M6", 5.608, 33.453], ["M6", 13.672, 33.453], ["M6", 21.736, 33.453], ["M6", 29.800, 33.453],
  ["M6", 5.608, 38.853], ["M6", 13.672, 38.853], ["M6", 21.736, 38.853], ["M6", 29.800, 38.853],
  ["M6", 5.608, 44.253], ["M6", 13.672, 44.253], ["M6", 21.736, 44.253], ["M6", 29.800, 44.253],
  ["M6", 5.608, 49.653], ["M6", 13.672, 49.653], ["M6", 21.736, 49.653], ["M6", 29.800, 49.653],
  ["M6", 5.608, 55.053], ["M6", 13.672, 55.053], ["M6", 21.736, 55.053], ["M6", 29.800, 55.053],
  ["M6", 5.608, 60.453], ["M6", 13.672, 60.453], ["M6", 21.736, 60.453], ["M6", 29.800, 60.453],
  ["M6", 5.608, 65.853], ["M6", 13.672, 65.853], ["M6", 21.736, 65.853], ["M6", 29.800, 65.853],
]
