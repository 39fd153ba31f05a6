source flow/open.tcl
source $env(TOOL_HOOKS)

# PINS OF THE ECO
# From the connections: the spares' flip-flops, the frozen pins that move, and
# the frozen nets that gain a load. The same pins are read on the start, where
# the spares are still tied.
set spares [dict create]
set listing [open $env(SPARE_LISTING)]
foreach line [split [read $listing] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "cell"} {
    dict set spares [lindex $fields 2] 1
  }
}
close $listing

set registers {}
set moved {}
set gaining {}
set created {}
set named {}
set file [open $env(ECO_CONNECTIONS)]
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $fields] != 3} {
    continue
  }
  lassign $fields name pin net
  if {[dict exists $spares $name]} {
    if {$pin eq "CLK"} {
      lappend registers $name
    }
  } else {
    lappend moved "$name/$pin"
  }
  lappend named [list $name $pin $net]
}
close $file

# A net that a spare's output drives is new; every other net named is a
# frozen net that gains a load.
foreach entry $named {
  lassign $entry name pin net
  if {[dict exists $spares $name] && $pin in {Y QN} && $net ni $created} {
    lappend created $net
  }
}
foreach entry $named {
  set net [lindex $entry 2]
  if {$net ni $created && $net ni $gaining} {
    lappend gaining $net
  }
}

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

proc driver_pins {net_name} {
  set net [get_nets -quiet $net_name]
  if {![llength $net]} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

foreach corner {slow fast} {
  read_spef -corner $corner $env(ECO_SPEF)
}
set mode $env(ECO_MODE)
puts "ECO TIMING $mode: setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps over the layout"
foreach name $registers {
  set pin [get_pins [string map {\\ {}} $name]/D]
  puts "ECO TIMING $mode: flip-flop $name D setup [worst $pin slack_max] ps, hold [worst $pin slack_min] ps"
}
foreach name $moved {
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {![llength $pin]} {
    puts "ECO TIMING $mode: pin $name absent"
    continue
  }
  puts "ECO TIMING $mode: moved pin $name setup [worst $pin slack_max] ps, hold [worst $pin slack_min] ps"
}
set tapped {}
foreach net $gaining {
  set pins [driver_pins [string map {\\ {}} $net]]
  if {[llength $pins]} {
    lappend tapped {*}$pins
  }
}
puts "ECO TIMING $mode: [llength $gaining] frozen nets gain loads, worst setup through their drivers\
  [worst $tapped slack_max] ps, hold [worst $tapped slack_min] ps"

set spare_outputs {}
foreach net $created {
  lappend spare_outputs {*}[driver_pins $net]
}
if {[llength $spare_outputs]} {
  puts "ECO TIMING $mode: [llength $spare_outputs] spare outputs drive the new nets, worst setup through them\
    [worst $spare_outputs slack_max] ps, hold [worst $spare_outputs slack_min] ps"
  report_checks -path_delay max -through $spare_outputs -group_path_count 5 -digits 1 -format end
  report_checks -path_delay min -through $spare_outputs -group_path_count 5 -digits 1 -format end
}
