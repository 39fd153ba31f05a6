source flow/open.tcl

# SIZES
# Every distance is a whole number of 0.144 um steps, so tile origins and pins
# fall on the top's M3 and M5 tracks. Heights also step by 2.16 um, so the
# regions between the tiles hold whole rows.
proc on_grid {name value step} {
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "$name of $value um is not a multiple of $step um"
  }
  return $value
}

set db [ord::get_db]
set tile_master [$db findMaster mimo_tile]
set tile_width [expr {[$tile_master getWidth] / double($units)}]
set tile_height [expr {[$tile_master getHeight] / double($units)}]
on_grid "tile width" $tile_width 0.144
on_grid "tile height" $tile_height 2.16

set side_strip [on_grid "side strip" $env(SIDE_STRIP) 0.144]
set channel [on_grid "channel" $env(TILE_CHANNEL) 0.144]
set south_margin [on_grid "south margin" $env(SOUTH_MARGIN) 2.16]
set spine [on_grid "spine" $env(SPINE_HEIGHT) 2.16]
set north_strip [on_grid "north strip" $env(NORTH_STRIP) 2.16]
set halo [on_grid "tile halo" $env(TILE_HALO) 0.27]
set columns 8
set column_pitch [expr {$tile_width + $channel}]

# OUTLINE
set width [expr {2 * $side_strip + $columns * $tile_width + ($columns - 1) * $channel}]
set height [expr {$south_margin + 2 * $tile_height + $spine + $north_strip}]
set margin_x 0.432
set margin_y 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "OUTLINE %.3f x %.3f um, %.2f times as wide as tall" $width $height [expr {$width / $height}]]

# TILES
# Column k holds tile (1, k) north of the spine and tile (2, k) south of it.
# Row 2 is mirrored about the x axis, so both rows face the spine with their pins.
set row2_y $south_margin
set row1_y [expr {$south_margin + $tile_height + $spine}]
set tiles {}
for {set k 0} {$k < $columns} {incr k} {
  set x [expr {$side_strip + $k * $column_pitch}]
  foreach {row y orientation} [list 1 $row1_y R0 2 $row2_y MX] {
    set name u_tile_${row}_$k
    if {[$block findInst $name] eq "NULL"} {
      error "no tile instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set tile [$block findInst $name]
    $tile setPlacementStatus FIRM
    lappend tiles $tile
  }
}
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mimo_tile"} {
    incr tile_count
  }
}
if {$tile_count != [llength $tiles]} {
  error "$tile_count tiles in the netlist, [llength $tiles] placed"
}

# KEEP-OUTS
# The tiles, their halos and the channels between them hold no cells, so the
# top's logic stays in the spine, the side strips and the north strip. Rows are
# cut back to the side strips there, and placement blockages cover the same area.
set keep_out_west [expr {$side_strip - $halo}]
set keep_out_east [expr {$width - $side_strip + $halo}]
set bands [list \
  [list [expr {$margin_y}] [expr {$row2_y + $tile_height + $halo}]] \
  [list [expr {$row1_y - $halo}] [expr {$row1_y + $tile_height + $halo}]]]

proc to_units {value} {
  global units
  return [expr {round($value * $units)}]
}

foreach band $bands {
  lassign $band low high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [to_units $low] || [$box yMax] > [to_units $high]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set site_width [$site getWidth]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([to_units $keep_out_west] - $x_min) / $site_width}]
    set east_start [expr {$x_max - (($x_max - [to_units $keep_out_east]) / $site_width) * $site_width}]
    set east_sites [expr {($x_max - $east_start) / $site_width}]
    odb::dbRow_create $block ${name}_west $site $x_min $y $orientation HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_start $y $orientation HORIZONTAL $east_sites $site_width
  }
  odb::dbBlockage_create $block [to_units $keep_out_west] [to_units $low] \
    [to_units $keep_out_east] [to_units $high]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($units * $units)}]
}
puts [format "ROWS %.1f um2 for the top's own cells" $row_area]

# PINS
# Pins pair up on two layers at a step of 0.192 um, four M4 or M5 tracks and
# three M6 or M7 tracks, and each group is centred where its wires lead.
proc place_group {ports edge centre} {
  global width height block
  set step 0.192
  set pairs [expr {([llength $ports] + 1) / 2}]
  set start [expr {round(($centre - $pairs * $step / 2) / $step) * $step}]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "no port $port"
    }
    set along [expr {$start + ($index / 2) * $step}]
    set upper [expr {$index % 2}]
    switch $edge {
      west - east {
        set x [expr {$edge eq "west" ? 0.072 : $width - 0.072}]
        if {$upper} {
          place_pin -pin_name $port -layer M6 -location [list $x [expr {$along + 0.080}]] -pin_size {0.144 0.032}
        } else {
          place_pin -pin_name $port -layer M4 -location [list $x [expr {$along + 0.012}]] -pin_size {0.144 0.024}
        }
      }
      north {
        set y [expr {$height - 0.072}]
        if {$upper} {
          place_pin -pin_name $port -layer M7 -location [list [expr {$along + 0.080}] $y] -pin_size {0.032 0.144}
        } else {
          place_pin -pin_name $port -layer M5 -location [list [expr {$along + 0.012}] $y] -pin_size {0.024 0.144}
        }
      }
    }
    incr index
  }
  return $index
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Samples enter on the west edge in sample order, each sample's X bits beside
# its Y bits, across the height of the spine.
set spine_centre [expr {$row2_y + $tile_height + $spine / 2}]
set west in_vld
for {set sample 0} {$sample < 16} {incr sample} {
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend west "in_x\[[expr {12 * $sample + $bit}]\]" "in_y\[[expr {12 * $sample + $bit}]\]"
  }
}
set placed [place_group $west west $spine_centre]

# Symbols leave on the east edge in symbol order, X and Y side by side.
set east out_vld
for {set symbol 0} {$symbol < 8} {incr symbol} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend east "out_x\[[expr {16 * $symbol + $bit}]\]" "out_y\[[expr {16 * $symbol + $bit}]\]"
  }
}
incr placed [place_group $east east $spine_centre]

# Each tile's chain has its ports above its column. The top's three core
# chains each cover a third of the width and start and end at its edges, and
# the ring chain, the clocks, resets and the ring sit at the centre.
for {set k 0} {$k < $columns} {incr k} {
  set centre [expr {$side_strip + $k * $column_pitch + $tile_width / 2}]
  incr placed [place_group [list "scan_in\[$k\]" "scan_out\[$k\]" "scan_in\[[expr {8 + $k}]\]" "scan_out\[[expr {8 + $k}]\]"] north $centre]
}
for {set chain 16} {$chain < 19} {incr chain} {
  set third [expr {$chain - 16}]
  set west_end [expr {max(1.0, $third * $width / 3.0)}]
  set east_end [expr {min($width - 1.0, ($third + 1) * $width / 3.0)}]
  incr placed [place_group [list "scan_in\[$chain\]"] north $west_end]
  incr placed [place_group [list "scan_out\[$chain\]"] north [expr {$east_end - 0.4}]]
}
set centre_group [concat \
  scan_en "scan_in\[19\]" [bits ring_id 3] ring_i_vld [bits ring_i_cmd 2] [bits ring_i_addr 16] [bits ring_i_data 32] \
  ring_rst_n ring_clk clk rst_n \
  ring_o_vld [bits ring_o_cmd 2] [bits ring_o_addr 16] [bits ring_o_data 32] "scan_out\[19\]"]
incr placed [place_group $centre_group north [expr {$width / 2}]]

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "$placed of $ports ports placed"
}
puts "PINS $placed placed"

source flow/spare_pitch.tcl

source flow/save.tcl
