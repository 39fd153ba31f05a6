# LIBRARIES OF THE CORNER
foreach liberty $env(LIBERTY_FILES) {
  read_liberty $liberty
}

# NETLISTS
# Flat, the tile's final netlist stands in every copy. Against the abstract,
# the tile is its timing view at the same corner, as in the top's own runs.
set flat [expr {$env(FLAT_VIEW) eq "flat"}]
if {$flat} {
  read_verilog $env(TILE_NETLIST)
  read_verilog $env(TOP_NETLIST)
  link_design -hier $env(LEVEL)
} else {
  read_liberty $env(TILE_LIBERTY)
  read_verilog $env(TOP_NETLIST)
  link_design $env(LEVEL)
}
set tiles [get_cells -filter "ref_name == mimo_tile" *]
if {[llength $tiles] != 16} {
  error "[llength $tiles] tiles in $env(TOP_NETLIST), not 16"
}

# PARASITICS
# The top's own parasitics, extracted or estimated, and each tile's extracted
# parasitics placed at its instance.
read_spef $env(TOP_SPEF)
if {$flat} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $env(TILE_SPEF)
  }
}

# CONSTRAINTS
# A routed top has its tree, and the constraints then propagate every clock.
set routed [expr {$env(TOP_PARASITICS) eq "extracted"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC_FILE)

# UNBUILT TOP TREE
# Before its tree is built the top's clock is ideal, as in its own runs, but
# each tile's own tree is built. Propagating the clock from its port would count
# the unbuffered top net, 200 ps at the slow corner. Each tile's root buffer
# therefore takes a clock of its own, generated from clk, propagated through the
# tile. The top's tree is meant to clock each tile early by its insertion, as
# the tile's views assume, so each such clock starts early by the mean insertion
# of its tile's registers, midway between early and late as the constraints
# count a mean arrival. The tile's registers then centre on the edge of the
# top's registers, with the tile's own skew kept.
set tile_roots {}
if {$flat} {
  foreach tile $tiles {
    set roots [get_pins -of_objects [get_nets [get_full_name $tile]/clk] -filter "direction == input"]
    if {[llength $roots] != 1} {
      error "[get_full_name $tile]/clk reaches [llength $roots] pins, not one root buffer"
    }
    lappend tile_roots {*}$roots
  }
}
set tile_insertion {}
if {$flat && !$routed} {
  set tile_clocks {}
  foreach tile $tiles root $tile_roots {
    set name clk_[get_full_name $tile]
    create_generated_clock -name $name -source [get_ports clk] -divide_by 1 $root
    lappend tile_clocks $name
  }
  set_propagated_clock [get_clocks $tile_clocks]
  # The unbuffered top net gives the roots a slew of over 400 ps, so they take
  # the slew that a built tree gives instead.
  set_assigned_transition -rise -fall $env(TILE_CLOCK_SLEW) $tile_roots
  # The tile clocks take the uncertainty that the constraints give clk.
  set constraints [read [set sdc [open $env(SDC_FILE)]]]
  close $sdc
  foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty -$side (\\S+) \\\[get_clocks clk\\\]" $constraints -> uncertainty]} {
      error "no $side uncertainty of clk in $env(SDC_FILE)"
    }
    set_clock_uncertainty -$side $uncertainty [get_clocks $tile_clocks]
  }
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set instance [get_full_name [$pin instance]]
    set slash [string first / $instance]
    if {$slash > 0} {
      set midway [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      dict lappend tile_insertion [string range $instance 0 $slash-1] $midway
    }
  }
  foreach tile $tiles name $tile_clocks {
    set arrivals [dict get $tile_insertion [get_full_name $tile]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set tile_insertion [get_full_name $tile] $mean
    set_clock_latency -source [expr {-$mean}] [get_clocks $name]
  }
}
