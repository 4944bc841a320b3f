module prbx (core_clk, scan_clk, test_mode, scan_en, domain_clk);
  input core_clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  output domain_clk;

  wire delay0, delay1, delay2, control_select, control_select_n, control_pass0, control_pass1, control_clk;
  wire scan_en_n, stage1_qn, stage1, stage2_qn, capture_synced, seen_qn, enable0_d, enable0_qn, enable0;
  wire enable1_qn, test_mode_n, capture_enable, gate_enable, tie_low, pulse_clk;
  wire shift_select, output_select_n, output_pass0, output_pass1;

  // CONTROL CLOCK
  HB4xp67_ASAP7_75t_R \u_core_occ.u_select_delay0  (.A(scan_en), .Y(delay0));
  HB4xp67_ASAP7_75t_R \u_core_occ.u_select_delay1  (.A(delay0), .Y(delay1));
  HB4xp67_ASAP7_75t_R \u_core_occ.u_select_delay2  (.A(delay1), .Y(delay2));
  OR2x2_ASAP7_75t_SL \u_core_occ.u_control_select  (.A(scan_en), .B(delay2), .Y(control_select));
  INVx1_ASAP7_75t_SL \u_core_occ.u_control_mux.u_select_inverter  (.A(control_select), .Y(control_select_n));
  NAND2x2_ASAP7_75t_SL \u_core_occ.u_control_mux.u_pass0  (.A(control_select_n), .B(core_clk), .Y(control_pass0));
  NAND2x2_ASAP7_75t_SL \u_core_occ.u_control_mux.u_pass1  (.A(control_select), .B(scan_clk), .Y(control_pass1));
  NAND2x2_ASAP7_75t_SL \u_core_occ.u_control_mux.u_output  (.A(control_pass1), .B(control_pass0), .Y(control_clk));

  // PULSE COUNT
  INVx1_ASAP7_75t_R u_scan_en_inverter (.A(scan_en), .Y(scan_en_n));
  DFFHQNx1_ASAP7_75t_R \u_core_occ.u_capture_sync.stage1$_DFF_P_  (.CLK(control_clk), .D(scan_en_n), .QN(stage1_qn));
  INVx1_ASAP7_75t_R u_stage1_inverter (.A(stage1_qn), .Y(stage1));
  DFFHQNx1_ASAP7_75t_R \u_core_occ.u_capture_sync.stage2$_DFF_P_  (.CLK(control_clk), .D(stage1), .QN(stage2_qn));
  INVx1_ASAP7_75t_R u_stage2_inverter (.A(stage2_qn), .Y(capture_synced));
  DFFHQNx1_ASAP7_75t_R \u_core_occ.capture_seen$_DFF_P_  (.CLK(control_clk), .D(capture_synced), .QN(seen_qn));
  AND2x2_ASAP7_75t_R u_first (.A(capture_synced), .B(seen_qn), .Y(enable0_d));
  DFFHQNx1_ASAP7_75t_R \u_core_occ.pulse_enable[0]$_DFF_P_  (.CLK(control_clk), .D(enable0_d), .QN(enable0_qn));
  INVx1_ASAP7_75t_R u_enable0_inverter (.A(enable0_qn), .Y(enable0));
  DFFHQNx1_ASAP7_75t_R \u_core_occ.pulse_enable[1]$_DFF_P_  (.CLK(control_clk), .D(enable0), .QN(enable1_qn));

  // The gate takes only the first enable, so a capture gets one pulse.
  AND2x2_ASAP7_75t_R u_capture_enable (.A(enable0), .B(scan_en_n), .Y(capture_enable));
  INVx1_ASAP7_75t_R u_test_mode_inverter (.A(test_mode), .Y(test_mode_n));
  OR2x2_ASAP7_75t_R u_gate_enable (.A(test_mode_n), .B(capture_enable), .Y(gate_enable));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
  ICGx2_ASAP7_75t_SL \u_core_occ.u_pulse_gate.u_cell  (.CLK(core_clk), .ENA(gate_enable), .SE(tie_low), .GCLK(pulse_clk));

  // OUTPUT MUX
  AND2x2_ASAP7_75t_R u_shift_select (.A(test_mode), .B(scan_en), .Y(shift_select));
  INVx1_ASAP7_75t_SL \u_core_occ.u_output_mux.u_select_inverter  (.A(shift_select), .Y(output_select_n));
  NAND2x2_ASAP7_75t_SL \u_core_occ.u_output_mux.u_pass0  (.A(output_select_n), .B(pulse_clk), .Y(output_pass0));
  NAND2x2_ASAP7_75t_SL \u_core_occ.u_output_mux.u_pass1  (.A(shift_select), .B(scan_clk), .Y(output_pass1));
  NAND2x2_ASAP7_75t_SL \u_core_occ.u_output_mux.u_output  (.A(output_pass1), .B(output_pass0), .Y(domain_clk));
endmodule
