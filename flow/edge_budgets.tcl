source flow/flat_open.tcl

# TILE EDGE ARRIVALS
# In the flat top at one corner and mode, the hold-side figures that a tile's
# -min port budgets stand for, each counted as the tile's constraints count it:
# from the early clock arrival at the tile's own registers.
# - An input's figure is the earliest arrival of its data at the tile's pin,
#   less that clock arrival: the -min input delay that the pin sees.
# - An output's figure is the -min output delay that gives the tile alone the
#   hold slack that the flat top has through the pin: the flat slack, plus the
#   hold uncertainty that both count, less the pin's arrival from the clock.
# One line per tile pin, and the worst figure of each port group.
if {!$flat} {
  error "edge budgets read the flat top only"
}
if {!$routed} {
  error "edge budgets need the routed top, with its tree"
}
set constraints [read [set sdc [open $env(SDC_FILE)]]]
close $sdc
if {![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks clk\]} $constraints -> uncertainty]} {
  error "no hold uncertainty of clk in $env(SDC_FILE)"
}

proc ps {value} {
  if {![string is double -strict $value]} {
    error "no timing figure: '$value'"
  }
  return $value
}

# Early clock arrival at each tile's edge-triggered registers, averaged.
# The spare flip-flops' clock pins are tied, take no clock and stay out of
# the tiles' mean arrival.
set clock_early {}
set unclocked 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [get_full_name [$pin instance]]
  set slash [string first / $instance]
  if {$slash > 0} {
    set arrival [ps [get_property $pin arrival_min_rise]]
    if {abs($arrival) > 1e6} {
      if {![string match spare_* [string range $instance $slash+1 end]]} {
        error "$instance has no clock arrival"
      }
      incr unclocked
      continue
    }
    dict lappend clock_early [string range $instance 0 $slash-1] $arrival
  }
}
puts "EDGE $unclocked spare flip-flops in the tiles left out of the clock arrival"


set out [open $env(FLAT_OUT).txt w]
puts $out "# corner $env(FLAT_CORNER) mode $env(FLAT_MODE) hold uncertainty $uncertainty"
puts $out "# tile pin direction figure_ps arrival_ps slack_ps"
foreach tile $tiles {
  set name [get_full_name $tile]
  set arrivals [dict get $clock_early $name]
  if {[llength $arrivals] < 1000} {
    error "$name has [llength $arrivals] register clock pins"
  }
  set clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    set values {}
    foreach edge {rise fall} {
      set value [get_property $pin arrival_min_$edge]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend values $value
      }
    }
    set direction [get_property $pin direction]
    if {![llength $values]} {
      # A pin that no timed path crosses in this mode, such as one held by case analysis.
      puts $out "$name $port $direction untimed"
      continue
    }
    set arrival [expr {[tcl::mathfunc::min {*}$values] - $clock}]
    if {$direction eq "input"} {
      puts $out [format "%s %s input %.1f %.1f -" $name $port $arrival $arrival]
    } else {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts $out "$name $port output unconstrained"
        continue
      }
      set figure [expr {$slack + $uncertainty - $arrival}]
      puts $out [format "%s %s output %.1f %.1f %.1f" $name $port $figure $arrival $slack]
    }
  }
}
close $out
