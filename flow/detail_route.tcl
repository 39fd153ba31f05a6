source flow/open.tcl
source $env(TOOL_HOOKS)
source flow/free_ports.tcl

# DETAILED ROUTE
lassign [split $env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $env(STAGE_OUT).drc.rpt -verbose 1
check_routed_wiring

# The database and DEF are saved before extraction, which drops the router's patches.
source flow/save.tcl

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew -digits 1
source flow/summary.tcl
