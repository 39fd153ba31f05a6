source flow/flat_open.tcl
set report [open $env(FLAT_OUT).rpt w]
puts $report "view $env(FLAT_VIEW) corner $env(FLAT_CORNER) mode $env(FLAT_MODE) top parasitics $env(TOP_PARASITICS)"

# ANNOTATION
# Every net that loads its driver and switches must have parasitics. Dangling
# outputs, nets held by case analysis and ideal clock nets need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [lmap load [get_pins -quiet -of_objects $net -filter "direction == input"] { get_full_name $load }]
  if {![llength $loads]} {
    continue
  }
  set load [get_pins [lindex $loads 0]]
  if {[sta::pin_sim_logic_value $load] in {0 1}} {
    continue
  }
  if {!$routed && [get_property $load is_clock]} {
    continue
  }
  lappend missing $name
  if {[llength $missing] >= 1000} {
    break
  }
}
puts $report "unannotated [llength $missing] [lrange $missing 0 9]"

# SLACK
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $env(FLAT_OUT).paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $env(FLAT_OUT).paths
foreach {side delay} {setup max hold min} {
  puts $report [format "%s_wns_ps %.1f" $side [expr {min(0.0, [sta::worst_slack_cmd $delay]) * 1e12}]]
  puts $report [format "%s_worst_slack_ps %.1f" $side [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
  puts $report [format "%s_tns_ps %.1f" $side [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]]
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  puts $report "${side}_failing_endpoints $failing"
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts $report [format "%s_worst %.1f %s %s" $side [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
# ACROSS THE TILES' EDGES
# The worst path into the tiles, out of them and, flat, inside them.
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}
set tile_names [lmap tile $tiles { get_full_name $tile }]
set tile_inputs [get_pins -filter "direction == input" [lmap name $tile_names { string cat $name /* }]]
set tile_outputs [get_pins -filter "direction == output" [lmap name $tile_names { string cat $name /* }]]
foreach {side delay} {setup max hold min} {
  if {$flat} {
    puts $report "${side}_into_tiles_ps [worst_slack $delay -through $tile_inputs]"
    set tile_cells [get_cells [lmap name $tile_names { string cat $name /* }]]
    puts $report "${side}_inside_tiles_ps [worst_slack $delay -from $tile_cells -to $tile_cells]"
  } else {
    puts $report "${side}_into_tiles_ps [worst_slack $delay -to $tile_inputs]"
  }
  puts $report "${side}_out_of_tiles_ps [worst_slack $delay -through $tile_outputs]"
}

# SCAN PORTS OF EACH TILE
# The chain segments that cross each tile's edge, into its scan_in from the
# top's segment and out of its scan_out.
foreach tile $tile_names {
  set line "tile_scan $tile"
  foreach {side delay} {setup max hold min} {
    set scan_in [get_pins $tile/scan_in]
    set into [expr {$flat ? [worst_slack $delay -through $scan_in] : [worst_slack $delay -to $scan_in]}]
    append line " ${side}_in $into ${side}_out [worst_slack $delay -through [get_pins $tile/scan_out]]"
  }
  puts $report $line
}
if {[dict size $tile_insertion]} {
  puts $report "tile_insertion_ps [format %.1f [tcl::mathfunc::max {*}[dict values $tile_insertion]]]"
}
close $report
