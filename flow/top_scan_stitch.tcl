source flow/open.tcl

# CLOCK DOMAINS
# Each scan flip-flop belongs to the clock port that its clock pin traces back
# to, through clock gates and buffers.
proc flops_of_clock {port} {
  global block
  set flops {}
  set net [[$block findBTerm $port] getNet]
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

set core_flops [flops_of_clock clk]
set ring_flops [flops_of_clock ring_clk]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_flops} {
  error "[llength $core_flops] clk and [llength $ring_flops] ring_clk flip-flops of $scan_flops scan flip-flops"
}
puts "DOMAINS [llength $core_flops] clk and [llength $ring_flops] ring_clk flip-flops"

source flow/scan_nets.tcl

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend ports $chain
  }
}
set ports [lsort -integer $ports]

# TILE CHAINS
# The tile's own listing gives its chain, which every top chain through a tile
# repeats. The RTL wires each tile's scan_in to a port of its own; the tile
# leaves that net here, together with the buffers that placement put on it, so
# that a segment of the top's flip-flops can go ahead of it.
set tile_chain {}
set file [open $env(MACRO_CHAINS)]
foreach line [split [string trim [read $file]] "\n"] {
  if {![regexp {(\S+) (true|inverted)$} $line -> name polarity]} {
    error "$env(MACRO_CHAINS): unreadable line: $line"
  }
  lappend tile_chain [list $name $polarity]
}
close $file
if {![llength $tile_chain]} {
  error "$env(MACRO_CHAINS) lists no flip-flops"
}

set tiles {}
foreach inst [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] {
  set pin [$inst findITerm scan_in]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "[$inst getName]/scan_in has no pin shape"
  }
  set net [$pin getNet]
  $pin disconnect
  set net [drop_unread $net]
  set port [expr {$net eq "NULL" ? "" : [lindex [$net getBTerms] 0]}]
  if {$port eq "" || ![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
    error "[$inst getName]/scan_in is not fed by a scan input port"
  }
  dict set tiles $chain [list $inst $pin $pin_x $pin_y]
}
set free_chains [lrange [lmap chain $ports { expr {[dict exists $tiles $chain] ? [continue] : $chain} }] 0 end-1]
set ring_chain [lindex $ports end]
if {[dict exists $tiles $ring_chain] || ![llength $free_chains]} {
  error "scan ports $ports leave no chain for the ring_clk flip-flops or none for the top's clk flip-flops"
}

# BALANCE
# Every clk chain should come near the mean length of the clk chains. Each tile
# chain gets a segment of the top's flip-flops ahead of the tile that fills it
# up to that mean, and the rest of the top's flip-flops fill the free chains.
set tile_count [dict size $tiles]
set tile_length [llength $tile_chain]
set clk_total [expr {[llength $core_flops] + $tile_count * $tile_length}]
set clk_chains [expr {$tile_count + [llength $free_chains]}]
set share [expr {($clk_total + $clk_chains - 1) / $clk_chains}]
set segment [expr {max(0, min($share - $tile_length, [llength $core_flops] / max(1, $tile_count)))}]
puts [format "BALANCE %d clk flip-flops on %d chains, mean %.1f, %d of the top's ahead of each tile" \
  $clk_total $clk_chains [expr {double($clk_total) / $clk_chains}] $segment]

# CHAIN ORDER
# A chain runs from west to east through vertical bands, up one band and down
# the next.
set band [expr {round(4.32 * $units)}]

proc band_order {flops} {
  global band
  set keys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keys [list $column $along [$inst getName] $inst]
  }
  set sorted [lsort -command {apply {{a b} {
    foreach i {0 1} {
      set order [expr {[lindex $a $i] - [lindex $b $i]}]
      if {$order} { return $order }
    }
    string compare [lindex $a 2] [lindex $b 2]
  }}} $keys]
  return [lmap key $sorted { lindex $key 3 }]
}

proc distance {inst x y} {
  lassign [$inst getLocation] flop_x flop_y
  expr {abs($flop_x - $x) + abs($flop_y - $y)}
}

# SEGMENTS AHEAD OF THE TILES
# The tiles take turns at the free flip-flop nearest to their scan_in pin, so
# that tiles facing each other across the spine split the registers between
# them. A segment runs through its bands towards the pin.
set taken {}
set nearest {}
set next_candidate {}
dict for {chain tile} $tiles {
  lassign $tile inst pin x y
  set by_distance [lsort -integer -index 0 [lmap flop $core_flops { list [distance $flop $x $y] $flop }]]
  dict set nearest $chain [lmap item $by_distance { lindex $item 1 }]
  dict set next_candidate $chain 0
  dict set segments $chain {}
}
for {set round 0} {$round < $segment} {incr round} {
  foreach chain [lsort -integer [dict keys $tiles]] {
    set candidates [dict get $nearest $chain]
    set position [dict get $next_candidate $chain]
    while {[dict exists $taken [lindex $candidates $position]]} {
      incr position
    }
    set flop [lindex $candidates $position]
    dict set taken $flop 1
    dict set next_candidate $chain [expr {$position + 1}]
    dict lappend segments $chain $flop
  }
}

set chains {}
dict for {chain tile} $tiles {
  lassign $tile inst pin x y
  set members [band_order [dict get $segments $chain]]
  if {[llength $members] && [distance [lindex $members 0] $x $y] < [distance [lindex $members end] $x $y]} {
    set members [lreverse $members]
  }
  dict set chains $chain $members
}

# NORTH STRIP FIRST
# The reset synchronizers sit in the north strip, beside the scan ports and
# across the upper row of tiles from the spine. A chain takes its north strip
# flip-flops first, nearest to its scan input, so that it crosses the row once,
# from the last of them, and never loads a spine register with a link there.
set north_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] tile_x tile_y
    set north_edge [expr {max($north_edge, $tile_y + [[$inst getMaster] getHeight])}]
  }
}
proc north_first {chain members} {
  global block north_edge
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found port_x port_y
  set north {}
  set south {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$y >= $north_edge} {
      lappend north [list [expr {abs($x - $port_x)}] $inst]
    } else {
      lappend south $inst
    }
  }
  set north [lmap item [lsort -integer -index 0 $north] { lindex $item 1 }]
  return [concat $north $south]
}

# FREE CHAINS
# The remaining clk flip-flops split west to east into equal parts, one for
# each free chain, and the ring_clk flip-flops form the last chain.
set by_x [lsort -integer -index 0 [lmap inst $core_flops {
  expr {[dict exists $taken $inst] ? [continue] : [list [lindex [$inst getLocation] 0] $inst]}
}]]
set parts [llength $free_chains]
for {set part 0} {$part < $parts} {incr part} {
  set first [expr {$part * [llength $by_x] / $parts}]
  set last [expr {($part + 1) * [llength $by_x] / $parts - 1}]
  set members [lmap item [lrange $by_x $first $last] { lindex $item 1 }]
  set chain [lindex $free_chains $part]
  dict set chains $chain [north_first $chain [band_order $members]]
}
dict set chains $ring_chain [north_first $ring_chain [band_order $ring_flops]]

# STITCH
# SDFH shows the complement of SI on QN, so each stage inverts the bit that it
# shifts. No chain, and no segment ahead of a tile, ends on a synchronizer's
# first stage. A buffer, or an inverter after an odd number of stages, drives
# each tile's scan_in and each chain's scan_out with the true bit. The RTL ties
# the top's own scan outputs low: each port takes a net of its own, and the tie
# goes once it drives nothing.
set db [ord::get_db]
proc true_bit_driver {name members input output} {
  global block db
  set master [$db findMaster [expr {[llength $members] % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
  set cell [odb::dbInst_create $block $master $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  lassign [[lindex $members end] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# A segment ahead of a tile must not end on a flip-flop that also feeds that
# tile. The tile's timing view takes its inputs as independent, and two of
# them would then carry the output of one register.
proc ends_well {inst tile} {
  if {[string match *first_stage* [$inst getName]]} {
    return 0
  }
  set queue [list [[$inst findITerm QN] getNet]]
  while {$tile ne "" && [llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $tile} {
        return 0
      }
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return 1
}

set listing [open $env(STAGE_OUT).chain w]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  if {![llength $members] && ![dict exists $tiles $chain]} {
    error "chain $chain has no flip-flops"
  }
  set tile [expr {[dict exists $tiles $chain] ? [lindex [dict get $tiles $chain] 0] : ""}]
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {[ends_well [lindex $members $last] $tile]} {
      break
    }
  }
  if {[llength $members] && $last < 0} {
    error "no flip-flop of chain $chain can end it"
  }
  set members [concat [lreplace $members $last $last] [lrange $members $last $last]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set index 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
    incr index
    puts $listing "$chain $index [$inst getName] [expr {$index % 2 ? {inverted} : {true}}]"
  }
  set ending [expr {[llength $members] % 2 ? {odd, inverter} : {even, buffer}}]

  if {[dict exists $tiles $chain]} {
    lassign [dict get $tiles $chain] tile pin
    if {[llength $members]} {
      set tile_net [odb::dbNet_create $block scan_in_tile_$chain]
      true_bit_driver scan_in_driver_$chain $members $previous $tile_net
      $pin connect $tile_net
    } else {
      $pin connect $previous
    }
    foreach entry $tile_chain {
      incr index
      puts $listing "$chain $index [$tile getName]/[lindex $entry 0] [lindex $entry 1]"
    }
    puts "CHAIN $chain [llength $members] flip-flops from scan_in\[$chain\] to [$tile getName], $ending ahead of the tile, $index in all"
    continue
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  $scan_out disconnect
  drop_unread $net
  set scan_out_net [odb::dbNet_create $block scan_out_chain_$chain]
  $scan_out connect $scan_out_net
  true_bit_driver scan_out_driver_$chain $members $previous $scan_out_net
  puts "CHAIN $chain [llength $members] flip-flops from scan_in\[$chain\] to scan_out\[$chain\], $ending at the end"
}
close $listing
global_connect

source flow/save.tcl
