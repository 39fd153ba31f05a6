# SYNTHESIS
CLOCKS := clk
BLACKBOXES :=

# FLOORPLAN
UTILIZATION := 0.62
ASPECT := 2.0
OUTLINE :=

# Inputs to the west in pipeline order, the clock at the centre, outputs to the east.
PIN_ORDER := rst cfg_adapt cfg_modulus* cfg_error_shift* scan_en scan_in \
  tap_vld tap_co* tap_cr* win_vld win_co* win_cr* \
  clk \
  sym_vld sym* grd_vld grd_co* grd_cr* scan_out

# PLACEMENT
PLACE_DENSITY := 0.70
