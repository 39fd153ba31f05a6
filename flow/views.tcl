source flow/open.tcl
source flow/free_ports.tcl

# TIMING VIEW
# One corner per session, from constraints without the port drivers, which the
# model would otherwise count into every arc, and on the parasitics that the
# sign-off times, not the router's own extraction.
read_spef $env(VIEW_SPEF)
write_timing_model -library_name $env(VIEW_NAME) -cell_name $env(LEVEL) $env(VIEW_OUT)
