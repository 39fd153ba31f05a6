# expect: tiles: row 1 channel 6 is 12.960 um
s/^\( *- u_tile_1_7 mimo_tile + FIXED ( \)370800 129600 )/\1371808 129600 )/
