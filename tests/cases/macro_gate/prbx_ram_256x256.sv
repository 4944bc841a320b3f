// Failing case for the macro-gate unit test: the SRAM wrapper with its clock
// gate held open, so the macro takes an edge in every cycle, as in release 1.0.
module prbx_ram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata       // valid the cycle after a read
);

  logic macro_clk;

  prbx_icg u_clock_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
