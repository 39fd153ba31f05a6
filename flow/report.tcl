source flow/open.tcl
estimate_parasitics -placement
set report [open $env(STAGE_OUT).rpt w]

# TIMING
source flow/report_common.tcl
report_stage_timing $report $env(STAGE_OUT).paths

# CELLS
# Taps and the tie cells count as cells but not as logic.
set counts [count_cells $block $units]
set logic [dict get $counts logic]
set cells [expr {$logic + [dict get $counts taps]}]
set slvt [dict get $counts slvt]
set registers [dict get $counts registers]
set area [expr {[dict get $counts logic_area] + [dict get $counts tap_area]}]

set core [$block getCoreArea]
set die [$block getDieArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($units * $units)}]
puts $report [format "outline %.3f x %.3f um" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
puts $report "cells $cells"
puts $report "cells without taps $logic"
puts $report "scan flip-flops $registers"
puts $report [format "SLVT share %.1f %% (%d cells)" [expr {100.0 * $slvt / $logic}] $slvt]
puts $report [format "cell area %.1f um2" $area]
puts $report [format "utilization %.1f %%" [expr {100.0 * $area / $core_um2}]]

# SCAN CHAIN
# The chain is traced from scan_in to scan_out through buffers and inverters.
# Every scan flip-flop must lie on it once, and the port must see the true bit.
source flow/scan_nets.tcl
set scan_flops $registers
set net [[$block findBTerm scan_in] getNet]
set polarity 0
set length 0
while 1 {
  set found [next_on_chain $net]
  if {[llength $found] != 1} {
    error "scan chain splits or stops after $length flip-flops: $found"
  }
  lassign [lindex $found 0] kind target inversions
  set polarity [expr {($polarity + $inversions) % 2}]
  if {$kind eq "port"} {
    break
  }
  set polarity [expr {($polarity + 1) % 2}]
  incr length
  if {$length > $scan_flops} {
    error "scan chain runs in a loop"
  }
  set net [[$target findITerm QN] getNet]
}
if {$target ne "scan_out" || $length != $scan_flops || $polarity} {
  error "scan chain reaches $target after $length of $scan_flops flip-flops with polarity $polarity"
}
puts $report "scan chain $length flip-flops from scan_in to scan_out, true polarity"
close $report
puts [read [open $env(STAGE_OUT).rpt]]
