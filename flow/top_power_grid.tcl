source flow/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 PITCH
# Every M6 strap of a tile takes at least four landings of its own net wherever
# the tile sits, so the pitch of each net is at most a quarter of the strap's
# length less one M7 strap width. It is a whole number of 0.576 um steps, which
# lie on the M7 tracks and on the 0.144 um grid.
set db [ord::get_db]
set tech_m6 [[$db getTech] findLayer M6]
set m7_width 0.544
set shortest_strap ""
foreach mterm [[$db findMaster mimo_tile] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $tech_m6} {
        set length [expr {[$box getDX] / double($units)}]
        if {$shortest_strap eq "" || $length < $shortest_strap} {
          set shortest_strap $length
        }
      }
    }
  }
}
if {$shortest_strap eq ""} {
  error "the tile has no supply pins on M6"
}
set m7_pitch [expr {min(12.0, floor(($shortest_strap - $m7_width) / 4 / 0.576) * 0.576)}]
puts [format "M7 PITCH %.3f um for tile straps of %.3f um" $m7_pitch $shortest_strap]

# TOP GRID
# Rails on M1 and M2 follow the top's rows, M5 and M6 straps serve its regions
# and stop at the tiles, M7 straps run north-south over the whole die, and M8
# and M9 form the mesh that the bumps feed.
set mesh_pitch $env(MESH_PITCH)
set mesh_width 1.6
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's via arrays between M6 and M7 and between M8 and M9 stand closer
# than its spacing rules allow, so both take a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The top's M7 straps land on the tiles' M6 supply pins.
define_pdn_grid -name tiles -macro -cells mimo_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# LANDINGS
# Each M6 supply strap of each tile is counted with the M6-M7 vias of its own
# net that sit on it.
set tech_m7 [[$db getTech] findLayer M7]
set landings {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[$via getBottomLayer] eq $tech_m6 && [$via getTopLayer] eq $tech_m7} {
        lappend vias [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
  dict set landings $net_name $vias
}

set fewest ""
set straps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "mimo_tile"} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  set orientation [$inst getOrient]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    if {[[$inst findITerm $net_name] getNet] ne [$block findNet $net_name]} {
      error "[$inst getName]/$net_name is not on $net_name"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $tech_m6} {
          continue
        }
        set x_low [expr {$origin_x + [$box xMin]}]
        set x_high [expr {$origin_x + [$box xMax]}]
        switch $orientation {
          R0 {
            set y_low [expr {$origin_y + [$box yMin]}]
            set y_high [expr {$origin_y + [$box yMax]}]
          }
          MX {
            set y_low [expr {$origin_y + $height - [$box yMax]}]
            set y_high [expr {$origin_y + $height - [$box yMin]}]
          }
          default {
            error "[$inst getName] is placed $orientation, which the landing count does not cover"
          }
        }
        set count 0
        foreach point [dict get $landings $net_name] {
          lassign $point x y
          if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            incr count
          }
        }
        if {$fewest eq "" || $count < $fewest} {
          set fewest $count
          set fewest_at "[$inst getName] $net_name y [expr {$y_low / double($units)}]"
        }
        incr straps
      }
    }
  }
}
puts "LANDINGS $straps tile straps, the fewest with $fewest M6-M7 vias at $fewest_at"
if {$fewest < 4} {
  error "a tile strap has $fewest landings, fewer than four"
}

# BUMPS
# Bumps stand in a checkerboard, each rail's 50.4 um apart in both directions
# and the other rail's between them. Each bump is a 16 um pad, which becomes a
# supply pin on every M9 strap of its net beneath it, so the grid is fed there
# and nowhere else.
set bump_pitch $env(BUMP_PITCH)
set pad 16.0
set tech_m9 [[$db getTech] findLayer M9]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set site_step [expr {$bump_pitch / 2}]
set sites_x [expr {int(($die_width - $pad) / $site_step) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set start_x [expr {($die_width - ($sites_x - 1) * $site_step) / 2}]
set start_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set straps_of {}
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $tech_m9} {
        lappend centres [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  dict set straps_of $net_name [lsort -unique $centres]
}

set bumps 0
for {set row 0} {$row < $rows} {incr row} {
  for {set site 0} {$site < $sites_x} {incr site} {
    set net_name [expr {($row + $site) % 2 ? "VSS" : "VDD"}]
    set x [expr {round(($start_x + $site * $site_step) * $units)}]
    set y [expr {round(($start_y + $row * $bump_pitch) * $units)}]
    set half [expr {round($pad / 2 * $units)}]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
      $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
      $bterm setIoType INOUT
    }
    set shapes 0
    # A pad in the outer rows reaches past the straps' ends, and its pin
    # covers only the strap metal beneath it.
    foreach strap [dict get $straps_of $net_name] {
      lassign $strap x_low x_high y_low y_high
      set pin_low [expr {max($y - $half, $y_low)}]
      set pin_high [expr {min($y + $half, $y_high)}]
      if {$x_low >= $x - $half && $x_high <= $x + $half && $pin_high > $pin_low} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $tech_m9 $x_low $pin_low $x_high $pin_high
        $bpin setPlacementStatus FIRM
        incr shapes
      }
    }
    if {!$shapes} {
      error "the bump at ([expr {$x / double($units)}], [expr {$y / double($units)}]) covers no M9 strap of $net_name"
    }
    incr bumps
  }
}
puts "BUMPS $bumps pads of $pad um, $rows rows of $sites_x"

source flow/save.tcl
