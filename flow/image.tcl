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
# across the standard cells are no longer drawn.
save_image -width 1800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Tracks/Non Pref" false] \
  $env(IMAGE_OUT)
