# ECO 2 in the cell types of the spare groups, on the nets of release 1.5's routed top.
#
# cell NAME TYPE PIN=NET ..      a gate, placed on the nearest free spare of its type
# register NAME TYPE JOINED RTL PIN=NET ..
#                                a flip-flop on a spare for the register RTL of the patched RTL: it takes
#                                the clock of the frozen register JOINED, that register's scan enable,
#                                and the place after it in its scan chain; with scan=NET it feeds the
#                                chain through the file's inverter onto NET
# move CELL PIN NET [was=NET]    a frozen cell's input pin to another net, from NET or a buffered copy of it
# check NET same|not REGISTER     the frozen net carries the register's inverted output QN (same) or its
#                                complement (not), through buffers and inverters
#
# Nets named eco2_* are new, and so is a net named after a register of the patched RTL, which carries
# that register's value. pin:CELL/PIN is the net on a frozen pin before the ECO, port:NAME the net
# behind an input port's buffer, and any other name a net of the frozen top. driver:CELL/PIN names the
# frozen cell that drives that pin. Pins left out of a line stay on the group's tie cell, so an unused
# input of OR4 reads 0, and every input of AND4 is connected.

# CTRL BIT 2 AND ITS TRANSFER BIT
# _07262_ is the ring reset register's inverted output, _12585_ the ring reset.
check _07262_ same u_reset_ctrl.ring_reset$_DFF_P_
check _12585_ not u_reset_ctrl.ring_reset$_DFF_P_
check _12777_ same u_reset_ctrl.ring_reset$_DFF_P_
register ctrl_2 SDFHx1_ASAP7_75t_L u_ring_node.ctrl[1]$_DFF_P_ u_ring_node.ctrl[2] D=eco2_ctrl_2_d QN=eco2_ctrl_2_n
cell ctrl_2_d AND4x1_ASAP7_75t_L A=_07262_ B=port:ring_i_data[2] C=port:ring_i_data[2] D=port:ring_i_data[2] Y=eco2_ctrl_2_d
register transfer_2 SDFHx1_ASAP7_75t_L u_ring_node.config_xfer[1]$_DFF_P_ u_ring_node.config_xfer[39] D=eco2_transfer_2_d QN=eco2_transfer_2_n
cell transfer_2_d NOR2x1_ASAP7_75t_L A=eco2_ctrl_2_n B=_12585_ Y=eco2_transfer_2_d

# READ ANSWER
# _12777_ is the ring reset's complement, _12768_ a read addressed to this node, _12575_ the CTRL
# offset, _12770_ a read of SNAPSHOT_FLAGS, and _12780_ SNAPSHOT_READY with the core out of reset.
# Each new term joins the old next state of its ring_o_data bit.
cell ctrl_2_value INVx2_ASAP7_75t_L A=eco2_ctrl_2_n Y=u_ring_node.ctrl[2]
cell data_2_term AND4x1_ASAP7_75t_L A=_12777_ B=_12768_ C=_12575_ D=u_ring_node.ctrl[2] Y=eco2_data_2_term
cell data_2_d OR4x1_ASAP7_75t_L A=pin:u_ring_node.ring_o_data[2]$_DFF_P_/D B=eco2_data_2_term Y=eco2_data_2_d
move u_ring_node.ring_o_data[2]$_DFF_P_ D eco2_data_2_d
cell held_value INVx2_ASAP7_75t_L A=eco2_snapshot_held_n Y=u_tap_accumulators.snapshot_held
cell data_1_term AND4x1_ASAP7_75t_L A=_12777_ B=_12770_ C=_12780_ D=u_tap_accumulators.snapshot_held Y=eco2_data_1_term
cell data_1_d OR4x1_ASAP7_75t_L A=pin:u_ring_node.ring_o_data[1]$_DFF_P_/D B=eco2_data_1_term Y=eco2_data_1_d
move u_ring_node.ring_o_data[1]$_DFF_P_ D eco2_data_1_d

# CORE COPY OF BIT 2
# net22371 is the leaf of the core reset's tree that the other bits of the copy take.
check net22371 not u_reset_ctrl.core_reset$_DFF_P_
# Its chain gains no other flip-flop, so the register after it takes the inverted output, and the chain
# keeps the polarity at its port.
register copy_2 SDFHx1_ASAP7_75t_L u_core_config.config_copy[1]$_DFF_P_ u_core_config.config_copy[39] D=eco2_copy_2_d QN=eco2_copy_2_n scan=u_core_config.config_copy[39]
cell copy_2_d NOR2x1_ASAP7_75t_L A=eco2_transfer_2_n B=net22371 Y=eco2_copy_2_d

# HELD
# _07291_ is the stage-14 valid's inverted output and _41564_ the complement of "an accumulator stands
# at a limit", so their OR is the complement of a hit. _13817_ is low for a core reset or an applied
# RESTART.
check _07291_ same u_tap_accumulators.acc_vld$_DFF_P_
register held_state SDFHx1_ASAP7_75t_L u_tap_accumulators.saturated$_DFFE_PP_ u_tap_accumulators.held_state D=eco2_held_state_d QN=eco2_held_state_n
cell hit_or_held OAI22x1_ASAP7_75t_L A1=_07291_ A2=_41564_ B1=eco2_held_state_n B2=eco2_held_state_n Y=eco2_hit_or_held
cell hold_value INVx2_ASAP7_75t_L A=eco2_copy_2_n Y=u_core_config.config_copy[39]
cell held_state_d AND4x1_ASAP7_75t_L A=_13817_ B=u_core_config.config_copy[39] C=eco2_hit_or_held D=eco2_hit_or_held Y=eco2_held_state_d
cell held NOR2x1_ASAP7_75t_L A=eco2_held_state_n B=eco2_copy_2_n Y=eco2_held
register snapshot_held SDFHx1_ASAP7_75t_L u_tap_accumulators.snapshot_saturated$_DFF_P_ u_tap_accumulators.snapshot_held D=eco2_held QN=eco2_snapshot_held_n

# UPDATE ENABLE
# ADAPT reaches the stage-14 valid and the accumulators' clock gate as _01458_'s complement. Both pins
# move to ADAPT without HELD, so a held cycle neither writes nor counts.
check _01458_ same u_core_config.config_copy[0]$_DFF_P_
check _09956_ not u_core_config.config_copy[0]$_DFF_P_
cell adapt NOR2x1_ASAP7_75t_L A=_01458_ B=eco2_held Y=eco2_adapt
move driver:u_tap_accumulators.acc_vld$_DFF_P_/D A3 eco2_adapt was=_09956_
move driver:u_tap_accumulators.u_gate_accumulator.u_icg/ENA B1 eco2_adapt was=_09956_
