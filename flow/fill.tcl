source flow/open.tcl
source $env(TOOL_HOOKS)

# FILLER CELLS
# Plain fillers of both threshold voltages close every gap in the rows, each
# beside cells of its own implant. Decap cells stay out, since they can break
# spacing to wires that are already routed.
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTING CHECK
lassign [split $env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $env(STAGE_OUT).drc.rpt
check_routed_wiring

source flow/save.tcl
write_verilog $env(STAGE_OUT).v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/summary.tcl
