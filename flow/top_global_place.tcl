source flow/open.tcl
source $env(TOOL_HOOKS)
price_workload_power

# COLUMN GROUPS
# Each column keeps its own registers and clock gates: the column window
# registers, the collection registers and the column tap registers. The pair
# sums stay in the pair's column nearer the centre and the half sums beside the
# centre cut, so gradients only move toward the centre and cross each cut once.
set pair_column {0 1 1 3 2 4 3 6}
set half_column {0 3 1 4}
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_(input_stage|output_stage|tap_broadcast)\.g_column\[(\d)\]\.} $name -> unit column]} {
    dict lappend members $column $inst
  } elseif {[regexp {^u_gradient_tree\.g_pair\[(\d)\]\.} $name -> pair]} {
    dict lappend members [dict get $pair_column $pair] $inst
  } elseif {[regexp {^u_gradient_tree\.g_half\[(\d)\]\.} $name -> half]} {
    dict lappend members [dict get $half_column $half] $inst
  }
}

# CORRELATION
# The correlation holds over a quarter of the top's cells. Spread over two
# columns, its own wide products crossed a cut by the hundred, so it is
# placed whole in one column, its logic with its registers. A gate belongs
# to the unit whose registers most of its loads lead to. The penalty's output
# registers and their shift logic stay outside, so that they can sit between
# the fence and the accumulators that they drive at the centre. Synthesis
# keeps the correlation's boundary, so its cells are named u_correlation/.
proc owner {inst} {
  global owners
  if {[dict exists $owners $inst]} {
    return [dict get $owners $inst]
  }
  dict set owners $inst ""
  set votes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [[$load getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      set unit [owner [$load getInst]]
      if {$unit ne ""} {
        dict incr votes $unit
      }
    }
  }
  set unit ""
  set most 0
  dict for {candidate count} $votes {
    if {$count > $most} {
      set unit $candidate
      set most $count
    }
  }
  dict set owners $inst $unit
  return $unit
}

set owners {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match TAPCELL* $master_name] || $master_name eq "mimo_tile"} {
    dict set owners $inst other
  } elseif {[regexp {^u_correlation[./](penalty|penalty_select)\\?\[} $name]} {
    dict set owners $inst other
  } elseif {[regexp {^u_correlation[./]} $name]} {
    dict set owners $inst correlation
  } elseif {[string match u_* $name]} {
    dict set owners $inst other
  }
}
set correlation_column $env(CORRELATION_COLUMN)
foreach inst [$block getInsts] {
  if {[owner $inst] eq "correlation"} {
    dict lappend members $correlation_column $inst
  }
}

# REGIONS
# Each group gets a fence over the full height of the spine, centred on its
# tiles' pins, and wide enough that its cells fill REGION_FILL of the rows.
# The fences are exclusive, so the rest of the spine stays open to the other
# logic and to the buffers that repair and the clock tree add later.
set tile_master [[ord::get_db] findMaster mimo_tile]
set row2_top ""
set row1_bottom ""
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {^u_tile_1_(\d)$} [$inst getName] -> column]} {
    set row1_bottom [$box yMin]
    dict set centres $column [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set row2_top [$box yMax]
  }
}
set halo [expr {round($env(TILE_HALO) * $units)}]
set row_height [expr {round(0.27 * $units)}]
set site_width [expr {round(0.054 * $units)}]
set spine_low [expr {$row2_top + $halo}]
set spine_high [expr {$row1_bottom - $halo}]

# The correlation's fence stops short of the tiles' pin edges, where the pins'
# own wires need the tracks that its dense logic would take.
set clearance [expr {round($env(CORRELATION_CLEARANCE) * $units)}]

foreach column [lsort -integer [dict keys $members]] {
  set area 0
  foreach inst [dict get $members $column] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set low $spine_low
  set high $spine_high
  set fill $env(REGION_FILL)
  if {$column == $correlation_column} {
    set fill $env(CORRELATION_FILL)
    set low [expr {$low + $clearance}]
    set high [expr {$high - $clearance}]
  }
  set rows [expr {($high - $low) / $row_height}]
  set sites [expr {int(ceil($area / double($fill * $rows * $row_height * $site_width)))}]
  set half_width [expr {($sites + 1) / 2 * $site_width}]
  set centre [expr {[dict get $centres $column] / $site_width * $site_width}]
  set region [odb::dbRegion_create $block column_$column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$centre - $half_width}] $low [expr {$centre + $half_width}] $high
  set group [odb::dbGroup_create $region column_$column]
  foreach inst [dict get $members $column] {
    $group addInst $inst
  }
  puts [format "REGION column %d: %d cells, %.1f um2, %.3f um wide over %d rows" $column \
    [llength [dict get $members $column]] [expr {$area / double($units * $units)}] \
    [expr {2.0 * $half_width / $units}] $rows]
}

# GLOBAL PLACEMENT
# Buffering against crosstalk is off from here on. No constraint asks for it,
# and with it the placer's own repair put 18,297 buffers into the top, where the
# limits need about 2,000 on the finished placement. The placer weights nets by
# timing but changes no cells: its repair on the half-spread placement put
# inverter pairs on the tiles' scan inputs, which the stitcher refuses.
skip_crosstalk_cures
global_placement -timing_driven -keep_resize_below_overflow 0 -density $env(PLACE_DENSITY)

source flow/save.tcl
