source flow/open.tcl
estimate_parasitics -placement
set report [open $env(STAGE_OUT).rpt w]

# TILE TIMING VIEW
# Without the tile's Liberty the tiles are black boxes, and every path into or
# out of them is untimed. The report says which case it is.
set tile_views {}
if {[info exists env(MACRO_LIBERTY)]} {
  set tile_views $env(MACRO_LIBERTY)
}
if {[llength $tile_views]} {
  puts $report "tile timing view: [join $tile_views { }]"
} else {
  puts $report "tile timing view: none, paths into and out of the tiles are untimed"
}

# TIMING
source flow/report_common.tcl
report_stage_timing $report $env(STAGE_OUT).paths

# The worst endpoints, one line each, with the register or port that starts
# the path, for mapping onto the plan's pipeline stages.
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set slack [expr {[$path slack] * 1e12}]
  if {$slack >= 0} {
    break
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $report [format "failing %.1f ps from %s to %s" $slack $from $to]
  incr endpoints
}
puts $report "failing endpoints listed $endpoints"

# CELLS
# The top's own cells, without taps and the tiles.
set counts [count_cells $block $units]
set tiles [dict get $counts blocks]
set cells [dict get $counts logic]
set slvt [dict get $counts slvt]
set registers [dict get $counts registers]
set area [dict get $counts logic_area]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($units * $units)}]
}
set die [$block getDieArea]
puts $report [format "outline %.3f x %.3f um" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
puts $report "tiles $tiles"
puts $report "top cells without taps $cells"
puts $report "scan flip-flops $registers"
puts $report [format "SLVT share %.1f %% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
puts $report [format "cell area %.1f um2" $area]
puts $report [format "utilization of the top's rows %.1f %%" [expr {100.0 * $area / $row_area}]]

# SCAN CHAINS
# Chains 0 to 15 run from their ports through a segment of the top's
# flip-flops and then one tile each, and chains 16 to 19 through the top's
# flip-flops alone. Each is traced through buffers and inverters, every scan
# flip-flop must lie on one chain, and every port must see the true bit.
source flow/scan_nets.tcl

set on_chains 0
for {set chain 0} {$chain < 20} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set polarity 0
  set length 0
  set tiles_on_chain 0
  while 1 {
    set found [next_on_chain $net]
    if {[llength $found] != 1} {
      error "chain $chain splits or stops after $length flip-flops: $found"
    }
    lassign [lindex $found 0] kind target inversions
    set polarity [expr {($polarity + $inversions) % 2}]
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "tile"} {
      incr tiles_on_chain
      set net [[$target findITerm scan_out] getNet]
      continue
    }
    set polarity [expr {($polarity + 1) % 2}]
    incr length
    if {$length > $registers} {
      error "chain $chain runs in a loop"
    }
    set net [[$target findITerm QN] getNet]
  }
  if {$target ne "scan_out\[$chain\]" || $polarity} {
    error "chain $chain reaches $target with polarity $polarity"
  }
  if {($chain < 16) != ($tiles_on_chain == 1)} {
    error "chain $chain holds $tiles_on_chain tiles and $length flip-flops"
  }
  incr on_chains $length
  puts $report "scan chain $chain: $length flip-flops, $tiles_on_chain tiles, true polarity"
}
if {$on_chains != $registers} {
  error "$on_chains of $registers scan flip-flops lie on the chains"
}

# SUPPLY GRID
# M8 and M9 carry no resistance in the kit's RC table, which stops the grid
# analysis, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
  puts $report "supply grid $net_name connected"
}

# CONGESTION AT THE COLUMN CUTS
# Global routing on the signal layers, then at each boundary between columns
# the horizontal tracks used and offered across the spine, read from the gcell
# in the middle of the channel, and the fullest gcell of that column.
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS)
global_route -allow_congestion -verbose -congestion_report_file $env(STAGE_OUT).congestion.rpt

set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] <= 7} {
    lappend horizontal $layer
  }
}

set tile_master [[ord::get_db] findMaster mimo_tile]
set row2_top ""
set row1_bottom ""
set column_edges {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {^u_tile_1_(\d)$} [$inst getName] -> column]} {
    set row1_bottom [$box yMin]
    dict set column_edges $column [list [$box xMin] [$box xMax]]
  } else {
    set row2_top [$box yMax]
  }
}
set cuts {}
for {set column 0} {$column < 7} {incr column} {
  lappend cuts [expr {([lindex [dict get $column_edges $column] 1] + [lindex [dict get $column_edges [expr {$column + 1}]] 0]) / 2}]
}

# Signal nets with pins on both sides of a cut, which the spine's sizing counts.
set crossing [lrepeat 7 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  for {set column 0} {$column < 7} {incr column} {
    set cut [lindex $cuts $column]
    if {$west < $cut && $east > $cut} {
      lset crossing $column [expr {[lindex $crossing $column] + 1}]
    }
  }
}

set grid_y [$grid getGridY]
puts $report "congestion: cut, nets across it, horizontal tracks used of offered across the spine by layer, share, fullest gcell"
for {set column 0} {$column < 7} {incr column} {
  set cut [lindex $cuts $column]
  set x_index [$grid getXIdx $cut]
  set used 0
  set offered 0
  set fullest 0.0
  set by_layer {}
  foreach layer $horizontal {
    set layer_used 0
    set layer_offered 0
    for {set y_index 0} {$y_index < [llength $grid_y]} {incr y_index} {
      set y [lindex $grid_y $y_index]
      if {$y < $row2_top || $y >= $row1_bottom} {
        continue
      }
      set capacity [$grid getCapacity $layer $x_index $y_index]
      set usage [$grid getUsage $layer $x_index $y_index]
      incr layer_used [expr {int($usage)}]
      incr layer_offered [expr {int($capacity)}]
      if {$capacity > 0 && $usage / $capacity > $fullest} {
        set fullest [expr {double($usage) / $capacity}]
      }
    }
    lappend by_layer "[$layer getName] $layer_used/$layer_offered"
    incr used $layer_used
    incr offered $layer_offered
  }
  puts $report [format "cut %d|%d at x %.1f um: %d nets, %d of %d tracks, %.1f %%, %s, fullest gcell %.0f %%" \
    $column [expr {$column + 1}] [expr {$cut / double($units)}] [lindex $crossing $column] $used $offered \
    [expr {100.0 * $used / $offered}] [join $by_layer ", "] [expr {100.0 * $fullest}]]
}

close $report
puts [read [open $env(STAGE_OUT).rpt]]
