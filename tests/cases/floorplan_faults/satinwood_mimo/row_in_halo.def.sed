# expect: keep-outs: 1 row enters a tile's halo
s/^\(ROW ROW_75_west_1 asap7sc7p5t 432 20790 FS DO \)176 /\1200 /
