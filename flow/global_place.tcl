source flow/open.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $env(PLACE_DENSITY)

source flow/save.tcl
