source flow/open.tcl

# NETLIST
# Fill, tap and decap cells have no signal pins and no model.
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $env(CHECK_OUT)/netlist.v

# PARASITICS
# A routed layout is extracted as the sign-off extracts it, by a session of
# OpenROAD that make runs after this one. A layout with global routes but no
# signal wires has its parasitics estimated from the routes, as the global
# route stage does, and one with neither from the placement. The note says
# which.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {[llength [$net getGuides]] > 0} {
    set guided 1
  }
}
set note [open $env(CHECK_OUT)/parasitics.txt w]
if {$routed} {
  puts $note "extracted from the routed layout [file tail $env(STAGE_IN)] by the sign-off's extractor"
} elseif {$guided} {
  estimate_parasitics -global_routing -spef_file $env(CHECK_OUT)/parasitics.spef
  puts $note "estimated from the global routes of [file tail $env(STAGE_IN)], no signal wires"
} else {
  estimate_parasitics -placement -spef_file $env(CHECK_OUT)/parasitics.spef
  puts $note "estimated from the placement of [file tail $env(STAGE_IN)], no signal wires"
}
close $note
