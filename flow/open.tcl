set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach liberty $env(LIBERTY_FILES) {
  read_liberty $liberty
}

if {[info exists env(STAGE_IN)]} {
  read_db $env(STAGE_IN)
} else {
  read_verilog $env(NETLIST)
  link_design $env(LEVEL)
}

read_sdc $env(SDC_FILE)
set_dont_use $env(DONT_USE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set units [$block getDefUnits]
