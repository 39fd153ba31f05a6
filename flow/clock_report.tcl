source flow/flat_open.tcl
set report [open $env(FLAT_OUT).rpt w]
puts $report "corner $env(FLAT_CORNER) top parasitics $env(TOP_PARASITICS)"

# CLOCK PIN ARRIVALS
# Rising arrivals at register clock pins, midway between early and late, in ps.
# While the top's clock is ideal its own registers take it at the edge itself,
# whatever the unbuffered net would give.
proc arrival {pin side} {
  global routed
  if {!$routed && [string first / [get_full_name [$pin instance]]] < 0} {
    return 0.0
  }
  get_property $pin arrival_${side}_rise
}
proc midway {pin} {
  expr {([arrival $pin min] + [arrival $pin max]) / 2}
}
proc spread {values} {
  if {![llength $values]} {
    error "no registers to measure"
  }
  format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set tile_names [lmap tile $tiles { get_full_name $tile }]
foreach clock {clk ring_clk} {
  set top_arrivals {}
  set tile_arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set instance [get_full_name [$pin instance]]
    set slash [string first / $instance]
    if {$slash < 0} {
      lappend top_arrivals [midway $pin]
    } else {
      dict lappend tile_arrivals [string range $instance 0 $slash-1] [midway $pin]
    }
  }
  set propagated [expr {$routed ? "propagated" : "ideal"}]
  puts $report "$clock top_registers [llength $top_arrivals] $propagated min_mean_max_ps [spread $top_arrivals]"
  if {$clock ne "clk"} {
    continue
  }

  # Each tile's clock pin, and the insertion inside the tile from that pin.
  foreach name $tile_names root $tile_roots {
    set at_pin [midway $root]
    set inside [lmap arrival [dict get $tile_arrivals $name] { expr {$arrival - $at_pin} }]
    puts $report "$clock tile $name clock_pin_ps [format %.1f $at_pin] inside_min_mean_max_ps [spread $inside]"
  }
}

# SKEW ACROSS THE TILES' EDGES
# For the worst paths between registers into and out of each tile, the
# capturing register's clock arrival less the launching register's: at the
# early and late edges as each check takes them, with the derates and without
# the credit for a common clock path, and midway between early and late. Clock
# gates are left out.
proc skew {paths delay} {
  set checked {}
  set midway {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
      continue
    }
    set launch [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
    set capture [get_pins -of_objects [$end instance] -filter "is_register_clock == 1"]
    if {[llength $launch] != 1 || [llength $capture] != 1} {
      continue
    }
    if {$delay eq "max"} {
      lappend checked [expr {[arrival $capture min] - [arrival $launch max]}]
    } else {
      lappend checked [expr {[arrival $capture max] - [arrival $launch min]}]
    }
    lappend midway [expr {[midway $capture] - [midway $launch]}]
  }
  if {![llength $checked]} {
    return "none none none none"
  }
  format "%.1f %.1f %.1f %.1f" [tcl::mathfunc::min {*}$checked] [tcl::mathfunc::max {*}$checked] \
    [tcl::mathfunc::min {*}$midway] [tcl::mathfunc::max {*}$midway]
}
set register_clocks [all_registers -clock_pins -edge_triggered]
set register_inputs [all_registers -data_pins -edge_triggered]
foreach name $tile_names {
  set inputs [get_pins -filter "direction == input" $name/*]
  set outputs [get_pins -filter "direction == output" $name/*]
  foreach {side delay} {setup max hold min} {
    set into [find_timing_paths -path_delay $delay -from $register_clocks -through $inputs \
      -group_path_count 200 -endpoint_path_count 1]
    set out [find_timing_paths -path_delay $delay -through $outputs -to $register_inputs \
      -group_path_count 200 -endpoint_path_count 1]
    puts $report "skew $name $side into_checked_midway_ps [skew $into $delay] out_checked_midway_ps [skew $out $delay]"
  }
}
close $report
