source flow/open.tcl
estimate_parasitics -placement
set report [open $env(STAGE_OUT).rpt w]

# TIMING
# Slow corner with the SDC's derates and uncertainty, clocks still ideal.
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $env(STAGE_OUT).paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $env(STAGE_OUT).paths
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]
puts $report [format "setup WNS %.1f ps" [expr {min(0.0, $wns) * 1e12}]]
puts $report [format "setup worst slack %.1f ps" [expr {$wns * 1e12}]]
puts $report [format "setup TNS %.1f ps" [expr {$tns * 1e12}]]
puts $report [format "hold worst slack %.1f ps" [expr {$whs * 1e12}]]

# CELLS
# Taps and the tie cells count as cells but not as logic.
set cells 0
set logic 0
set slvt 0
set area 0.0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr registers
  }
}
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
