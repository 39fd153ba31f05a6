# expect: tiles: u_tile_2_3 is placed N, the plan has FS
/^ *- u_tile_2_3 mimo_tile /s/) FS ;$/) N ;/
