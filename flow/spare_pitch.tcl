# SPARE GRID
# The spare groups start from a grid over the core. Its pitches are whole
# sites and whole row pairs, and the coarsest grid wins that keeps every point
# of the core within reach (Manhattan) of a grid point, the squarest among
# equals. The groups' own spread and their snapping to free rows take the
# rest of SPARE_TARGET.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_pair [expr {2 * [[$first_row getSite] getHeight]}]
set reach [expr {($env(SPARE_TARGET) - $env(SPARE_SPREAD)) * $units}]
set best {}
for {set columns 1} {$columns <= 100} {incr columns} {
  set pitch_x [expr {int(ceil([$core dx] / double($columns) / $site_width)) * $site_width}]
  if {$pitch_x / 2.0 >= $reach} {
    continue
  }
  set rows [expr {max(1, int(ceil([$core dy] / (2.0 * ($reach - $pitch_x / 2.0)))))}]
  set pitch_y [expr {int(ceil([$core dy] / double($rows) / $row_pair)) * $row_pair}]
  while {$pitch_x / 2.0 + $pitch_y / 2.0 > $reach} {
    incr rows
    set pitch_y [expr {int(ceil([$core dy] / double($rows) / $row_pair)) * $row_pair}]
  }
  set count [expr {$columns * $rows}]
  set ratio [expr {max($pitch_x, $pitch_y) / double(min($pitch_x, $pitch_y))}]
  if {![llength $best] || $count < [lindex $best 0] || ($count == [lindex $best 0] && $ratio < [lindex $best 5])} {
    set best [list $count $pitch_x $pitch_y $columns $rows $ratio]
  }
}
lassign $best count pitch_x pitch_y columns rows
odb::dbIntProperty_create $block spare_pitch_x $pitch_x
odb::dbIntProperty_create $block spare_pitch_y $pitch_y
puts [format "SPARE GRID %d x %d points, pitch %.3f x %.3f um, reach %.1f um" \
  $columns $rows [expr {$pitch_x / double($units)}] [expr {$pitch_y / double($units)}] [expr {$reach / double($units)}]]
