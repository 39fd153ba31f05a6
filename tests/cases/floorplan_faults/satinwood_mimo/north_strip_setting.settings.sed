# expect: outline: the north strip is 10.800 um at columns 0,1,2,3,4,5,6,7, the flow's NORTH_STRIP is 12.960 um
s/^export NORTH_STRIP := 10.8$/export NORTH_STRIP := 12.96/
