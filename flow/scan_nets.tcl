# FEEDS
# Removes the buffers and the tie that drive a net which nothing reads any
# more, and returns the first net up the path that something still reads.
proc drop_unread {net} {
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
      return $net
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set next [[$driver findITerm A] getNet]
    } elseif {[string match TIE* $master_name]} {
      set next NULL
    } else {
      error "[$net getName] is driven by [$driver getName], a $master_name, not by a buffer or a tie cell"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  return NULL
}

# CHAIN TRACING
# The loads that a chain net reaches through buffers and inverters: scan
# flip-flops by their SI pin, blocks by their scan_in and scan output ports,
# each with the number of inversions on the way.
proc next_on_chain {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in"} {
        lappend found [list tile $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[string match INV* $master_name]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}
