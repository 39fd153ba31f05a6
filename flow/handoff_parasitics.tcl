set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists env(MACRO_LEFS)]} {
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
}
# The via values of setRC.tcl need the units of a library.
read_liberty [lindex $env(LIBERTY_FILES) 0]
read_def $env(DEF_IN)

# PARASITICS
# OpenROAD's extractor with the kit's rules and via resistances gives the
# parasitics that the sign-off times. The router's own extraction reads 8 to
# 10% more wire capacitance. The rules hold one model, so one file serves
# every corner.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(SPEF_OUT)
