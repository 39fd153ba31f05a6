source flow/open.tcl
source $env(TOOL_HOOKS)
price_workload_power

# CLOCK WIRES
# The tree is routed high, so its wires are estimated on M5 and not at the
# platform's value for all layers, which is nearly three times the resistance.
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# CLOCK TREE
# The skew is bounded, or the tree builder spends it on setup, and registers
# at the ports have to stay near the mean arrival.
clock_tree_synthesis -root_buf $env(CTS_ROOT_BUFFER) -buf_list $env(CTS_BUFFERS) \
  {*}[tree_skew_bound $env(CTS_MAX_SKEW)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
source flow/scan_order.tcl

# CONSTRAINTS BEHIND THE TREE
# The port delays are set again, now against the mean clock arrival.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

source flow/free_ports.tcl

# TIMING REPAIR
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1

source flow/summary.tcl
source flow/save.tcl
