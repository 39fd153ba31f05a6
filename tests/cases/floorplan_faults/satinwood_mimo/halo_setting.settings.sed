# expect: keep-outs: the flow's TILE_HALO is 0.540 um, the plan has 1.08 um
s/^export TILE_HALO := 1.08$/export TILE_HALO := 0.54/
