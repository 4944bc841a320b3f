// Static clock multiplexer from kit gates, for selects that change only while both clocks are quiet.
module prbx_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,               // 1 passes clk1
  output logic clk
);

  logic select_n;
  logic pass0_n;
  logic pass1_n;

  // SELECT
  INVx1_ASAP7_75t_SL u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  // NAND PAIR
  // The kit has no clock mux cell. Two NAND2x2 stages with the clocks on the B
  // pins take 28 ps at SS and 15 ps at FF into 4 fF in the kit's SLVT Liberty,
  // against 31 ps and 17 ps for AO22x2 and 43 ps at SS for AO222x2.
  NAND2x2_ASAP7_75t_SL u_pass0 (
    .A (select_n),
    .B (clk0),
    .Y (pass0_n)
  );

  NAND2x2_ASAP7_75t_SL u_pass1 (
    .A (select),
    .B (clk1),
    .Y (pass1_n)
  );

  NAND2x2_ASAP7_75t_SL u_output (
    .A (pass1_n),
    .B (pass0_n),
    .Y (clk)
  );

endmodule
