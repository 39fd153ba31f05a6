# The first spare clock gate takes the level's clock in place of its tie.
/ICGx1_ASAP7_75t_L spare_g0_3 /,/;/s/\.CLK(spare_g0_tie_lo)/.CLK(clk)/
