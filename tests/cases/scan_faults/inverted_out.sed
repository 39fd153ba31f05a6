# The last stage of the tile's chain, or of the top's chain 19, drives its port
# through an inverter in place of its buffer.
s/^ BUFx2_ASAP7_75t_L scan_out_driver\(_19\)\? / INVx2_ASAP7_75t_L scan_out_driver\1 /
