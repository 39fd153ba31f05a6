source flow/open.tcl
source flow/free_ports.tcl

# TIMING VIEW
# One corner per session, from constraints without the port drivers, which the
# model would otherwise count into every arc.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name $env(VIEW_NAME) -cell_name $env(LEVEL) $env(VIEW_OUT)
