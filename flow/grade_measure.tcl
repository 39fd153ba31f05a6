source flow/open.tcl

# MEASURE A PLACED STAGE
# The figures that a clock target is planned from, at the slow corner with the
# constraints' derates and uncertainty, on wires estimated from placement:
# - STAGE_OUT.endpoints: every timed endpoint with its setup slack, one line
#   each, which scripts/grade_measure.py sums by unit;
# - STAGE_OUT.worst: the twenty worst paths, one to an endpoint, with each input
#   pin on its own line, so that the script can part wire from cell delay
#   (twenty in each path group, of which the script keeps the twenty worst).
estimate_parasitics -placement

set endpoints $env(STAGE_OUT).endpoints
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end -digits 1 > $endpoints
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {input_pin} -digits 1 > $env(STAGE_OUT).worst
puts [format "MEASURE setup worst slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
