# SYNTHESIS
CLOCKS := clk ring_clk
# The tiles are hardened once and placed as macros.
BLACKBOXES := mimo_tile
# The correlation keeps its boundary, so that an ECO elsewhere in the top can
# be proved with the correlation's netlist as it stands.
KEEP_MODULES := correlation
# No power weight in synthesis: the tile's weight gave the top's own cells
# 21.99 mW at global route against 21.53 mW without, since wires and the clock
# tree draw most of the top's power (run synthesis_power).
SYNTH_POWER_WEIGHT :=
# High effort: with the correlation's boundary kept, the top routed at +3.9 ps
# of setup at 833 ps from medium effort and at +28.4 ps from high effort, on
# the sign-off's extraction (run grade_layout).
SYNTH_EFFORT := high

# HARDENED TILE
# The tile's slow-corner timing view is read once it has been written. Until
# then the tile is a black box to timing, and paths into and out of it are untimed.
MACRO_LEFS := build/mimo_tile/mimo_tile.lef
MACRO_LIBERTY := $(wildcard build/mimo_tile/mimo_tile_SS.lib)
MACRO_FAST_LIBERTY := $(wildcard build/mimo_tile/mimo_tile_FF.lib)
MACRO_VIEWS := $(MACRO_LEFS) $(MACRO_LIBERTY) $(MACRO_FAST_LIBERTY)
MACRO_GDS := build/mimo_tile/final.gds
# The top's chains repeat the tile's chain as its clock-tree stage listed it.
MACRO_CHAINS := build/mimo_tile/9_clock_tree.chain
export MACRO_LEFS MACRO_LIBERTY MACRO_FAST_LIBERTY MACRO_CHAINS

# LAYOUT
# The machine is shared, so the layout steps run on six threads.
PNR_THREADS := 6
SCRIPT_1_floorplan := top_floorplan
SCRIPT_3_power_grid := top_power_grid
SCRIPT_6_scan_stitch := top_scan_stitch
SCRIPT_report := top_report

# FLOORPLAN
# Two rows of eight tiles around the spine. The spine is the tallest that
# keeps the die within its area goal, and routing proved it with the fences.
export SIDE_STRIP := 11.952
export TILE_CHANNEL := 11.952
export SOUTH_MARGIN := 2.16
export SPINE_HEIGHT := 62.64
export NORTH_STRIP := 10.8
export TILE_HALO := 1.08

# POWER GRID
# M8 and M9 carry power only, fed at bumps on M9 with each rail's bumps 50.4 um apart.
export MESH_PITCH := 10.08
export BUMP_PITCH := 50.4

# PLACEMENT
# Each column's own registers are fenced to the column at half the rows'
# room, so that its signals cross each spine cut once. The correlation, logic
# and all, is fenced to column 5, which has the fewest registers of its own.
# Its wide products route densely, and at 70% of the rows its fence left a
# short or two to the detailed router, so it fills 65%.
PLACE_DENSITY := 0.60
SCRIPT_5_global_place := top_global_place
export REGION_FILL := 0.50
export CORRELATION_COLUMN := 5
export CORRELATION_FILL := 0.65
export CORRELATION_CLEARANCE := 2.16

# SPARE CELLS
# From every own cell the nearest whole group lies within 50 um. The grid and
# the groups keep 40 um of that: the tree and the repairs after it moved port
# buffers in the north strip by up to 22 um, and with 44 um one ended 50.4 um
# from its group. The ring node, the configuration, the accumulators and the
# reset control take further groups, up to 1.5% of the cell area.
SPARE_TARGET := 50
SPARE_SPREAD := 10
SPARE_CONTROL := u_ring_node.* u_core_config.* u_tap_accumulators.* u_reset_ctrl.*
SPARE_CONTROL_MIN := 4
SPARE_AREA := 1.5

# CLOCK TREE
# The tree balances the top's registers against the tiles' own insertion
# delay, which their timing views give.
CTS_WIRE_LAYER := M5
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_MAX_SKEW := 20
SCRIPT_9_clock_tree := top_clock_tree

# TIMING REPAIR
# The tree and global-route stages keep the port nets out of repair, and
# placement turns off the buffering against crosstalk for every stage after it.
LEVEL_SCRIPTS := flow/port_nets.tcl
# The last hold repair's estimate came out up to 6 ps above the routed top's
# hold, mostly on scan inputs into a late leaf, and the sign-off read release
# 1.2 within 0.6 ps of the flow.
HOLD_MARGIN := 10
export SETUP_MARGIN := 20
REPAIR_FREE_PORTS := scan_en

# ECO
# The routed layout gets hold repair where the sign-off's extraction reads
# less than 6 ps. The sign-off read release 1.2's worst hold, a scan input into
# a late leaf, 3.5 ps below the router's extraction.
ECO_HOLD_MARGIN := 6

# POWER RECOVERY
# Detailed routing took up to 20 ps of setup from the recovered global routes,
# where the recovery leaves many paths at its margin, and the sign-off read the
# routed top of release 1.2 9 ps better than the flow. A margin of 30 ps keeps
# the sign-off's slack positive.
RECOVERY_MARGIN := 30

# TIMING VIEWS
# Scan ports, each with the clock of its arcs. Chain 19 holds ring_clk registers.
VIEW_SCAN_PORTS := clk:scan_en ring_clk:scan_en $(foreach chain,$(shell seq 0 18),clk:scan_in[$(chain)] clk:scan_out[$(chain)]) \
  ring_clk:scan_in[19] ring_clk:scan_out[19]

# ROUTING
# Signals use M2 to M7, as in the tile. Over the tiles only M7 is free, since
# the tile's abstract obstructs M1 to M6. Wires on M1 widened the metal over
# the cells' V0 cuts, which the kit's deck forbids (V0.M1.AUX.3).
MAX_ROUTING_LAYER := M7
export ROUTE_SIGNAL_LAYERS := M2-$(MAX_ROUTING_LAYER)
ROUTE_CLOCK_LAYERS := M4-$(MAX_ROUTING_LAYER)
# The 385 sample pins on the west edge fill its gcells, so the margin kept
# back for detailed routing is 10% where the tile took 25%.
ROUTE_ADJUSTMENT := 0.10
SCRIPT_10_global_route := top_global_route
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
