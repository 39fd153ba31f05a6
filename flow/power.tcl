source flow/open.tcl

# PARASITICS
read_spef $env(POWER_SPEF)

# ACTIVITY
read_saif -scope $env(POWER_SCOPE) $env(POWER_ACTIVITY)
report_activity_annotation -report_unannotated > $env(POWER_OUT)/annotation.txt

# POWER
report_power > $env(POWER_OUT)/power.rpt
report_power -instances [get_cells *] -digits 6 -format json > $env(POWER_OUT)/instances.json

# MASTERS
set masters [open $env(POWER_OUT)/masters.txt w]
foreach inst [$block getInsts] {
  puts $masters "[$inst getName] [[$inst getMaster] getName]"
}
close $masters
