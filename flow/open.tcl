set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists env(MACRO_LEFS)]} {
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
}

# CORNERS
# Stages from the clock tree on time the slow and the fast corner together, so
# that hold is repaired where it is tightest.
if {[info exists env(FAST_LIBERTY_FILES)] && $env(FAST_LIBERTY_FILES) ne ""} {
  define_corners slow fast
  foreach liberty $env(LIBERTY_FILES) {
    read_liberty -corner slow $liberty
  }
  foreach liberty $env(FAST_LIBERTY_FILES) {
    read_liberty -corner fast $liberty
  }
} else {
  foreach liberty $env(LIBERTY_FILES) {
    read_liberty $liberty
  }
}
# Hardened blocks take their slow view at the slow corner and their fast view
# at the fast one.
if {[info exists env(MACRO_LIBERTY)]} {
  set two_corners [expr {[info exists env(FAST_LIBERTY_FILES)] && $env(FAST_LIBERTY_FILES) ne ""}]
  foreach liberty $env(MACRO_LIBERTY) {
    if {$two_corners} {
      read_liberty -corner slow $liberty
    } else {
      read_liberty $liberty
    }
  }
  if {$two_corners} {
    if {![info exists env(MACRO_FAST_LIBERTY)] || $env(MACRO_FAST_LIBERTY) eq ""} {
      error "no fast timing view for the hardened blocks"
    }
    foreach liberty $env(MACRO_FAST_LIBERTY) {
      read_liberty -corner fast $liberty
    }
  }
}

if {[info exists env(STAGE_IN)]} {
  read_db $env(STAGE_IN)
} else {
  read_verilog $env(NETLIST)
  link_design $env(LEVEL)
}

# Behind a built tree the clocks are propagated and port delays count from the
# registers' mean clock arrival.
if {[info exists env(CLOCK_TREE_BUILT)] && $env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC_FILE)
set_dont_use $env(DONT_USE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set units [$block getDefUnits]

# HOLD REPAIR
# Hold repair alone may use the kit's delay cells, which DONT_USE bars with
# the other small cells: one of them does the work of two or three buffers.
proc repair_hold {} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
  set_dont_use $::env(HOLD_CELLS)
}
