source flow/open.tcl

# SPARE GROUPS
# The listing gives each group's cells and tie cell. A spare is free while
# every input pin sits on its group's tie net and its output drives nothing.
set spare_group [dict create]
set group_tie [dict create]
set listing [open $env(SPARE_LISTING)]
while {[gets $listing line] >= 0} {
  set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
  switch [lindex $fields 0] {
    cell { dict set spare_group [lindex $fields 2] [lindex $fields 1] }
    tie { dict set group_tie [lindex $fields 1] [lindex $fields 7] }
  }
}
close $listing
if {[dict size $spare_group] == 0} {
  error "no spare cells in $env(SPARE_LISTING)"
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

proc spare_free {inst} {
  set tie [dict get $::group_tie [dict get $::spare_group [$inst getName]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach name [dict keys $spare_group] {
  set inst [find_inst $name]
  if {[spare_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# NETS OF THE FROZEN TOP
# A net reference of the ECO's file becomes a net of the layout and the place
# of the frozen pin that stands for it: its driver, or the pin named.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  error "net [$net getName] has no driver"
}

proc frozen_net {reference} {
  if {[string match pin:* $reference]} {
    lassign [split [string range $reference 4 end] /] name pin
    set iterm [find_iterm $name $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "pin $name/$pin is on no net"
    }
    return [list [$iterm getNet] [center [$iterm getInst]]]
  }
  if {[string match port:* $reference]} {
    set bterm [$::block findBTerm [string range $reference 5 end]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no input port [string range $reference 5 end]"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return [list $net [driver_place $net]]
  }
  set net [$::block findNet [db_name $reference]]
  if {$net eq "NULL"} {
    error "no net $reference in the layout"
  }
  return [list $net [driver_place $net]]
}

proc frozen_cell {reference} {
  if {[string match driver:* $reference]} {
    lassign [split [string range $reference 7 end] /] name pin
    set net [[find_iterm $name $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        return [$iterm getInst]
      }
    }
    error "no cell drives $name/$pin"
  }
  return [find_inst $reference]
}

# A pin that moves must carry the net that the file names, or a copy of it
# through buffers.
proc carries {net name} {
  while {[$net getName] ne $name} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[is_output $iterm] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$source eq "NULL"} {
      return 0
    }
    set net $source
  }
  return 1
}

# THE ECO'S CELLS
set cells {}
set moves {}
set checks {}
set new_nets [dict create]
set file [open $env(ECO_SPARES)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split [regsub -all {\s+} $line " "] " "]
  switch [lindex $fields 0] {
    cell {
      lappend cells [dict create name [lindex $fields 1] type [lindex $fields 2] joined "" rtl "" scan "" \
        pins [lrange $fields 3 end]]
    }
    register {
      set pins {}
      set scan ""
      foreach pair [lrange $fields 5 end] {
        if {[string match scan=* $pair]} {
          set scan [string range $pair 5 end]
        } else {
          lappend pins $pair
        }
      }
      lappend cells [dict create name [lindex $fields 1] type [lindex $fields 2] joined [lindex $fields 3] \
        rtl [lindex $fields 4] pins $pins scan $scan]
      dict set new_nets [lindex $fields 4] 1
    }
    move {
      lappend moves [lrange $fields 1 end]
    }
    check {
      lappend checks [lrange $fields 1 end]
    }
    default {
      error "unknown line in $env(ECO_SPARES): $line"
    }
  }
}
close $file

# A net that the file names for a register's output, or its complement, must
# carry it in the routed layout, whose repairs may have turned inverter pairs
# around since synthesis.
proc polarity {net register} {
  set inverted 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst getName] eq [db_name $register] && [[$driver getMTerm] getName] eq "QN"} {
      return [expr {$inverted ? "not" : "same"}]
    }
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

foreach check $checks {
  lassign $check name expected register
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name in the layout"
  }
  set found [polarity $net $register]
  if {$found ne $expected} {
    error "net $name is [expr {$found eq "" ? "not a copy of" : "$found as"}] $register, the file expects $expected"
  }
}

# Nets named eco2_* and nets named after a register of the patched RTL are new.
proc new_net {reference} {
  return [expr {[string match eco2_* $reference] || [dict exists $::new_nets $reference]}]
}

# Every net reference is resolved before any pin moves.
set net_of [dict create]
set place_of [dict create]
foreach cell $cells {
  foreach pair [dict get $cell pins] {
    lassign [split $pair =] pin reference
    if {$reference eq "" || [dict exists $net_of $reference] || [new_net $reference]} {
      continue
    }
    lassign [frozen_net $reference] net place
    dict set net_of $reference [$net getName]
    dict set place_of $reference $place
  }
}

# PLACES
# Each cell goes to the nearest free spare of its type from the mean place of
# what it connects to: frozen pins, the register that it joins, and the
# ECO's cells that already have a spare. Cells with nothing placed yet wait
# for the next round.
set spare_of [dict create]
set spare_place [dict create]
set distance_of [dict create]
set target_of [dict create]
set waiting $cells
while {[llength $waiting]} {
  set next {}
  foreach cell $waiting {
    set points {}
    if {[dict get $cell joined] ne ""} {
      lappend points [center [find_inst [dict get $cell joined]]]
    }
    foreach pair [dict get $cell pins] {
      lassign [split $pair =] pin reference
      if {[dict exists $place_of $reference]} {
        lappend points [dict get $place_of $reference]
      }
      foreach other $cells {
        if {[dict exists $spare_of [dict get $other name]]} {
          foreach other_pair [dict get $other pins] {
            if {[lindex [split $other_pair =] 1] eq $reference} {
              lappend points [dict get $spare_place [dict get $other name]]
              break
            }
          }
        }
      }
    }
    foreach pair [dict get $cell pins] {
      lassign [split $pair =] pin reference
      if {$pin in {Y QN}} {
        foreach move $moves {
          if {[lindex $move 2] eq $reference} {
            lappend points [center [frozen_cell [lindex $move 0]]]
          }
        }
      }
    }
    if {![llength $points]} {
      lappend next $cell
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / [llength $points]}]
      set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    set type [dict get $cell type]
    if {![dict exists $free $type] || ![llength [dict get $free $type]]} {
      error "no free spare $type is left for [dict get $cell name]"
    }
    set best ""
    foreach inst [dict get $free $type] {
      lassign [center $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    dict set spare_of [dict get $cell name] $best
    dict set spare_place [dict get $cell name] [center $best]
    dict set distance_of [dict get $cell name] [expr {$best_distance / $units}]
    dict set target_of [dict get $cell name] [list [expr {$x / $units}] [expr {$y / $units}]]
  }
  if {[llength $next] == [llength $waiting]} {
    error "no place to start from for [join [lmap cell $next {dict get $cell name}] ", "]"
  }
  set waiting $next
}

# The start's chain listing, in which a new flip-flop goes ahead of the
# register that follows the one it joins.
set listing [open $env(CHAIN_LISTING_IN)]
set entries {}
while {[gets $listing line] >= 0} {
  lappend entries [split [regsub -all {\s+} [string trim $line] " "] " "]
}
close $listing

proc follower {joined} {
  set index [lsearch -exact -index 2 $::entries [db_name $joined]]
  if {$index < 0} {
    error "$joined is in no chain of $::env(CHAIN_LISTING_IN)"
  }
  set next [lindex $::entries [expr {$index + 1}]]
  if {$next eq "" || [lindex $next 0] ne [lindex $::entries $index 0]} {
    error "$joined ends its chain, so nothing follows it"
  }
  return [[$::block findInst [lindex $next 2]] findITerm SI]
}

# CONNECTIONS
# A line for each pin that the stage moves: spare inputs off their tie net,
# spare outputs onto new nets, a joined register's clock, scan enable and
# chain, and the frozen pins that the file moves.
set connections [open $env(ECO_CONNECTIONS) w]
set assignment [open $env(ECO_ASSIGNMENT) w]
puts $assignment "# cell type spare group distance_um target_x_um target_y_um joined rtl"
proc connect {inst pin net} {
  puts $::connections "[$inst getName] $pin $net"
}

set chain_inserts {}
foreach cell $cells {
  set name [dict get $cell name]
  set inst [dict get $spare_of $name]
  foreach pair [dict get $cell pins] {
    lassign [split $pair =] pin reference
    if {[$inst findITerm $pin] eq "NULL"} {
      error "[dict get $cell type] has no pin $pin"
    }
    connect $inst $pin [expr {[new_net $reference] ? [db_name $reference] : [dict get $net_of $reference]}]
  }
  set joined [dict get $cell joined]
  if {$joined ne ""} {
    set register [find_inst $joined]
    foreach pin {CLK SE} {
      connect $inst $pin [[[$register findITerm $pin] getNet] getName]
    }
    # The new flip-flop takes the scan input of the register that follows the
    # joined one, hold buffers included, and feeds that register's scan input.
    set follower [follower $joined]
    set scan_in [$follower getNet]
    set data_out ""
    set scan_out ""
    foreach pair [dict get $cell pins] {
      if {[string match QN=* $pair]} {
        set data_out [string range $pair 3 end]
      }
    }
    # A register may feed the chain through an inverter of the file's, so that
    # the chain keeps its polarity after it.
    if {[dict get $cell scan] ne ""} {
      set scan_out [dict get $cell scan]
      set inverter ""
      foreach other $cells {
        if {[string match INV* [dict get $other type]] && "A=$data_out" in [dict get $other pins] \
            && "Y=$scan_out" in [dict get $other pins]} {
          set inverter $other
        }
      }
      if {$inverter eq ""} {
        error "[dict get $cell name]: no inverter of the file takes $data_out to $scan_out"
      }
    }
    connect $inst SI [$scan_in getName]
    connect [$follower getInst] SI [db_name [expr {$scan_out eq "" ? $data_out : $scan_out}]]
    lappend chain_inserts [list $joined [$inst getName] [expr {$scan_out ne ""}]]
  }
  lassign [dict get $target_of $name] x y
  set rtl [dict get $cell rtl]
  puts $assignment [format "%s %s %s %s %.1f %.1f %.1f %s %s" $name [dict get $cell type] [$inst getName] \
    [dict get $spare_group [$inst getName]] [dict get $distance_of $name] $x $y [expr {$joined eq "" ? "-" : $joined}] \
    [expr {$rtl eq "" ? "-" : $rtl}]]
}

foreach move $moves {
  lassign $move reference pin net was
  set inst [frozen_cell $reference]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no connected pin $pin on [$inst getName]"
  }
  if {$was ne "" && ![carries [$iterm getNet] [string range $was 4 end]]} {
    error "pin $pin of [$inst getName] does not carry [string range $was 4 end]"
  }
  connect $inst $pin [expr {[new_net $net] ? [db_name $net] : $net}]
}
close $connections
close $assignment

# SCAN CHAINS
# The start's chain listing with each new flip-flop after the register that
# it joins. Every flip-flop inverts, so the polarity of all that follows in
# that chain turns over, unless the new flip-flop feeds the chain through an
# inverter.
foreach insert $chain_inserts {
  lassign $insert joined spare restored
  set index [lsearch -exact -index 2 $entries [db_name $joined]]
  if {$index < 0} {
    error "$joined is in no chain of $env(CHAIN_LISTING_IN)"
  }
  lassign [lindex $entries $index] chain position polarity
  set polarity [lindex [lindex $entries $index] 3]
  set flipped [dict get {true inverted inverted true} $polarity]
  set entries [linsert $entries [expr {$index + 1}] [list $chain 0 $spare $flipped]]
  for {set later [expr {$index + 2}]} {!$restored && $later < [llength $entries] && [lindex $entries $later 0] == $chain} {incr later} {
    lset entries $later 3 [dict get {true inverted inverted true} [lindex $entries $later 3]]
  }
}
set listing [open $env(CHAIN_LISTING_OUT) w]
set last_chain ""
foreach entry $entries {
  lassign $entry chain - name polarity
  if {$chain ne $last_chain} {
    set position 0
    set last_chain $chain
  }
  puts $listing "$chain [incr position] $name $polarity"
}
close $listing
puts "SPARE ASSIGN [llength $cells] cells on spares, [llength $moves] frozen pins moved, [llength $checks] nets checked"
