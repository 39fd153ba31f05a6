source flow/open.tcl
source $env(TOOL_HOOKS)
price_workload_power

# GLOBAL PLACEMENT
global_placement -timing_driven -density $env(PLACE_DENSITY)

source flow/save.tcl
