include = ["signoff/satinwood_mimo.limits.toml", "signoff/satinwood_mimo.common.toml"]
design = "designs/satinwood_mimo_eco2.json"

# Not one synthesis run of the patched RTL: the patched top synthesized with
# the correlation as a black box, joined with release 1.5's synthesized
# correlation taken out of its flat netlist as a block and proved equal to its
# RTL on its own, and its five new registers named after the spares that hold
# them (the ECO notes, "Proof of a changed layout"; run eco2_equivalence). The full
# synthesis of the patched RTL left 112 product bits undecided.
[files]
synth = "build/eco2/synth_named.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# The spares that hold ECO 2's flip-flops, as the assignment gives them
# (build/eco2/assignment.txt; make eco2-config-check compares the two).
# The transfer register's bit of HOLD_ON_SATURATION is carried to the core's
# copy with the rest of the set, and the copy of HELD is read in the ring
# domain under the snapshot words' scheme.
[[crossing]]
scheme = "qualified"
from = ["spare_g29_2"]
to = ["spare_g26_2"]
reason = "the transfer register's bit of HOLD_ON_SATURATION, taken into the core's copy with the rest of the configuration set when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["spare_g26_1"]
to = ["u_ring_node.ring_o_data"]
reason = "the copy of HELD, written with the snapshot words and read only while SNAPSHOT_READY follows the synchronized acknowledge"

# The start is release 1.5's routed top. Every cell keeps its place and its
# base layers, the power grid keeps M8, M9 and the vias to them, and the
# clock tree keeps its cells. The five spare flip-flops that the ECO clocks
# become new sinks of the tree.
[frozen]
start = "build/satinwood_mimo/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
  "spare_g29_1",   # CTRL bit 2, a new sink behind the CTRL gate of ring_clk
  "spare_g29_2",   # the transfer register's bit 2, a new sink behind the transfer gate of ring_clk
  "spare_g26_2",   # the core's copy of bit 2, a new sink behind the configuration gate of clk
  "spare_g18_2",   # HELD, a new sink of the free clk tree beside the saturation flag
  "spare_g26_1",   # the copy of HELD, a new sink behind the snapshot gate of clk
]
reason = "ECO 2 of release 1.6 builds the hold on saturation from the spare cells of release 1.5's top, in metal and vias only"

# ECO 2's own targets: a metal-only change of at most 150 rerouted nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
