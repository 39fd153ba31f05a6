source flow/open.tcl
source $env(TOOL_HOOKS)

# TIMING ON THE SIGN-OFF'S EXTRACTION
# The router's own extraction reads more capacitance than the sign-off's, so
# the repair works on the parasitics that the sign-off reads, one corner each.
foreach corner {slow fast} {
  read_spef -corner $corner $env(ECO_SPEF)
}
source flow/summary.tcl
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# REPAIR
# Only endpoints that miss setup, or hold by the ECO's margin, are touched.
# Unchanged cells are locked for the legalization, so that it moves new and
# resized cells alone.
set ::env(HOLD_MARGIN) $env(ECO_HOLD_MARGIN)
if {$setup_before >= 0 && $hold_before >= $env(ECO_HOLD_MARGIN) * 1e-12} {
  puts "ECO nothing to repair: setup [format %.1f [expr {$setup_before * 1e12}]] ps, hold [format %.1f [expr {$hold_before * 1e12}]] ps"
  source flow/save.tcl
  write_verilog $env(STAGE_OUT).v
} else {
  set before [dict create]
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  set_routing_layers -signal $env(ROUTE_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup
  }
  repair_hold
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }

  # REROUTE
  # Nets whose pins were added, resized or moved lose their wires and are routed
  # again; the rest keep theirs.
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
          odb::dbWire_destroy [$net getWire]
          break
        }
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
}
