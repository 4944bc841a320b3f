// Bench shell for the derivative prbx96 (PRBX plan, Derivative prbx96): the locked testbench instantiates
// prbx, so in prbx96's sign-off root this module takes that name and holds prbx96 as u_prbx96, with every
// port passed straight through. It holds no logic.
module prbx (
  // WEST
  input  logic [127:0] fh_tdata,
  input  logic [15:0]  fh_tkeep,
  input  logic         fh_tlast,
  input  logic         fh_tvalid,

  output logic [63:0]  rsp_tdata,
  output logic [7:0]   rsp_tkeep,
  output logic         rsp_tlast,
  output logic         rsp_tvalid,
  input  logic         rsp_tready,

  // EAST
  output logic [383:0] iq_tdata,
  output logic [3:0]   iq_tuser,
  output logic         iq_tlast,
  output logic         iq_tvalid,
  input  logic         iq_tready,

  output logic [255:0] bw_tdata,
  output logic [1:0]   bw_tuser,
  output logic         bw_tlast,
  output logic         bw_tvalid,
  input  logic         bw_tready,

  // SOUTH
  input  logic         sym_strobe,
  input  logic         core_clk,
  input  logic         bf_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         bf_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  prbx96 u_prbx96 (.*);

endmodule
