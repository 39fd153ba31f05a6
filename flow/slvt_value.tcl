source flow/open.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $env(ROUTED_SPEF)
}

# SLVT BY UNIT AND WHAT IT BUYS
# The routed layout's SLVT cells by unit, the first part of each instance name,
# and the worst setup slack at SS before and after every SLVT cell takes its
# LVT twin, on the same parasitics. The swap stays in this session.
proc unit_of {name} {
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return "other"
}

set counts {}
set slvt_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict incr counts "$unit cells"
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts "$unit slvt"
    lappend slvt_cells $inst
  }
}
set total 0
set slvt 0
foreach key [lsort [dict keys $counts "* cells"]] {
  set unit [lindex $key 0]
  set cells [dict get $counts $key]
  set unit_slvt [expr {[dict exists $counts "$unit slvt"] ? [dict get $counts "$unit slvt"] : 0}]
  incr total $cells
  incr slvt $unit_slvt
  puts [format "SLVT unit %-22s %6d of %6d cells, %5.1f %%" $unit $unit_slvt $cells [expr {100.0 * $unit_slvt / $cells}]]
}
puts [format "SLVT level %d of %d cells, %.1f %%" $slvt $total [expr {100.0 * $slvt / $total}]]

set before [expr {[sta::worst_slack_cmd max] * 1e12}]
set db [ord::get_db]
set swapped 0
foreach inst $slvt_cells {
  set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
  if {$twin eq "NULL"} {
    error "no LVT twin of [[$inst getMaster] getName]"
  }
  $inst swapMaster $twin
  incr swapped
}
set after [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "SLVT value: setup at SS %.1f ps with SLVT, %.1f ps with its %d cells in LVT" $before $after $swapped]
report_checks -path_delay max -group_path_count 3 -format end
