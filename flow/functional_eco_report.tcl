source flow/open.tcl
source $env(TOOL_HOOKS)

# PATHS OF THE ECO
# The added registers, the changed ones and the frozen registers whose outputs
# gained loads, read from the patch and the layout.
source $env(ECO_PATCH)
set endpoints {}
foreach entry $eco_registers {
  lappend endpoints [lindex $entry 0]
}
foreach entry $eco_rewired {
  lappend endpoints [lindex $entry 0]
}
set sources [dict create]
foreach entry $eco_cells {
  foreach connection [lindex $entry 2] {
    lassign [lindex $connection 1] kind name pin
    if {$kind eq "register"} {
      dict set sources $name $pin
    }
  }
}

# Pin slacks come in the constraints' unit, ps.
proc worst {pins kind} {
  set slack INF
  foreach pin $pins {
    set value [get_property $pin $kind]
    if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
      set slack $value
    }
  }
  return [expr {$slack eq "INF" ? "unconstrained" : [format %.1f $slack]}]
}
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc report_eco {extraction} {
  global endpoints sources env
  puts "ECO TIMING $env(ECO_MODE) on $extraction: setup [ps [sta::worst_slack_cmd max]] ps,\
    hold [ps [sta::worst_slack_cmd min]] ps over the layout"
  foreach name $endpoints {
    if {![llength [get_cells -quiet $name]]} {
      puts "ECO TIMING $env(ECO_MODE) on $extraction: $name absent"
      continue
    }
    set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == D"]
    puts "ECO TIMING $env(ECO_MODE) on $extraction: $name D setup [worst $pin slack_max] ps,\
      hold [worst $pin slack_min] ps"
  }
  set outputs {}
  dict for {name pin} $sources {
    if {[llength [get_cells -quiet $name]]} {
      lappend outputs [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == $pin"]
    }
  }
  puts "ECO TIMING $env(ECO_MODE) on $extraction: [dict size $sources] frozen registers that feed the patch,\
    worst setup through their outputs [worst $outputs slack_max] ps, hold [worst $outputs slack_min] ps"
  set added [get_cells -quiet $env(ECO_PREFIX)_*]
  if {[llength $added]} {
    report_checks -path_delay max -through [get_pins -of_objects $added] -digits 1 -format end
    report_checks -path_delay min -through [get_pins -of_objects $added] -digits 1 -format end
  }
}

# The sign-off's extraction first, then the router's, to show how far the two
# read apart on the same paths.
foreach corner {slow fast} {
  read_spef -corner $corner $env(ECO_SPEF)
}
report_eco "the sign-off's extraction"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_eco "the router's extraction"
