source flow/open.tcl
source $env(TOOL_HOOKS)
price_workload_power
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a cell of its own. scan_en is held by case analysis,
# which the port buffering passes over, so it gets its buffer by name.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# ELECTRICAL REPAIR
# scan_en reaches every flip-flop and clock gate, so its net is buffered too.
repair_design -case_ports
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

source flow/spare_cells.tcl

source flow/save.tcl
