include = ["signoff/satinwood_mimo.limits.toml", "signoff/satinwood_mimo.common.toml"]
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

# Release 1.3's power target: at least 8% below release 1.2's 175.5 mW on the
# same workload and settings, all 16 tiles included.
[[goal]]
figure = "power_mw"
max = 161

# The tile, with the power and the verdict of its sign-off at the 1.1 GHz clock.
[[macro]]
name = "mimo_tile"
lef = "build/mimo_tile/mimo_tile.lef"
gds = "build/mimo_tile/final.gds"
lib = { slow = "build/mimo_tile/mimo_tile_SS.lib", typical = "build/mimo_tile/mimo_tile_TT.lib", fast = "build/mimo_tile/mimo_tile_FF.lib" }
report = "build/signoff/mimo_tile/report.json"
