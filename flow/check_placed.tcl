set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists env(MACRO_LEFS)]} {
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
}
foreach liberty $env(LIBERTY_FILES) {
  read_liberty $liberty
}
if {[info exists env(MACRO_LIBERTY)]} {
  foreach liberty $env(MACRO_LIBERTY) {
    read_liberty $liberty
  }
}
read_db $env(STAGE_IN)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every warning that the constraints give is a failure, since an object that
# matches nothing leaves its constraint unapplied.
proc read_mode {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  return $messages
}

# The timer's list also holds endpoints that only a max delay from an
# unclocked input bounds, such as a reset synchronizer's first stage. Those
# are timed, so an endpoint leaves the list when a path to it is constrained.
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set endpoints {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line] || [string match {\[WARNING*} $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin ne ""} {
      set timed 0
      foreach path_end [find_timing_paths -to $pin -path_delay max] {
        if {![$path_end is_unconstrained]} {
          set timed 1
        }
      }
      if {$timed} {
        continue
      }
    }
    lappend endpoints $line
  }
  return $endpoints
}

set messages [read_mode $env(SDC_FILE)]
foreach line [split $messages "\n"] {
  if {[string match "*WARNING*" $line] || [string match "*Error*" $line]} {
    lappend failures "$env(SDC_FILE): $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# The list is written for the make recipe, which fails on an endpoint that no
# mode times: scan inputs are free in func, and data inputs in shift.
set endpoints [unconstrained_endpoints]
puts "$env(SDC_FILE): [llength $endpoints] unconstrained endpoints"
set listing [open $env(STAGE_OUT).unconstrained w]
foreach endpoint [lsort $endpoints] {
  puts $listing $endpoint
}
close $listing

# MACROS
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
          [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        lappend failures "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}
puts "[llength $macros] macros checked"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 5} {
  lappend failures "[expr {$open_supplies - 5}] more supply pins are unconnected"
}
# Cells are not legalized yet, so the grid's connectivity to them is judged after
# detailed placement. Here each supply net must exist with its pins and wires.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend failures "supply net $name is missing"
  } elseif {![llength [$net getBTerms]] || ![llength [$net getSWires]]} {
    lappend failures "supply net $name has no pins or no grid"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "placed check $env(LEVEL): FAIL"
  exit 1
}
puts "placed check $env(LEVEL): PASS"
