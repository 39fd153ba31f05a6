# STAGE SUMMARY
# Worst slacks over all corners in the session, and the cells without taps and fill.
set summary_cells 0
set summary_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr summary_cells
  set summary_area [expr {$summary_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
puts [format "SUMMARY setup %.1f ps, TNS %.1f ps, hold %.1f ps, cells %d, area %.1f um2" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $summary_cells $summary_area]
