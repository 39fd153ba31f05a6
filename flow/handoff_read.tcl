set platform $env(PLATFORM_DIR)
set views $env(HANDOFF_DIR)
set level $env(LEVEL)
set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)

set flat [expr {[info exists env(HANDOFF_FLAT)] && $env(HANDOFF_FLAT)}]

# VIEWS
# The kit's technology and cells, the hand-off folder of the level and, for a
# level with blocks, each block's own LEF and Liberty of the same corner.
# Flat, each block is its own hand-off netlist and parasitics instead, in a
# timer that links a hierarchy and needs no LEF.
if {!$flat} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $env(BLOCK_LEFS) {
    read_lef $lef
  }
}
foreach liberty $env(LIBERTY_FILES) {
  read_liberty $liberty
}
if {$flat} {
  foreach netlist $env(BLOCK_NETLISTS) {
    read_verilog $netlist
  }
} else {
  foreach liberty $env(BLOCK_LIBERTY) {
    read_liberty $liberty
  }
}
read_verilog $views/final.v
link_design $level
read_spef $views/$level.spef
set blocks {}
foreach name $env(BLOCK_NAMES) {
  lappend blocks {*}[get_cells -filter "ref_name == $name" *]
}
if {$flat} {
  foreach block $blocks {
    read_spef -path [get_full_name $block] [lsearch -inline $env(BLOCK_PARASITICS) */[get_property $block ref_name].spef]
  }
}
read_sdc $views/$level.$mode.$corner.sdc

# STANDING ALONE
# The constraints must need nothing beyond the folder: no helper, and every
# clock propagated by the constraints themselves.
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    error "$level.$mode.$corner.sdc defines $command, so it still sources the sign-off command's helper"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "clock [get_name $clock] is not propagated by $level.$mode.$corner.sdc"
  }
}

# ANNOTATION
# Every net with a driver and a load must have parasitics. Outputs that drive
# nothing, such as unused carries, have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set counted 0
foreach line [split [string trim $annotation] \n] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    incr counted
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
  if {$net in {{} NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
if {!$counted} {
  error "unparsed annotation report: [lindex [split $annotation \n] 0]"
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets without parasitics, such as [lindex $unannotated 0]"
}

# SLACK
set report [open $env(READ_OUT).rpt w]
puts $report "level $level mode $mode corner $corner [expr {$flat ? "flat" : "on the blocks' views"}]"
foreach {side delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set failing [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "%s_ps %.3f failing %d from %s to %s" $side [expr {$worst * 1e12}] $failing \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  foreach {edge options} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options] 0]
    puts $report [format "%s_%s_ps %.3f at %s" $side $edge [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path [expr {$edge eq "inputs" ? "startpoint" : "endpoint"}]]]]
  }
}

# ACROSS THE BLOCKS' EDGES
# At a level with blocks, the worst path into and out of them, and the chain
# segments that cross each block's scan ports.
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  format %.3f [expr {[[lindex $paths 0] slack] * 1e12}]
}
if {[llength $blocks]} {
  set block_names [lmap block $blocks { get_full_name $block }]
  set block_inputs [get_pins -filter "direction == input" [lmap name $block_names { string cat $name /* }]]
  set block_outputs [get_pins -filter "direction == output" [lmap name $block_names { string cat $name /* }]]
  set into [expr {$flat ? "-through" : "-to"}]
  foreach {side delay} {setup max hold min} {
    puts $report "${side}_into_blocks_ps [worst_slack $delay $into $block_inputs]"
    puts $report "${side}_out_of_blocks_ps [worst_slack $delay -through $block_outputs]"
  }
  foreach name $block_names {
    set line "block_scan $name"
    foreach {side delay} {setup max hold min} {
      append line " ${side}_in [worst_slack $delay $into [get_pins $name/scan_in]]"
      append line " ${side}_out [worst_slack $delay -through [get_pins $name/scan_out]]"
    }
    puts $report $line
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $env(READ_OUT).paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $env(READ_OUT).paths
if {[llength $blocks]} {
  set first [lindex $block_names 0]
  report_checks -path_delay max $into [get_pins $first/scan_in] -format full_clock_expanded -digits 1 > $env(READ_OUT).scan_paths
  report_checks -path_delay min $into [get_pins $first/scan_in] -format full_clock_expanded -digits 1 >> $env(READ_OUT).scan_paths
  report_checks -path_delay max -through [get_pins $first/scan_out] -format full_clock_expanded -digits 1 >> $env(READ_OUT).scan_paths
  report_checks -path_delay min -through [get_pins $first/scan_out] -format full_clock_expanded -digits 1 >> $env(READ_OUT).scan_paths
}
