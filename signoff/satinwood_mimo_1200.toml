# The top at the 1.2 GHz grade's clock: the same layout as satinwood_mimo.
include = ["signoff/satinwood_mimo_1200.limits.toml", "signoff/satinwood_mimo.common.toml"]
design = "designs/satinwood_mimo_1200.json"

[files]
synth = "build/satinwood_mimo/synth.v"
def = "build/satinwood_mimo/final.def"
gds = "build/satinwood_mimo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/satinwood_mimo_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/satinwood_mimo.shift.sdc"]

# Release 1.7's power target at the grade: release 1.3's 161 mW at 1.1 GHz at the
# same energy per cycle, 161 x 1200 / 1100 = 175.6, so at most 175 mW on the same
# workload and settings, all 16 tiles included.
[[goal]]
figure = "power_mw"
max = 175

# The tile, with the power and the verdict of its sign-off at the 1.2 GHz grade's clock.
[[macro]]
name = "mimo_tile"
lef = "build/mimo_tile/mimo_tile.lef"
gds = "build/mimo_tile/final.gds"
lib = { slow = "build/mimo_tile/mimo_tile_SS.lib", typical = "build/mimo_tile/mimo_tile_TT.lib", fast = "build/mimo_tile/mimo_tile_FF.lib" }
report = "build/signoff/mimo_tile_1200/report.json"
