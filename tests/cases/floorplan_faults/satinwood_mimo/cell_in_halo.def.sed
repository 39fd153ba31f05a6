# expect: keep-outs: cell scan_in_driver_4 lies inside u_tile_1_4 or its halo
s/^\( *- scan_in_driver_4 [A-Za-z0-9_]* + PLACED ( \)[0-9]* [0-9]* )/\1218008 130600 )/
