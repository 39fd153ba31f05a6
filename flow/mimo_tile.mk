# SYNTHESIS
CLOCKS := clk
BLACKBOXES :=
# Synthesis prices the switching of the bench's workload: 1% of power is worth
# 0.05% of area, at high effort. At 909 ps a weight of 0.1 took the tile's power
# from 8.82 to 8.02 mW at global route for 2.7% more area (run synthesis_power).
# At 833 ps the netlist is larger: weight 0.1 at medium effort started the tile
# at 65.3% of its fixed outline, outside the floorplan check's 62% +- 1.5.
# High effort with weight 0.05 starts it at 63.2%, and the routed tile draws
# 8.98 mW at 1.2 GHz against 9.01 mW (run grade_layout).
SYNTH_POWER_WEIGHT := 0.05
SYNTH_EFFORT := high

# FLOORPLAN
# The outline holds the netlist at 62% of the core at the start, with every
# flip-flop counted as its scan twin. Its height of 30 row pairs and its width
# of 91 steps of 0.432 um give the top an outline about twice as wide as tall
# within the die-area goal. The top places the tile by its abstract, so a new
# outline needs a new abstract there.
UTILIZATION := 0.62
ASPECT := 2.0
OUTLINE := 39.312 64.800

# The pin order is frozen with the outline: 399 pins on the south edge.
# Inputs to the west in pipeline order, the clock at the centre, outputs to the east.
PIN_ORDER := rst cfg_adapt cfg_modulus* cfg_error_shift* scan_en scan_in \
  tap_vld tap_co* tap_cr* win_vld win_co* win_cr* \
  clk \
  sym_vld sym* grd_vld grd_co* grd_cr* scan_out

# SPARE CELLS
# From every own cell the nearest whole group lies within 30 um. The grid and
# the groups keep 25 um of that, and the rest is left for cells that the tree
# and the repairs add or move. The configuration registers and the control take further groups,
# up to 1.5% of the cell area.
SPARE_TARGET := 30
SPARE_SPREAD := 5
SPARE_CONTROL := u_control.* modulus* error_shift* adapt*
SPARE_CONTROL_MIN := 4
SPARE_AREA := 1.5

# PLACEMENT
# Cells pack closer than the outline's 62% so that wires stay short: at 0.80
# the routed wires were 5% shorter than at 0.70 and the workload's power 1.3%
# lower, and detailed routing stayed clean. At 0.90 global routes overflowed.
PLACE_DENSITY := 0.80

# CLOCK TREE
CTS_WIRE_LAYER := M5
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_MAX_SKEW := 20

# TIMING REPAIR
# The hold margin covers the difference between the flow's estimates and the
# sign-off. On release 1.2 the routed tile read 1.2 ps of hold less than its
# global routes and the sign-off 0.1 ps more than the flow, and flat timing at
# the top read the same hold inside the tile as the tile alone.
HOLD_MARGIN := 5
REPAIR_FREE_PORTS := scan_en

# ECO
# The routed layout gets hold repair where the sign-off's extraction reads less
# than 3 ps. The sign-off read release 1.2's hold up to 0.6 ps below the flow's,
# and release 1.5's as the flow reads it on that extraction.
ECO_HOLD_MARGIN := 3

# POWER RECOVERY
# Setup slack kept at the slow corner when cells on paths with slack are made
# smaller after the repairs on global routes. The sign-off read the routed tile
# 16 ps better than the flow's global routes, and the flow's own extraction 3 ps
# better, so 10 ps leaves room for a layout that reads worse.
RECOVERY_MARGIN := 10

# TIMING VIEWS
# Scan ports, each with the clock of its arcs.
VIEW_SCAN_PORTS := clk:scan_en clk:scan_in clk:scan_out

# ROUTING
# Signals use M2 to M6, the clock M4 to M6. M1 holds the cells' pins and rails,
# and M7 belongs to the top.
MAX_ROUTING_LAYER := M6
ROUTE_SIGNAL_LAYERS := M2-$(MAX_ROUTING_LAYER)
ROUTE_CLOCK_LAYERS := M4-$(MAX_ROUTING_LAYER)
ROUTE_ADJUSTMENT := 0.25
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
