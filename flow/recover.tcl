source flow/open.tcl
source $env(TOOL_HOOKS)
price_workload_power

# ROUTES
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $env(ROUTE_SIGNAL_LAYERS) $env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing
source flow/summary.tcl

# CANDIDATES
# Each cell of the data paths may take a smaller or slower twin of the same
# function: the low-Vt cell of the same size first, then smaller sizes of that
# threshold. Clock gates, clock buffers, hold cells, port buffers, ties and
# spares stay as they are.
proc cell_family {name} {
  if {[regexp {^(.*?)x[0-9p]+[a-z]*_ASAP7_75t_(L|SL)$} $name -> family threshold]} {
    return [list $family $threshold]
  }
  return {}
}

# With both corners loaded each cell has two Liberty views; the first serves.
proc lib_cell {name} {
  return [lindex [get_lib_cells $name] 0]
}

set masters {}
set seen {}
foreach lib_cell [get_lib_cells *] {
  set name [get_name $lib_cell]
  if {[get_property $lib_cell dont_use] || [dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set key [cell_family $name]
  if {[llength $key]} {
    dict lappend masters $key [list [get_property $lib_cell area] $name]
  }
}

proc twins {master_name} {
  global masters
  lassign [cell_family $master_name] family threshold
  set area [get_property [lib_cell $master_name] area]
  set found {}
  if {$threshold eq "SL" && [dict exists $masters [list $family L]]} {
    foreach item [lsort -real -index 0 -decreasing [dict get $masters [list $family L]]] {
      lassign $item twin_area twin
      if {$twin_area <= $area && [sta::equiv_cells [lib_cell $twin] [lib_cell $master_name]]} {
        lappend found $twin
      }
    }
  }
  if {![dict exists $masters [list $family $threshold]]} {
    return $found
  }
  foreach item [lsort -real -index 0 -decreasing [dict get $masters [list $family $threshold]]] {
    lassign $item twin_area twin
    if {$twin_area < $area && [sta::equiv_cells [lib_cell $twin] [lib_cell $master_name]]} {
      lappend found $twin
    }
  }
  return $found
}

proc worst_slack_at {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A cell's own pins, and the drivers of its inputs, whose other loads see a
# new input capacitance.
proc watched_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst -filter "direction != internal"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    lappend pins $pin
    if {[get_property $pin direction] eq "input"} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        lappend pins $driver
      }
    }
  }
  return $pins
}

# POWER RECOVERY
# Once setup is met, each cell with more slack than the recovery margin at the
# slow corner takes a slower twin if every path through it, and through the
# drivers of its inputs, keeps that margin. A change that lowers the worst
# slack of the layout below the margin, or below its slack before the
# recovery, is taken back too: a register's clock pin loads the tree, and
# moves many ends at once.
# Two passes let a cell go down a second step. Hold is repaired again behind
# it, since the routes of a new session read a few ps apart.
set setup_before [sta::worst_slack_cmd max]
if {$setup_before < 0} {
  puts [format "RECOVERY skipped: setup %.1f ps" [expr {$setup_before * 1e12}]]
} else {
  global_route -start_incremental
  estimate_parasitics -global_routing
  source flow/summary.tcl
  set setup_before [sta::worst_slack_cmd max]
  set margin $env(RECOVERY_MARGIN)
  set floor [expr {min($margin * 1e-12, $setup_before)}]
  set changed 0
  set original {}
  set tried 0
  set area_before $summary_area
  foreach pass {1 2} {
    foreach inst [get_cells *] {
      set name [get_name $inst]
      set master_name [get_property $inst ref_name]
      if {[regexp {^(hold|clkbuf|clkload|input|output|spare_)} $name] || [regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} $master_name]
          || ![llength [cell_family $master_name]]} {
        continue
      }
      set pins [watched_pins $inst]
      set before [worst_slack_at $pins]
      if {$before eq "" || $before <= $margin} {
        continue
      }
      incr tried
      foreach twin [twins $master_name] {
        replace_cell $inst $twin
        if {[worst_slack_at $pins] >= $margin && [sta::worst_slack_cmd max] >= $floor} {
          incr changed
          if {![dict exists $original $name]} {
            dict set original $name $master_name
          }
          break
        }
        replace_cell $inst $master_name
      }
    }
  }

  # Paths that still end below the floor, as the timer reads them once all
  # changes stand, get their changed cells back.
  set restored 0
  while {[sta::worst_slack_cmd max] < $floor} {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -group_path_count 1] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    set found 0
    foreach point [get_property $path points] {
      set inst [get_cells -of_objects [get_property $point pin]]
      set name [get_name $inst]
      if {[dict exists $original $name]} {
        replace_cell $inst [dict get $original $name]
        dict unset original $name
        incr restored
        set found 1
      }
    }
    if {!$found} {
      break
    }
  }
  estimate_parasitics -global_routing
  source flow/summary.tcl
  puts [format "RECOVERY %d of %d cells with slack took a slower twin, %d restored, area %.1f to %.1f um2" \
    [dict size $original] $tried $restored $area_before $summary_area]

  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "ELECTRICAL $electrical slew, capacitance and fanout violations after recovery"
  if {$electrical} {
    repair_design
  }
  source flow/free_ports.tcl
  repair_hold
  detailed_placement
  check_placement -verbose

  # Only the nets whose cells changed or moved are routed again, so that the
  # paths that now stand at the margin keep their wires.
  global_route -end_incremental -congestion_report_file $env(STAGE_OUT).congestion.rpt
  estimate_parasitics -global_routing
  read_sdc $env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
source flow/summary.tcl
source flow/save.tcl
