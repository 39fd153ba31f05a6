include = ["signoff/satinwood_mimo.limits.toml", "signoff/satinwood_mimo.common.toml"]
design = "designs/satinwood_mimo.json"

[files]
synth = "build/satinwood_mimo/synth.v"
def = "build/satinwood_mimo/final.def"
gds = "build/satinwood_mimo/final.gds"
