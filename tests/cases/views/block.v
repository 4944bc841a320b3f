module prbx (core_clk, fh_tvalid, iq_tvalid);
  input core_clk;
  input fh_tvalid;
  output iq_tvalid;

  DFFHQNx1_ASAP7_75t_R valid_q (.CLK(core_clk), .D(fh_tvalid), .QN(iq_tvalid));
endmodule
