source flow/open.tcl

# OUTLINE
# The core holds the netlist at the starting utilization once every flip-flop
# has its scan twin, so the area is counted with SDFH in place of DFFHQN.
set cell_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH$drive$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

# Widths step by 0.432 um and heights by 2.16 um, so the outline sits on the
# top's 0.144 um track grid, on whole sites and on an even number of rows.
set utilization $env(UTILIZATION)
set aspect $env(ASPECT)
set margin_x 0.432
set margin_y 0.54
if {[info exists env(OUTLINE)] && $env(OUTLINE) ne ""} {
  lassign $env(OUTLINE) width height
} else {
  set core_area [expr {$cell_area / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set width [expr {round(($core_width + 2 * $margin_x) / 0.432) * 0.432}]
  set height [expr {round(($core_width * $aspect + 2 * $margin_y) / 2.16) * 2.16}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($units * $units)}]
puts [format "OUTLINE %.3f x %.3f um, cells %.1f um2 with scan, utilization %.1f %%" \
  $width $height $cell_area [expr {100.0 * $cell_area / $core_um2}]]

# PINS
# Every pin faces the spine on the south edge, in the level's data-flow order
# from west to east, alternating M3 and M5 on tracks that the top shares.
set pin_order $env(PIN_ORDER)
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set ports [lsort -dictionary $ports]
set ordered {}
foreach pattern $pin_order {
  foreach port $ports {
    if {[string match $pattern $port] && $port ni $ordered} {
      lappend ordered $port
    }
  }
}
set missing {}
foreach port $ports {
  if {$port ni $ordered} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "ports without a place in the pin order: $missing"
}

# Pins pair up on one M3 and one M5 track per step. A step of 0.288 um is
# used where it fits and 0.144 um otherwise.
set pairs [expr {([llength $ordered] + 1) / 2}]
set step 0.288
if {$pairs * $step > $width - 2.0} {
  set step 0.144
}
if {$pairs * $step > $width - 2.0} {
  error "[llength $ordered] pins do not fit on a south edge of $width um"
}
set start [expr {round(($width - $pairs * $step) / 2 / 0.144) * 0.144}]
set index 0
foreach port $ordered {
  set pair [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {$start + $pair * $step + 0.009}]
    place_pin -pin_name $port -layer M3 -location [list $x 0.072] -pin_size {0.018 0.144}
  } else {
    set x [expr {$start + $pair * $step + 0.012 + 0.048}]
    place_pin -pin_name $port -layer M5 -location [list $x 0.072] -pin_size {0.024 0.144}
  }
  incr index
}
puts "PINS [llength $ordered] on the south edge at a step of $step um"

source flow/spare_pitch.tcl

source flow/save.tcl
