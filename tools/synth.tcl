set top $env(TOP)
set out_dir $env(OUT_DIR)
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The low-Vt files come first and alone carry the sequential cells, so every
# flip-flop and clock gate is LVT and SLVT serves only logic.
read_liberty {*}$env(LIBERTY_FILES)

set_dont_use $env(DONT_USE)

# DESIGN
# Modules that the level's settings name keep their ports and boundary, each
# built where it stands, so that a later change elsewhere leaves them alone.
if {[info exists env(KEEP_MODULES)] && $env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy -in_place {*}$env(KEEP_MODULES)
}

# Hardened blocks stay instances of their own.
set boxes {}
foreach module $env(BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$env(RTL_FILES)

# Registers keep their names and their polarity, and none are merged, so the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

# Instantiated clock gates stay, also where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# WORKLOAD
# The bench's workload at the ports prices each gate's switching, where the
# level's settings give power a weight against area.
set power_options {}
if {[info exists env(SYNTH_POWER_WEIGHT)] && $env(SYNTH_POWER_WEIGHT) ne ""} {
  read_activity -scope $env(SYNTH_ACTIVITY_SCOPE) $env(SYNTH_ACTIVITY)
  set power_options [list -power $env(SYNTH_POWER_WEIGHT)]
}

# SYNTHESIS
# Effort as the level's settings give it, medium where they give none.
set effort medium
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  set effort $env(SYNTH_EFFORT)
}
synthesize -stages $out_dir/stages -effort $effort {*}$power_options
write_netlist $out_dir/synth.v

# REPORTS
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 -digits 1 > $out_dir/timing.rpt
report_wns -digits 1 >> $out_dir/timing.rpt
report_tns -digits 1 >> $out_dir/timing.rpt
