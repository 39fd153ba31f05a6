# What the top's sign-off configurations at 1.1 GHz (satinwood_mimo) and at the
# 1.2 GHz grade (satinwood_mimo_1200) share: one layout, signed off at both clocks.
[[inserted]]
hold = { scan_en = 0, "mimo_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for SDFH and stitches the top's flip-flops into its 20 chains after placement; each tile's scan_in then comes from a segment of the top's flip-flops where the RTL wires a port, and the tile's own proof shows that it does not read scan_in with scan_en at 0"

# The scan ports idle in functional mode and are timed like the samples and symbols.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.36]


# CLOCK-DOMAIN CROSSINGS
# The four-phase handshakes: each request enters sync_2ff in the core domain and
# each acknowledge enters sync_2ff in the ring domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config_sender.req", "u_ring_node.u_action_sender.req", "u_ring_node.u_snapshot_sender.req", "u_core_config.u_config_receiver.ack", "u_core_config.u_action_receiver.ack", "u_core_config.u_snapshot_receiver.ack"]
reason = "request and acknowledge of the configuration, action and snapshot handshakes"

# Each domain's reset is seen by the other through sync_2ff, to hold both sides of
# every handshake at rest.
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_reset", "u_reset_ctrl.ring_reset"]
reason = "each domain's reset, as a status in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_rst_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin enters its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ctrl.u_ring_rst_sync.first_stage"]
modes = ["func"]
reason = "the ring reset pin enters its two-flop synchronizer"

# Words held stable by a handshake from before the far side sees the request until
# after the near side sees the acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_xfer"]
to = ["u_core_config.config_copy"]
reason = "the configuration set, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.action_value", "u_ring_node.action_tap", "u_ring_node.action_restart"]
to = ["u_core_config.action_fire_value", "u_core_config.action_fire_tap", "u_core_config.action_fire_restart"]
reason = "the action word, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_tap_accumulators.snapshot_words"]
to = ["u_ring_node.ring_o_data"]
reason = "the snapshot words, read only while SNAPSHOT_READY follows the synchronized acknowledge"

# The copy of the saturation flag is a core register read in the ring domain
# under the snapshot words' scheme.
[[crossing]]
scheme = "qualified"
from = ["u_tap_accumulators.snapshot_saturated"]
to = ["u_ring_node.ring_o_data"]
reason = "the saturation flag's copy, written with the snapshot words and read only while SNAPSHOT_READY follows the synchronized acknowledge"

# The copy of HELD (ECO 2) is a core register read in the ring domain under the
# snapshot words' scheme, as the saturation flag's copy is.
[[crossing]]
scheme = "qualified"
from = ["u_tap_accumulators.snapshot_held"]
to = ["u_ring_node.ring_o_data"]
reason = "the copy of HELD, written with the snapshot words and read only while SNAPSHOT_READY follows the synchronized acknowledge"
