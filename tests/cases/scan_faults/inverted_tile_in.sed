# The top's segment ahead of the first tile drives the tile's scan_in through
# an inverter in place of its buffer.
s/^ BUFx2_ASAP7_75t_L scan_in_driver_0 / INVx2_ASAP7_75t_L scan_in_driver_0 /
