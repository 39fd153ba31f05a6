source flow/open.tcl
source $env(TOOL_HOOKS)
skip_crosstalk_cures

# TIMING ON THE SIGN-OFF'S EXTRACTION
# The router's own extraction reads 2 to 3% more capacitance, so the stage
# times the patched layout on the parasitics that the sign-off reads.
foreach corner {slow fast} {
  read_spef -corner $corner $env(ECO_SPEF)
}

# TOUCHED PATHS
# Every pin on a net that the patch added, rewired or loaded. Paths elsewhere
# are the start layout's and stay as they are.
set touched_file [open $env(ECO_TOUCHED)]
set touched_names [split [string trim [read $touched_file]] "\n"]
close $touched_file
set touched_nets {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched_nets $net
  }
}
proc touched_slack {kind} {
  global touched_nets
  set slack INF
  set worst_pin ""
  foreach net $touched_nets {
    foreach iterm [$net getITerms] {
      set value [get_property [get_pins [$iterm getName]] $kind]
      if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
        set slack $value
        set worst_pin [$iterm getName]
      }
    }
  }
  return [list $slack $worst_pin]
}
lassign [touched_slack slack_max] setup_before setup_pin
lassign [touched_slack slack_min] hold_before hold_pin
puts "ECO REPAIR [llength $touched_nets] touched nets: setup [format %.1f $setup_before] ps at $setup_pin,\
  hold [format %.1f $hold_before] ps at $hold_pin, before repair"

# REPAIR
# Margins in ps on the sign-off's extraction: the sign-off has read the flow's
# slack within 1 ps where both took the same parasitics.
set setup_margin $env(ECO_SETUP_MARGIN)
set hold_margin $env(ECO_HOLD_MARGIN)
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
  puts "ECO REPAIR nothing to repair: every touched path meets $setup_margin ps of setup and $hold_margin ps of hold"
  source flow/save.tcl
  write_verilog $env(STAGE_OUT).v
  exit
}

# Only the touched nets and the cells that the patch added may change.
set frozen [dict create]
foreach line [split [string trim [read [open $env(ECO_FROZEN)]]] "\n"] {
  dict set frozen $line 1
}
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[dict exists $frozen [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set touched_set [dict create]
foreach net $touched_nets {
  dict set touched_set [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_set [$net getName]]} {
    $net setDoNotTouch 1
  }
}
remove_fillers
set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
global_route -start_incremental

# The repair legalizes its own buffers, so the frozen cells are locked before
# it, or it moves their neighbours.
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
if {$setup_before < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
set ::env(HOLD_MARGIN) $hold_margin
repair_hold
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[[$iterm getInst] getMaster] getName]} {
      odb::dbWire_destroy [$net getWire]
      break
    }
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
source flow/save.tcl
write_verilog $env(STAGE_OUT).v
puts "ECO REPAIR [expr {[llength [$block getInsts]] - [dict size $before]}] instances added by the repair"
