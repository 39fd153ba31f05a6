# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]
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

# SPINE INTERFACE ON CLK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# windows, taps, configuration and reset come straight from spine registers next to the tile
set spine_inputs [get_ports {rst win_vld win_co* win_cr* tap_vld tap_co* tap_cr* cfg_*}]
set_input_delay {*}$outside -max 150 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# the symbol goes straight to a collection register in the spine
set_output_delay {*}$outside -max 150 [get_ports {sym_vld sym*}]
set_output_delay {*}$outside -min 0 [get_ports {sym_vld sym*}]

# gradients pass the first tree adder before their register in the spine
set_output_delay {*}$outside -max 400 [get_ports {grd_vld grd_co* grd_cr*}]
set_output_delay {*}$outside -min 0 [get_ports {grd_vld grd_co* grd_cr*}]

# scan ports
set_input_delay {*}$outside -max 150 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 150 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
