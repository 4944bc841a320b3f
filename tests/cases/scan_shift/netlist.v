module prbx (scan_clk, test_mode, scan_en, scan_in, scan_out);
  input scan_clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire first_qn;
  wire second_qn;
  wire third_qn;
  wire loose_qn;

  // Chain 1 takes its second flop's scan input from the port instead of
  // the first flop, and the loose flop is on no chain.
  SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn));
  SDFHx1_ASAP7_75t_SL \second$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(first_qn), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R \third$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(third_qn));
  SDFHx1_ASAP7_75t_L \fourth$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R \loose$_DFF_P_  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(loose_qn));
endmodule
