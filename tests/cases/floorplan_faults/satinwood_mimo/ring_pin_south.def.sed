# expect: pin edges: ring_i_vld lies on the south edge, not on the north edge
/^ *- ring_i_vld + NET ring_i_vld /,/FIXED/s/FIXED ( \([0-9]*\) 205128 )/FIXED ( \1 72 )/
