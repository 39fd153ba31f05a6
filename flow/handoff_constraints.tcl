set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists env(MACRO_LEFS)]} {
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
}

# ONE CORNER
# Blocks take their own view of the same corner.
foreach liberty $env(LIBERTY_FILES) {
  read_liberty $liberty
}
if {[info exists env(MACRO_LIBERTY)]} {
  foreach liberty $env(MACRO_LIBERTY) {
    read_liberty $liberty
  }
}
read_def $env(DEF_IN)
read_spef $env(SPEF_IN)

# CONSTRAINTS OF THE FLOW
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set corner $env(HANDOFF_CORNER)

# REFERENCE ARRIVALS
# Each port budget counts from the register that the constraints picked,
# nearest the mean arrival of its clock. The timer takes that register's late
# arrival for a -max delay and its early one for a -min delay, derates
# included. Written as numbers, an input delay adds that arrival to its budget
# and an output delay subtracts it.
set source [open $env(SDC_FILE)]
set text [read $source]
close $source
set references {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $text] {
  set words [set ::$variable]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$variable holds '$words', not a clock with a reference pin"
  }
  set pin [lindex $words 3]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set mean [mean_clock_arrival $clock]
  dict set references $variable [dict create clock $clock pin [get_full_name $pin] late $late early $early mean $mean]
  puts [format "ARRIVAL %s %s mean %.1f late %.1f early %.1f ps at %s" $clock $corner $mean $late $early [get_full_name $pin]]
}
if {![dict size $references]} {
  error "$env(SDC_FILE) counts no port delay from a mean clock arrival"
}

# STAND-ALONE CONSTRAINTS
# The flow's file line by line, with the helper gone, the clocks propagated
# and every port delay a number of this corner.
set lines [list "# Written by flow/handoff_constraints.tcl from $env(SDC_FILE) and the routed layout, for the $corner corner only."]
foreach line [split [string trimright $text] \n] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend lines "# The clock trees are built." "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent variable clock]} {
    set reference [dict get $references $variable]
    lappend lines [format "%s# %s counts from %s, nearest its mean arrival of %.1f ps:" \
      $indent $clock [dict get $reference pin] [dict get $reference mean]]
    lappend lines [format "%s# %.3f ps late and %.3f ps early at %s, derates included." \
      $indent [dict get $reference late] [dict get $reference early] $corner]
    continue
  }
  if {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> indent kind variable side budget rest]} {
    # A budget may name a variable that the constraints set to a number.
    if {[regexp {^\$(\w+)$} $budget -> name] && [info exists ::$name]} {
      set budget [set ::$name]
    }
    if {![dict exists $references $variable] || ![string is double -strict $budget]} {
      error "unresolved port delay: $line"
    }
    set reference [dict get $references $variable]
    set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    set delay [expr {$kind eq "input" ? $budget + $arrival : $budget - $arrival}]
    set line [format "%sset_%s_delay -clock %s -%s %.3f %s" $indent $kind [dict get $reference clock] $side $delay $rest]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl|\{\*\}} $line]} {
    error "line left unresolved: $line"
  }
  lappend lines $line
}
set sdc [open $env(SDC_OUT) w]
puts $sdc [join $lines \n]
close $sdc
