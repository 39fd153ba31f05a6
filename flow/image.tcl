set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists env(MACRO_LEFS)]} {
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $env(DEF_IN)

# The cells and the blocks' outlines show the regions. Supply wires and
# tracks would cover them, so they stay hidden. Below about 1,800 pixels
# across the standard cells are no longer drawn. In a routed layout the fill
# cells would hide the rest, so they stay hidden too.
set options {}
lappend options {Nets/Power false} {Nets/Ground false} {Tracks/Pref false} \
  {Misc/Instances/Names false} [list "Tracks/Non Pref" false]
if {[info exists env(IMAGE_ROUTED)] && $env(IMAGE_ROUTED)} {
  lappend options [list "Instances/Physical/Fill cell" false]
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 1800 {*}$arguments $env(IMAGE_OUT)
