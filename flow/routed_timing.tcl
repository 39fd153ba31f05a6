source flow/open.tcl

# ROUTER'S EXTRACTION
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set router [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]

# SIGN-OFF'S EXTRACTION
foreach corner {slow fast} {
  read_spef -corner $corner $env(ROUTED_SPEF)
}
set signoff [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]

set mode $env(ROUTED_MODE)
foreach extraction {router signoff} {
  lassign [set $extraction] setup hold
  puts [format "ROUTED %s %s extraction: setup %.1f ps, hold %.1f ps" $mode $extraction [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
