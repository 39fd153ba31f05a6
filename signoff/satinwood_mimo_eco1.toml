include = ["signoff/satinwood_mimo.limits.toml", "signoff/satinwood_mimo.common.toml"]
design = "designs/satinwood_mimo_eco1.json"

# The patched RTL synthesized incrementally: release 1.3's synthesized netlist
# with the ECO's patch, so that the logic outside the patch keeps the
# structure that the frozen layout holds.
[files]
synth = "build/eco1/patched_synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# The copy of the saturation flag is a core register read in the ring domain
# under the snapshot words' scheme.
[[crossing]]
scheme = "qualified"
from = ["u_tap_accumulators.snapshot_saturated"]
to = ["u_ring_node.ring_o_data"]
reason = "the saturation flag's copy, written with the snapshot words and read only while SNAPSHOT_READY follows the synchronized acknowledge"

# The start is release 1.3's routed top. The ECO's two scan flip-flops join
# the clock tree as sinks, and the patch replaces eight gates that fed the two
# changed registers of the ring word. Its other added cells change nothing
# that the table keeps.
[frozen]
start = "build/satinwood_mimo/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
  "u_tap_accumulators.saturated$_DFFE_PP_",        # the sticky flag, a new sink of the clk tree
  "u_tap_accumulators.snapshot_saturated$_DFF_P_", # its copy, a new sink behind the snapshot gate
  "_44738_", "_44739_", "_44746_", "_44751_",      # gates of the old read decode of ring_o_cmd[0] and
  "_44764_", "_44767_", "_44768_", "_44770_",      # ring_o_data[0], replaced by the patch's decode
]
reason = "functional ECO 1 of release 1.4 adds the saturation flag, its copy and its read decode"

# ECO 1's own targets, against release 1.3's routed top of 48,706 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1461
