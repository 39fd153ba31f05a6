# What the tile's sign-off configurations at 1.1 GHz (mimo_tile) and at the
# 1.2 GHz grade (mimo_tile_1200) share: one layout, signed off at both clocks.
[files]
synth = "build/mimo_tile/synth.v"
def = "build/mimo_tile/final.def"
gds = "build/mimo_tile/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flip-flop for SDFH and stitches the tile's chain after placement"

# every port during scan shift, with the same hold budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.010, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
