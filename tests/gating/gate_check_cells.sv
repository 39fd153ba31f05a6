// OTHER SIZES OF THE KIT'S GATE
bind ICGx2_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
bind ICGx2p67DC_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
bind ICGx3_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
bind ICGx4_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
bind ICGx4DC_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
bind ICGx5_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
bind ICGx5p33DC_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
bind ICGx6p67DC_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
bind ICGx8DC_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
