// Stand-in top whose response valid comes from a flop without reset.
module prbx (
  input  logic [127:0] fh_tdata,
  input  logic [15:0]  fh_tkeep,
  input  logic         fh_tlast,
  input  logic         fh_tvalid,
  output logic [63:0]  rsp_tdata,
  output logic [7:0]   rsp_tkeep,
  output logic         rsp_tlast,
  output logic         rsp_tvalid,
  input  logic         rsp_tready,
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

  logic pending;

  // No reset reaches this flop, so it keeps its unknown start.
  always_ff @(posedge core_clk) begin
    pending <= pending | (fh_tvalid & rsp_tready);
  end

  assign rsp_tvalid = pending & core_rst_n;
  assign rsp_tdata = '0;
  assign rsp_tkeep = '1;
  assign rsp_tlast = 1'b1;
  assign iq_tdata = '0;
  assign iq_tuser = '0;
  assign iq_tlast = 1'b0;
  assign iq_tvalid = 1'b0;
  assign bw_tdata = '0;
  assign bw_tuser = '0;
  assign bw_tlast = 1'b1;
  assign bw_tvalid = 1'b0;
  assign scan_out = '0;

endmodule
