source flow/open.tcl
source $env(TOOL_HOOKS)
price_workload_power
source flow/free_ports.tcl

# ROUTING LAYERS
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $env(ROUTE_SIGNAL_LAYERS) $env(ROUTE_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $env(STAGE_OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/summary.tcl

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose

# Moved and new cells get their routes, and the whole die is routed again.
global_route -congestion_report_file $env(STAGE_OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_skew -digits 1

source flow/summary.tcl
source flow/save.tcl
