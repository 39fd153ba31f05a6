# FREE PORTS
# Ports held by case analysis in the mode, such as a scan enable, are freed
# for repair, so that the shift paths get hold repair as well.
if {[info exists env(REPAIR_FREE_PORTS)]} {
  foreach port $env(REPAIR_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
}
