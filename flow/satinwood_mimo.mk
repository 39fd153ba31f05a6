# SYNTHESIS
CLOCKS := clk ring_clk
# The tiles are hardened once and placed as macros.
BLACKBOXES := mimo_tile
