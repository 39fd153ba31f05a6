source flow/open.tcl
source $env(TOOL_HOOKS)

# CONNECTIONS
# One pin a line: instance, pin and the net that it moves to, all in the
# database's form of the names. The fields are split on blanks, never read as
# a Tcl list, so that escaped brackets stay as they are.
set connections {}
set connection_file [open $env(ECO_CONNECTIONS)]
set line_number 0
while {[gets $connection_file line] >= 0} {
  incr line_number
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $fields] == 0} {
    continue
  }
  if {[llength $fields] != 3} {
    error "$env(ECO_CONNECTIONS) line $line_number: expected <instance> <pin> <net>, read '$line'"
  }
  lappend connections $fields
}
close $connection_file
if {[llength $connections] == 0} {
  error "$env(ECO_CONNECTIONS) names no connection"
}

# SPARES
set spares [dict create]
set listing [open $env(SPARE_LISTING)]
foreach line [split [read $listing] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "cell"} {
    dict set spares [lindex $fields 2] 1
  }
}
close $listing

# A tie net is driven by a cell without signal inputs.
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs 0
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs == 0} {
      return 1
    }
  }
  return 0
}

proc net_label {net} {
  return [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
}

# CHECKS
# Every pin is named once and exists. A spare's pin must be open or tied, so
# that no pin already taken by logic is moved by mistake.
set failures {}
set seen [dict create]
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  if {[dict exists $seen "$inst_name/$pin_name"]} {
    lappend failures "$inst_name/$pin_name is named twice"
    continue
  }
  dict set seen "$inst_name/$pin_name" 1
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    lappend failures "no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    lappend failures "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    continue
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND ANALOG}} {
    lappend failures "$inst_name/$pin_name is a [[$iterm getMTerm] getSigType] pin"
    continue
  }
  set net [$iterm getNet]
  if {[dict exists $spares $inst_name]} {
    if {$net ne "NULL" && ![tie_net $net]} {
      lappend failures "spare pin $inst_name/$pin_name is already on [$net getName]"
    }
  } elseif {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    lappend failures "$inst_name/$pin_name is on the [$net getSigType] net [$net getName]"
  }
}
foreach failure $failures {
  puts "METAL ECO ERROR $failure"
}
if {[llength $failures]} {
  error "[llength $failures] faults in $env(ECO_CONNECTIONS)"
}

# FROZEN CELLS
proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}
set cells_before [cell_record]

# WIRING RECORD
# A net's wiring as the database holds it, in the codes and values of its
# wire or in the boxes of a special net.
proc wiring {net} {
  set words {}
  if {[$net isSpecial]} {
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend words [$via getName] [$box getViaXY]
        } else {
          lappend words [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$box getWireShapeType]
        }
      }
    }
    return $words
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend words [$wire getOpcode $index] [$wire getData $index]
    }
  }
  return $words
}
set wiring_before [dict create]
foreach net [$block getNets] {
  dict set wiring_before [$net getName] [wiring $net]
}

# RECONNECTION
# Every net that loses or gains a pin is touched and routed again. Spares are
# dont_touch, which odb enforces on connect, so the flag is lifted for the
# edit alone.
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
global_route -start_incremental

set touched [dict create]
set created {}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  dict set touched $net_name 1

  set dont_touch [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend dont_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $dont_touch 0]
  $net setDoNotTouch [lindex $dont_touch 1]
  if {$old ne "NULL"} {
    $old setDoNotTouch [lindex $dont_touch 2]
  }
  puts "METAL ECO $inst_name/$pin_name: [net_label $old] -> $net_name"
}
foreach net_name $created {
  puts "METAL ECO created net $net_name"
}

# One driver at most on every touched net, a port counted as one.
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    }
  }
  if {[llength $drivers] > 1} {
    lappend failures "$net_name has [llength $drivers] drivers: [join $drivers {, }]"
  }
}
foreach failure $failures {
  puts "METAL ECO ERROR $failure"
}
if {[llength $failures]} {
  error "the connections leave [llength $failures] nets with more than one driver"
}

# ROUTING
# Only the touched nets lose their wires. Fillers and taps stay, so every
# layer below the wires keeps its shapes.
dict for {net_name flag} $touched {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# HELD NETS
# The detailed router moves the wires of nets beside those that it routes,
# FIXED and dont_touch ones too. For the route, every other net is therefore
# made special, with its shapes copied as special wires, which the router
# keeps clear of and leaves as they are. Its own wire is put aside meanwhile.
# Nets with a non-default rule stay ordinary, because the router keeps their
# wider spacing only from ordinary nets. The check after the route tells if
# it moved one of them.
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
  }
  $net setSpecial
  lappend held [list $net $wire $special_wire]
}
puts "METAL ECO [llength $held] nets held for the route"

lassign [split $env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
file delete $env(STAGE_OUT).drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $env(STAGE_OUT).drc.rpt -verbose 1
if {![file exists $env(STAGE_OUT).drc.rpt] || [file size $env(STAGE_OUT).drc.rpt] > 0} {
  error "the detailed router left violations, listed in $env(STAGE_OUT).drc.rpt"
}

foreach item $held {
  lassign $item net wire special_wire
  odb::dbSWire_destroy $special_wire
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

# CHECKS OF THE ROUTE
# The router checks the whole layout once more, now that the held nets are
# ordinary ones again.
file delete $env(STAGE_OUT).check.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -check_only \
  -output_drc $env(STAGE_OUT).check.rpt -verbose 1
if {![file exists $env(STAGE_OUT).check.rpt] || [file size $env(STAGE_OUT).check.rpt] > 0} {
  error "the layout has router violations, listed in $env(STAGE_OUT).check.rpt"
}
set wiring_faults [check_routed_wiring]
if {$wiring_faults != 0} {
  error "$wiring_faults wiring faults"
}

# Every net that the connections leave alone keeps its wiring exactly.
set rewired {}
dict for {net_name words} $wiring_before {
  if {[dict exists $touched $net_name]} {
    continue
  }
  if {[wiring [$block findNet $net_name]] ne $words} {
    lappend rewired $net_name
  }
}
foreach net_name [lrange $rewired 0 19] {
  puts "METAL ECO ERROR the wiring of $net_name changed"
}
if {[llength $rewired]} {
  error "[llength $rewired] nets that the connections do not touch were wired anew"
}

# The router must not have added, removed, resized or moved a cell.
set cells_after [cell_record]
set changed {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend changed "$name changed from {$record} to {[dict get $cells_after $name]}"
  }
}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added ([lindex $record 0])"
  }
}
foreach change [lrange $changed 0 19] {
  puts "METAL ECO ERROR $change"
}
if {[llength $changed]} {
  error "[llength $changed] cells changed in a metal-only ECO"
}

# OUTPUTS
set touched_file [open $env(STAGE_OUT).touched w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
source flow/save.tcl
write_verilog $env(STAGE_OUT).v
puts "METAL ECO [llength $connections] pins reconnected, [dict size $touched] nets touched,\
  [llength $created] nets created"
