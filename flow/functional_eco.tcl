source flow/open.tcl
source $env(TOOL_HOOKS)
skip_crosstalk_cures

# FROZEN LAYOUT
# Every instance of the start layout, with its cell and placement status, and
# the nets whose pins the ECO touches.
set db [ord::get_db]
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# The start layout's fill goes before any edit, so the added cells find sites.
remove_fillers
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
global_route -start_incremental

# PATCH
source $env(ECO_PATCH)

proc frozen_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the frozen layout"
  }
  return $inst
}

# An input port is taken behind its buffer, so the port keeps a single load.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is not in the frozen layout"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc patch_net {key} {
  global block
  lassign $key kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      set net [[[frozen_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$pin drives no net"
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name is not in the frozen layout"
      }
      return $net
    }
    port {
      return [port_net $name]
    }
  }
  error "unknown net key $key"
}

# Added registers become scan flip-flops of the same drive, as in the flow.
set added_insts {}
set added_registers {}
foreach entry $eco_registers {
  lassign $entry name master data siblings
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} $master -> drive vt]} {
    error "$name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH$drive$vt] $name]
  set qn [odb::dbNet_create $block ${name}_qn]
  [$inst findITerm QN] connect $qn
  lappend added_insts $inst
  lappend added_registers [list $inst $data $siblings]
}

foreach entry $eco_cells {
  lassign $entry name master connections
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  lappend added_insts $inst
  foreach connection $connections {
    lassign $connection pin key
    set net [patch_net $key]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

foreach entry $added_registers {
  lassign $entry inst data siblings
  set net [patch_net $data]
  [$inst findITerm D] connect $net
  touch $net
}

# Each changed register takes its new next state, and the logic that fed the
# old one and feeds nothing else goes.
set sweep {}
foreach entry $eco_rewired {
  lassign $entry name data
  set pin [[frozen_inst $name] findITerm D]
  set old [$pin getNet]
  $pin disconnect
  set net [patch_net $data]
  $pin connect $net
  touch $net
  touch $old
  lappend sweep $old
}
set removed {}
while {[llength $sweep]} {
  set sweep [lassign $sweep net]
  if {[$block findNet [$net getName]] eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {![$driver isOutputSignal] || [regexp {^(SDF|DFF|ICG|TAP|mimo_tile)} $master_name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      touch $input
      lappend sweep $input
    }
  }
  lappend removed [list [$inst getName] $master_name]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "ECO [llength $added_insts] instances added, [llength $removed] removed"
foreach entry $removed {
  puts "ECO removed [join $entry { }]"
}

# INITIAL PLACES
# Each added cell starts at the mean of the frozen pins that it connects to,
# then moves to the mean of all its neighbours a few times over, so chains of
# added cells spread between their ends.
proc signal_pin {iterm} {
  return [expr {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"}]
}

proc anchor_of {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "NONE"} {
      lappend points [$inst getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}

set places [dict create]
set added_names {}
foreach inst $added_insts {
  lappend added_names [$inst getName]
}
foreach inst $added_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm]} {
      lappend points {*}[anchor_of [$iterm getNet]]
    }
  }
  dict set places [$inst getName] $points
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
set all_points {}
dict for {name points} $places {
  lappend all_points {*}$points
}
set centre [mean $all_points]
set location [dict create]
dict for {name points} $places {
  dict set location $name [expr {[llength $points] ? [mean $points] : $centre}]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_insts {
    set name [$inst getName]
    set points [dict get $places $name]
    foreach iterm [$inst getITerms] {
      if {![signal_pin $iterm]} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $location $other_name]} {
          lappend points [dict get $location $other_name]
        }
      }
    }
    if {[llength $points]} {
      dict set location $name [mean $points]
    }
  }
}
foreach inst $added_insts {
  $inst setLocation {*}[dict get $location [$inst getName]]
  $inst setPlacementStatus PLACED
}

# CLOCKS AND SCAN ENABLE
# An added register joins the clock leaf and the scan enable net of the
# nearest frozen register on its clock.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaf_of [dict create]
foreach entry $added_registers {
  lassign $entry inst data siblings
  set nearest ""
  foreach sibling $siblings {
    set other [frozen_inst $sibling]
    if {$nearest eq "" || [distance $inst $other] < [distance $inst $nearest]} {
      set nearest $other
    }
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  dict set leaf_of [$inst getName] $nearest
  puts "ECO [$inst getName] on the clock leaf of [$nearest getName]"
}

# SCAN
# The added registers go into the chain as one run, ahead of the frozen
# register whose leaf the last of them joined. An even count keeps the
# polarity of every register after them, and of the chain's end.
if {[llength $added_registers] % 2} {
  error "an odd number of added registers would invert the rest of their chain"
}
set run {}
foreach entry $added_registers {
  lappend run [lindex $entry 0]
}
set next [dict get $leaf_of [[lindex $run end] getName]]
set previous [[$next findITerm SI] getNet]
touch $previous
foreach inst $run {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
[$next findITerm SI] disconnect
[$next findITerm SI] connect $previous

set listing_in [open $env(CHAIN_LISTING_IN)]
set lines [split [string trim [read $listing_in]] "\n"]
close $listing_in
set listing [open $env(STAGE_OUT).chain w]
set shift 0
set found 0
foreach line $lines {
  lassign [split $line " "] chain index name polarity
  if {$found && $chain eq $run_chain} {
    set index [expr {$index + $shift}]
  }
  if {$name eq [$next getName]} {
    set found 1
    set shift [llength $run]
    set run_chain $chain
    foreach inst $run {
      puts $listing "$chain $index [$inst getName] $polarity"
      set polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
      incr index
    }
  }
  puts $listing "$chain $index $name $polarity"
}
close $listing
if {!$found} {
  error "[$next getName] is not in the chain listing"
}
puts "ECO [llength $run] registers stitched into chain $run_chain ahead of [$next getName]"

# LEGALIZATION
# Frozen cells are locked, so only the added ones move to legal sites.
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name]} {
    $inst setPlacementStatus [lindex [dict get $frozen $name] 1]
  }
}
check_placement -verbose
global_connect

# ROUTING
# Nets with added, removed or moved pins lose their wires and are routed
# again. The rest keep theirs.
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [split $env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $env(STAGE_OUT).drc.rpt
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose
check_routed_wiring

set touched_file [open $env(STAGE_OUT).touched w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
set frozen_file [open $env(STAGE_OUT).frozen w]
puts $frozen_file [join [dict keys $frozen] "\n"]
close $frozen_file
source flow/save.tcl
write_verilog $env(STAGE_OUT).v
puts "ECO [dict size $touched] nets touched"
