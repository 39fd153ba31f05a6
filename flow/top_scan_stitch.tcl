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

# CHAIN ORDER
# A chain runs from west to east through vertical bands, up one band and down
# the next, so it starts below its scan_in port and ends below its scan_out port.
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

# The clk flip-flops split into thirds from west to east, one for each of the
# chains 16 to 18, and the ring_clk flip-flops form chain 19.
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]]
set third [expr {([llength $by_x] + 2) / 3}]
set chains {}
for {set part 0} {$part < 3} {incr part} {
  set members [lmap item [lrange $by_x [expr {$part * $third}] [expr {($part + 1) * $third - 1}]] { lindex $item 1 }]
  dict set chains [expr {16 + $part}] [band_order $members]
}
dict set chains 19 [band_order $ring_flops]

# STITCH
# SDFH shows the complement of SI on QN, so each stage inverts the bit that it
# shifts. A chain must not end on a synchronizer's first stage. The RTL ties the
# top's scan outputs low: each port takes a net of its own, the tie goes once it
# drives nothing, and a buffer, or an inverter after an odd number of stages,
# drives the port with the chain's true bit.
set db [ord::get_db]
set listing [open $env(STAGE_OUT).chain w]
dict for {chain members} $chains {
  if {![llength $members]} {
    error "chain $chain has no flip-flops"
  }
  if {[string match *first_stage* [[lindex $members end] getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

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

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  $scan_out disconnect
  while {$net ne "NULL"} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match BUF* $master_name]} {
      set next [[$driver findITerm A] getNet]
    } elseif {[string match TIE* $master_name]} {
      set next NULL
    } else {
      error "scan_out\[$chain\] was driven by [$driver getName], a $master_name, not by a tie cell"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  set scan_out_net [odb::dbNet_create $block scan_out_chain_$chain]
  $scan_out connect $scan_out_net
  set out_master [$db findMaster [expr {[llength $members] % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
  set out_cell [odb::dbInst_create $block $out_master scan_out_driver_$chain]
  [$out_cell findITerm A] connect $previous
  [$out_cell findITerm Y] connect $scan_out_net
  lassign [[lindex $members end] getLocation] x y
  $out_cell setLocation $x $y
  $out_cell setPlacementStatus PLACED
  puts "CHAIN $chain [llength $members] flip-flops from scan_in\[$chain\] to scan_out\[$chain\], [expr {[llength $members] % 2 ? {odd, inverter} : {even, buffer}}] at the end"
}
close $listing
global_connect

source flow/save.tcl
