source flow/open.tcl

# ABSTRACT
# Layers in use are blocked over the whole die, so the top routes over the
# block only above them and reaches the pins from outside its edge.
write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_OUT)
