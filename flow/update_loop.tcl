source flow/open.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $env(ROUTED_SPEF)
}

# UPDATE LOOP
# The accumulators close the one-cycle update loop, and the saturation flag's
# compare loads their outputs. Pin slacks come in the constraints' unit, ps.
proc worst {pins kind} {
  set slack INF
  set worst_pin ""
  foreach pin $pins {
    set value [get_property $pin $kind]
    if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
      set slack $value
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $slack $worst_pin]
}

set accumulators [get_cells u_tap_accumulators.accumulators*]
set flag [get_cells u_tap_accumulators.saturated*]
if {![llength $accumulators] || ![llength $flag]} {
  error "no accumulator or flag registers in the layout"
}
set outputs [get_pins -of_objects $accumulators -filter "direction == output"]
set inputs [get_pins -of_objects $accumulators -filter "lib_pin_name == D"]
set flag_input [get_pins -of_objects $flag -filter "lib_pin_name == D"]
puts [format "UPDATE LOOP layout: setup %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
foreach {what pins} [list "accumulator outputs" $outputs "accumulator inputs" $inputs "flag input" $flag_input] {
  lassign [worst $pins slack_max] slack pin
  puts [format "UPDATE LOOP %s: setup %.1f ps at %s (%d pins)" $what $slack $pin [llength $pins]]
}
report_checks -path_delay max -through $outputs -group_path_count 3 -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
report_checks -path_delay max -to $flag_input -format full_clock_expanded -fields {capacitance fanout} -digits 1
