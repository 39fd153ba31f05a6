include = "signoff/satinwood_mimo.limits.toml"
design = "designs/satinwood_mimo.json"

[files]
synth = "build/satinwood_mimo/synth.v"
def = "build/satinwood_mimo/final.def"
gds = "build/satinwood_mimo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/satinwood_mimo.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/satinwood_mimo.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for SDFH and stitches the top's four chains after placement"

# The scan ports idle in functional mode and are timed like the samples and symbols.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.36]

[[macro]]
name = "mimo_tile"
lef = "build/mimo_tile/mimo_tile.lef"
gds = "build/mimo_tile/final.gds"
lib = { slow = "build/mimo_tile/mimo_tile_SS.lib", typical = "build/mimo_tile/mimo_tile_TT.lib", fast = "build/mimo_tile/mimo_tile_FF.lib" }
