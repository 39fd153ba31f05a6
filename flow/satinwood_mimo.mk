# SYNTHESIS
# The tiles are hardened once and placed as macros.
BLACKBOXES := mimo_tile
