# CORE CLOCK
# The 1.2 GHz grade: 833 ps, with the uncertainty and variation of the 1.1 GHz
# product. The port budgets stay in ps, since the neighbouring blocks' delays
# do not shrink with this clock. The 1.1 GHz constraints of the same layout
# are satinwood_mimo.func.sdc.
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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

source /opt/signoff/sdc.tcl

# SAMPLES AND SYMBOLS ON CLK
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 320 [get_ports {in_vld in_x* in_y*}]
set_input_delay {*}$core -min 0 [get_ports {in_vld in_x* in_y*}]
set_output_delay {*}$core -max 360 [get_ports {out_vld out_x* out_y*}]
set_output_delay {*}$core -min 0 [get_ports {out_vld out_x* out_y*}]

# scan ports, idle in this mode; chain 19 holds ring_clk registers and is timed below
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 320 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 360 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# CONFIGURATION RING ON RING_CLK
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_id* ring_i_*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 [get_ports ring_o_*]
set_output_delay {*}$ring -min 0 [get_ports ring_o_*]

# the ring's scan chain, idle in this mode
set_input_delay {*}$ring -max 320 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 360 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous to their clocks and enter two-flop synchronizers.
# The bound keeps their skew across the synchronizer's bits under one core cycle.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A synchronizer's first stage may take either value, so hold does not apply.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Ring to core: the request bits enter sync_2ff, and the transfer and action words
# are held by their handshake until the acknowledge. One core cycle bounds the
# skew between the request and its words.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The handshake holds every crossing word, so hold at the far register does not apply.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the acknowledges enter sync_2ff and the snapshot words are held
# until the ring has seen the acknowledge. One core cycle bounds their skew.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The handshake holds every crossing word, so hold at the far register does not apply.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
