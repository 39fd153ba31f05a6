# SPARE CELLS
# Groups of unused cells for later metal-only fixes, inserted once the logic
# has its global placement. Every input of a group is tied low by the group's
# own tie cell and every output is left open, so no spare joins a scan chain,
# a clock tree or a timing path. Spares are placed FIRM, and all but the
# flip-flops are dont_touch: the tree builder stops on a dont_touch flip-flop.
set db [ord::get_db]
set core [$block getCoreArea]
set pitch_x [[odb::dbIntProperty_find $block spare_pitch_x] getValue]
set pitch_y [[odb::dbIntProperty_find $block spare_pitch_y] getValue]
set reach [expr {($env(SPARE_TARGET) - $env(SPARE_SPREAD)) * $units}]

# GROUP CONTENTS
set group_masters {}
foreach item $env(SPARE_MIX) {
  lassign [split $item :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend group_masters $master
  }
}
set tie_master [$db findMaster $env(SPARE_TIE)]
set group_area 0.0
foreach master [concat $group_masters [list $tie_master]] {
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

# OWN LOGIC
# Cell centres as global placement left them, and the control registers.
set own {}
set control {}
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend own [list $x $y]
  set own_area [expr {$own_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  foreach pattern $env(SPARE_CONTROL) {
    if {[string match $pattern [$inst getName]]} {
      lappend control [list $x $y]
      break
    }
  }
}
set budget [expr {int($env(SPARE_AREA) / 100.0 * $own_area / $group_area)}]

proc nearest {points x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# A grid point serves the cells nearest to it, and moves into their bounding
# box, so that a point over a tile lands at the edge of the logic beside it.
proc grid_anchors {cells step_x step_y} {
  set core $::core
  set points {}
  for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
    for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
      lappend points [list $x $y]
    }
  }
  set served [dict create]
  foreach cell $cells {
    lassign $cell x y
    set index [lindex [nearest $points $x $y] 0]
    if {[dict exists $served $index]} {
      lassign [dict get $served $index] count x0 y0 x1 y1
      dict set served $index [list [incr count] [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
        [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
      dict set served $index [list 1 $x $y $x $y]
    }
  }
  set anchors {}
  dict for {index box} $served {
    lassign [lindex $points $index] x y
    lassign $box count x0 y0 x1 y1
    lappend anchors [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}] $count]
  }
  return [lsort -integer -decreasing -index 2 $anchors]
}

# GRID GROUPS
# A grid point that lands beside another at the edge of the logic is dropped
# where every cell that it serves lies within reach of the others, the least
# served first.
set points [dict create]
set id 0
foreach anchor [lsort -integer -index 2 [grid_anchors $own $pitch_x $pitch_y]] {
  dict set points [incr id] [lrange $anchor 0 1]
}
proc nearest_point {points x y} {
  set best {}
  set best_distance 0
  dict for {id point} $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $id
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set served [dict create]
foreach cell $own {
  dict lappend served [lindex [nearest_point $points {*}$cell] 0] $cell
}
set pruned 0
foreach id [dict keys $points] {
  set others [dict remove $points $id]
  if {![dict size $others]} {
    break
  }
  set cells [expr {[dict exists $served $id] ? [dict get $served $id] : {}}]
  set moves [dict create]
  set covered 1
  foreach cell $cells {
    lassign [nearest_point $others {*}$cell] other distance
    if {$distance > $reach} {
      set covered 0
      break
    }
    dict lappend moves $other $cell
  }
  if {$covered} {
    set points $others
    dict unset served $id
    dict for {other moved} $moves {
      dict lappend served $other {*}$moved
    }
    incr pruned
  }
}
# FREE ROOM
# Each row keeps the spans taken by fixed cells, blocks and blockages.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
proc take {x0 y0 x1 y1} {
  foreach entry $::rows {
    lassign $entry row_y0 row_y1 row_x0 row_x1 row
    if {$row_y0 < $y1 && $row_y1 > $y0 && $row_x0 < $x1 && $row_x1 > $x0} {
      dict lappend ::taken $row [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free start nearest to x for a run of the given width in a row, or -1.
proc free_start {entry x width} {
  lassign $entry y0 y1 row_x0 row_x1 row
  set site [[$row getSite] getWidth]
  set spans {}
  if {[dict exists $::taken $row]} {
    set spans [lsort -integer -index 0 [dict get $::taken $row]]
  }
  set best -1
  set best_distance 0
  set start $row_x0
  foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
    lassign $span span_x0 span_x1
    set gap_end [expr {min($span_x0, $row_x1)}]
    if {$gap_end - $start >= $width} {
      set want [expr {min(max($x - $width / 2, $start), $gap_end - $width)}]
      set want [expr {$row_x0 + int(ceil(($want - $row_x0) / double($site))) * $site}]
      if {$want + $width <= $gap_end} {
        set distance [expr {abs($want + $width / 2 - $x)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $want
          set best_distance $distance
        }
      }
    }
    set start [expr {max($start, $span_x1)}]
  }
  return $best
}

# GROUPS
# A group fills three runs of about equal width, its tie cell first, each in
# another row, where the free room lies nearest to the anchor. The listing
# gives the group at the mean of its spares' centres.
set listing [open $env(SPARE_LISTING) w]
puts $listing "# spare groups of $env(LEVEL), written after global placement"
set members [concat [list $tie_master] $group_masters]
set total 0
foreach master $members {
  incr total [$master getWidth]
}
set runs {}
set run {}
set run_width 0
foreach master $members {
  lappend run $master
  incr run_width [$master getWidth]
  if {$run_width >= $total / 3.0 && [llength $runs] < 2} {
    lappend runs [list $run_width $run]
    set run {}
    set run_width 0
  }
}
if {[llength $run]} {
  lappend runs [list $run_width $run]
}
set centres {}
set counts [dict create grid 0 coverage 0 control 0]
set spare_area 0.0

proc place_group {x y kind} {
  global block units rows taken listing runs tie_master centres counts spare_area
  set group g[llength $centres]
  dict incr counts $kind
  set tie_net [odb::dbNet_create $block spare_${group}_tie_lo]
  set member 0
  set used {}
  set sum_x 0.0
  set sum_y 0.0
  set placed_cells 0
  set lines {}
  foreach run $runs {
    lassign $run run_width masters
    set best {}
    foreach entry $rows {
      lassign $entry row_y0 row_y1
      set row_distance [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
      if {$row_y0 in $used || ([llength $best] && $row_distance >= [lindex $best 0])} {
        continue
      }
      set start [free_start $entry $x $run_width]
      if {$start < 0} {
        continue
      }
      set distance [expr {$row_distance + abs($start + $run_width / 2 - $x)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $start $entry]
      }
    }
    if {![llength $best]} {
      error "no room for spare group $group near ([expr {$x / double($units)}], [expr {$y / double($units)}])"
    }
    lassign $best distance start entry
    lassign $entry row_y0 row_y1 row_x0 row_x1 row
    lappend used $row_y0
    foreach master $masters {
      if {$master eq $tie_master} {
        set name spare_${group}_tie
      } else {
        set name spare_${group}_[incr member]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $start $row_y0
      $inst setPlacementStatus FIRM
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
      if {$master eq $tie_master} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          }
        }
        lappend lines "tie $group $name [$master getName] $start $row_y0 [$inst getOrient] [$tie_net getName]"
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        lappend lines "cell $group $name [$master getName] $start $row_y0 [$inst getOrient]"
        set centre_x [expr {$start + [$master getWidth] / 2}]
        set centre_y [expr {($row_y0 + $row_y1) / 2}]
        set sum_x [expr {$sum_x + $centre_x}]
        set sum_y [expr {$sum_y + $centre_y}]
        if {!$placed_cells} {
          set box [list $centre_x $centre_y $centre_x $centre_y]
        }
        lassign $box box_x0 box_y0 box_x1 box_y1
        set box [list [expr {min($box_x0, $centre_x)}] [expr {min($box_y0, $centre_y)}] \
          [expr {max($box_x1, $centre_x)}] [expr {max($box_y1, $centre_y)}]]
        incr placed_cells
      }
      if {![string match SDF* [$master getName]]} {
        $inst setDoNotTouch 1
      }
      dict lappend taken $row [list $start [expr {$start + [$master getWidth]}]]
      incr start [$master getWidth]
    }
  }
  $tie_net setDoNotTouch 1
  lappend centres $box
  puts $listing [format "group %s %s %.3f %.3f" $group $kind [expr {$sum_x / $placed_cells / $units}] \
    [expr {$sum_y / $placed_cells / $units}]]
  puts $listing [join $lines "\n"]
  return $box
}

# The distance from a point to a placed group is that to its farthest spare,
# bounded by the box of their centres.
proc farthest {boxes x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

foreach point [dict values $points] {
  place_group {*}$point grid
}

# COVERAGE GROUPS
# Where a cell still lies beyond the reach of every placed group, a group goes
# to the farthest such cell.
while 1 {
  set worst 0
  set worst_cell {}
  foreach cell $own {
    set distance [lindex [farthest $centres {*}$cell] 1]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $cell
    }
  }
  if {$worst <= $reach} {
    break
  }
  set before [lindex [farthest $centres {*}$worst_cell] 1]
  set box [place_group {*}$worst_cell coverage]
  if {[lindex [farthest [list $box] {*}$worst_cell] 1] >= $before} {
    error "no spare group lands nearer than [expr {$before / double($units)}] um to ([join $worst_cell ", "])"
  }
}

# CONTROL GROUPS
# The ring node, the configuration, the accumulators and the update take
# further groups on a grid of half the pitch, where their registers are most
# numerous, until the spares reach SPARE_AREA percent of the own cell area.
set spacing [expr {($pitch_x + $pitch_y) / 4}]
foreach anchor [grid_anchors $control [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]] {
  if {[llength $centres] >= $budget || [lindex $anchor 2] < $env(SPARE_CONTROL_MIN)} {
    break
  }
  lassign $anchor x y
  if {[lindex [farthest $centres $x $y] 1] >= $spacing} {
    place_group $x $y control
  }
}
set index [llength $centres]
close $listing
global_connect

puts [format "SPARES %d grid points pruned" $pruned]
puts [format "SPARES %d groups (grid %d, coverage %d, control %d), %d cells, %.1f um2, %.2f%% of %.1f um2 of own cells" \
  $index [dict get $counts grid] [dict get $counts coverage] [dict get $counts control] \
  [expr {$index * ([llength $group_masters] + 1)}] $spare_area [expr {100.0 * $spare_area / $own_area}] $own_area]
