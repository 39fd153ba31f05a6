set platform $env(PLATFORM_DIR)
set views $env(HANDOFF_DIR)
set level $env(LEVEL)
set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)

# VIEWS
# The kit's technology and cells, the hand-off folder of the level and, for a
# level with blocks, each block's own LEF and Liberty of the same corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $env(BLOCK_LEFS) {
  read_lef $lef
}
foreach liberty $env(LIBERTY_FILES) {
  read_liberty $liberty
}
foreach liberty $env(BLOCK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $views/final.v
link_design $level
read_spef $views/$level.spef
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
puts $report "level $level mode $mode corner $corner"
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
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $env(READ_OUT).paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $env(READ_OUT).paths
