source flow/open.tcl

# WELL TAPS
# Taps every 25 um keep each cell within 12.5 um of one, well inside the kit's
# 30 um, and the same cell closes every row end.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

source flow/save.tcl
