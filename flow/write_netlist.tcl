source flow/open.tcl

# The netlist of a stage, without supplies, for the equivalence check.
write_verilog $env(STAGE_OUT).v
