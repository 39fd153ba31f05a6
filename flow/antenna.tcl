source flow/open.tcl

# ANTENNAS
# The router cures what it finds as it routes. What the check still finds on
# the finished wires is bridged on a higher layer and checked once more.
lassign [split $env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
set violations [check_antennas -report_file $env(STAGE_OUT).antenna.rpt]
if {$violations} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas -output_drc $env(STAGE_OUT).drc.rpt
  set violations [check_antennas -report_file $env(STAGE_OUT).antenna.rpt]
}
puts "ANTENNA $violations violations"
if {$violations} {
  error "$violations antenna violations remain"
}

source flow/save.tcl
