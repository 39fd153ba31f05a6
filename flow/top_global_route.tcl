source flow/open.tcl
source $env(TOOL_HOOKS)
price_workload_power

# ROUTING LAYERS
# Over the tiles only M7 is open, since their abstracts obstruct M1 to M6.
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $env(ROUTE_SIGNAL_LAYERS) $env(ROUTE_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $env(STAGE_OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/summary.tcl

# REPAIR ON GLOBAL ROUTES
# Electrical repair runs only where a limit is broken. Unasked, it cut
# nearly 3,000 long spine nets into 19,000 buffers that no limit needed, and
# the second route then overflowed. As after the tree, the scan enable is
# freed for hold repair alone.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "ELECTRICAL $electrical slew, capacitance and fanout violations on global routes"
if {$electrical} {
  repair_design
}
# Detailed routing took about 14 ps of setup from the global routes' estimate,
# so the repair keeps a margin in hand.
source flow/port_nets.tcl
set port_nets [keep_port_nets]
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
release_port_nets $port_nets
source flow/free_ports.tcl
repair_hold
detailed_placement
check_placement -verbose

# Moved and new cells get their routes, and the whole die is routed again.
global_route -congestion_report_file $env(STAGE_OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_skew -digits 1

# The figures are read in the mode as constrained, with the scan enable held.
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/summary.tcl
source flow/save.tcl
