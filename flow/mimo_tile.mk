# SYNTHESIS
CLOCKS := clk
BLACKBOXES :=

# FLOORPLAN
# The outline is frozen at N_TAPS = 4: 62% of the core at the start, with
# every flip-flop counted as its scan twin, twice as tall as wide. The top
# places the tile by its abstract, so a new outline needs a new abstract there.
UTILIZATION := 0.62
ASPECT := 2.0
OUTLINE := 35.856 71.280

# The pin order is frozen with the outline: 399 pins on the south edge.
# Inputs to the west in pipeline order, the clock at the centre, outputs to the east.
PIN_ORDER := rst cfg_adapt cfg_modulus* cfg_error_shift* scan_en scan_in \
  tap_vld tap_co* tap_cr* win_vld win_co* win_cr* \
  clk \
  sym_vld sym* grd_vld grd_co* grd_cr* scan_out

# PLACEMENT
PLACE_DENSITY := 0.70
