# TIMING
# Slow corner with the SDC's derates and uncertainty, clocks still ideal.
proc report_stage_timing {report paths} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set whs [sta::worst_slack_cmd min]
  puts $report [format "setup WNS %.1f ps" [expr {min(0.0, $wns) * 1e12}]]
  puts $report [format "setup worst slack %.1f ps" [expr {$wns * 1e12}]]
  puts $report [format "setup TNS %.1f ps" [expr {$tns * 1e12}]]
  puts $report [format "hold worst slack %.1f ps" [expr {$whs * 1e12}]]
}

# CELLS
# Counts of the placed cells by kind, with the hardened blocks and the tap
# cells apart from the logic.
proc count_cells {block units} {
  set counts [dict create blocks 0 taps 0 logic 0 slvt 0 registers 0 logic_area 0.0 tap_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
      dict incr counts blocks
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    } else {
      dict incr counts logic
      dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
      if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
      }
      # Spare flip-flops, named spare_* by the spare stage, join no chain.
      if {[string match SDFH* $name] && ![string match spare_* [$inst getName]]} {
        dict incr counts registers
      }
    }
  }
  return $counts
}
