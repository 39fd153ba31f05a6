source flow/open.tcl
source $env(TOOL_HOOKS)
price_workload_power

# CLOCK WIRES
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# CLOCK TREES
# clk enters at the north centre, over the central channel, and ring_clk beside
# it. Each gets its own tree. The tiles' clock pins count with the insertion
# delay of their timing views, so the top's registers are balanced against the
# tiles' registers and not against their pins.
clock_tree_synthesis -root_buf $env(CTS_ROOT_BUFFER) -buf_list $env(CTS_BUFFERS) \
  {*}[tree_skew_bound $env(CTS_MAX_SKEW)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
source flow/scan_order.tcl
report_clock_skew -include_internal_latency -digits 1

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup is repaired in the mode as constrained. The scan enable is freed for
# hold repair alone: held at 0, its paths into the tiles are no functional
# paths, and as setup ends they would stop the repair of every other path.
source flow/port_nets.tcl
set port_nets [keep_port_nets]
repair_timing -setup
release_port_nets $port_nets
source flow/free_ports.tcl
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1

# The figures are read in the mode as constrained, with the scan enable held.
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/summary.tcl
source flow/save.tcl
