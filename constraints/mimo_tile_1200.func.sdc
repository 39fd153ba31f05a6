# CORE CLOCK
# The 1.2 GHz grade: 833 ps, with the uncertainty and variation of the 1.1 GHz
# product. The 1.1 GHz constraints of the same layout are mimo_tile.func.sdc.
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# HOLD BUDGETS
# The -min budgets of the tile's ports, in ps from the mean clock arrival at the
# tile's registers, as the top gives them. Hold does not depend on the period,
# so the constraints of both clocks carry the same figures. Each is the earliest
# figure that flat timing of the grade's first routed top read at the fast
# corner across any of the 16 tiles' edges (make edge-budgets at the top), less
# a margin of 15 ps, rounded down to 5 ps. The margin is the most that the
# earliest figure of a port group moved between the layouts of releases 1.2 and
# 1.3 (scan_out, 12.0 to -2.5 ps). Both modes read the same figures.
# - Inputs come from spine registers: their data arrives 29.4 ps after the
#   tile's clock at the earliest (tap_cr), so inputs may change 10 ps after it.
# - The symbols go to collection registers that the top clocks later than the
#   tile's registers: the tile must hold them 27.6 ps past its clock (-27.6).
# - The gradients pass the first tree adder: -5.3 ps (grd_co).
# - scan_out enters the next segment's first register: -2.5 ps.
# Setup budgets are not derived so; they stand below, in ps at both clocks,
# since the spine's registers and adders do not speed up with the clock.
set input_min 10
set symbol_min -45
set gradient_min -25
set scan_out_min -20

# SPINE INTERFACE ON CLK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# windows, taps, configuration and reset come straight from spine registers next to the tile
set spine_inputs [get_ports {rst win_vld win_co* win_cr* tap_vld tap_co* tap_cr* cfg_*}]
set_input_delay {*}$outside -max 150 $spine_inputs
set_input_delay {*}$outside -min $input_min $spine_inputs

# the symbol goes straight to a collection register in the spine
set_output_delay {*}$outside -max 150 [get_ports {sym_vld sym*}]
set_output_delay {*}$outside -min $symbol_min [get_ports {sym_vld sym*}]

# gradients pass the first tree adder before their register in the spine
set_output_delay {*}$outside -max 400 [get_ports {grd_vld grd_co* grd_cr*}]
set_output_delay {*}$outside -min $gradient_min [get_ports {grd_vld grd_co* grd_cr*}]

# scan ports
set_input_delay {*}$outside -max 150 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min $input_min [get_ports scan_in]
set_output_delay {*}$outside -max 150 [get_ports scan_out]
set_output_delay {*}$outside -min $scan_out_min [get_ports scan_out]
