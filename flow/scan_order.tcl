# SCAN ORDER BY CLOCK LEAF
# Once the tree stands, each run of a chain's flip-flops is taken leaf buffer
# by leaf buffer, so that most links join two registers of one leaf and need
# no hold delay. The leaves keep the order of the stitched chain, and each run
# keeps its first net and its last flip-flop, which the stitch chose to end
# the run well. A run ends at a block or at a link that a buffer drives.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no driver on the clock of [$inst getName]"
}

proc leaf_order {run} {
  set ranks {}
  set members {}
  set index 0
  foreach inst $run {
    set leaf [clock_leaf $inst]
    dict lappend ranks $leaf $index
    dict lappend members $leaf $inst
    incr index
  }
  set leaves {}
  dict for {leaf indices} $ranks {
    lappend leaves [list [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}] $leaf]
  }

  # Within a leaf the chain goes each time to the nearest register left,
  # starting from where the last leaf ended.
  lassign [[lindex $run 0] getLocation] x y
  set order {}
  foreach leaf [lsort -real -index 0 $leaves] {
    set left [dict get $members [lindex $leaf 1]]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set position 0
      foreach inst $left {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }
  return $order
}

proc links_directly {from to} {
  set net [[$from findITerm QN] getNet]
  return [expr {$net ne "NULL" && $net eq [[$to findITerm SI] getNet]}]
}

# Listing lines give the chain, when there are several, then the index, the
# register and its polarity. A name that is no instance of the level, but has
# a slash, belongs to a block: the correlation's own registers are named
# u_correlation/ too, since synthesis keeps its boundary.
set listing_lines {}
set file [open $env(CHAIN_LISTING_IN)]
foreach line [split [string trim [read $file]] "\n"] {
  lappend listing_lines $line
}
close $file

set runs {}
set run {}
set run_chain ""
set entries {}
foreach line $listing_lines {
  set fields [split $line " "]
  set chain [expr {[llength $fields] == 4 ? [lindex $fields 0] : 0}]
  set name [lindex $fields end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" && ![string match */* $name]} {
    error "$name of the chain listing is not in the layout"
  }
  lappend entries [list $chain $inst]
  if {$inst eq "NULL" || $chain ne $run_chain || ([llength $run] && ![links_directly [lindex $run end] $inst])} {
    if {[llength $run] > 2} {
      lappend runs $run
    }
    set run {}
  }
  set run_chain $chain
  if {$inst ne "NULL"} {
    lappend run $inst
  }
}
if {[llength $run] > 2} {
  lappend runs $run
}

# RESTITCH
set moved 0
set renamed {}
foreach run $runs {
  set last [lindex $run end]
  set order [concat [leaf_order [lrange $run 0 end-1]] [list $last]]
  set previous [[[lindex $run 0] findITerm SI] getNet]
  foreach inst $run {
    [$inst findITerm SI] disconnect
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  foreach old $run new $order {
    dict set renamed $old $new
    if {$old ne $new} {
      incr moved
    }
  }
}

set links 0
set same_leaf 0
set listing [open $env(STAGE_OUT).chain w]
set previous_inst NULL
foreach line $listing_lines entry $entries {
  lassign $entry chain inst
  set fields [split $line " "]
  if {$inst ne "NULL" && [dict exists $renamed $inst]} {
    set inst [dict get $renamed $inst]
    set fields [lreplace $fields end-1 end-1 [$inst getName]]
  }
  if {$inst ne "NULL" && $previous_inst ne "NULL" && [links_directly $previous_inst $inst]} {
    incr links
    if {[clock_leaf $previous_inst] eq [clock_leaf $inst]} {
      incr same_leaf
    }
  }
  set previous_inst $inst
  puts $listing [join $fields " "]
}
close $listing
puts "SCAN ORDER [llength $runs] runs, $moved flip-flops moved, $same_leaf of $links direct links within one leaf"
