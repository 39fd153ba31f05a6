# An ECO synthesizes with the flow's script unchanged, but for two additions:
# a run of the start's RTL writes its operator choices, and a run of the
# changed RTL builds its operators as those choices say, so that logic which
# the change does not touch keeps its structure and the proof of the patched
# layout stays within reach.
set frozen_script [read [open tools/synth.tcl]]
set call {synthesize -stages $out_dir/stages {*}$power_options}
if {[string first $call $frozen_script] < 0} {
  error "tools/synth.tcl no longer holds: $call"
}
set like_options {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  set like_options [list -like $env(SYNTH_LIKE)]
}
eval [string map [list $call "$call {*}\$like_options"] $frozen_script]
report_choices > $out_dir/choices.txt
