source flow/open.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/save.tcl
