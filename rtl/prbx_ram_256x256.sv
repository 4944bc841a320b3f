// Single-port 256x256 SRAM behind one wrapper, so the units never name the macro.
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
  logic [255:0] macro_rdata;

  // CLOCK GATE
  // The macro takes an edge only in a cycle with an access or in scan shift.
  // An idle cycle therefore holds rdata where the ungated model gives X, and
  // no unit may read rdata except the cycle after its own read.
  prbx_icg u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

`ifdef PRBX_IDLE_READ_X
  // Simulation only: rdata is X in every cycle that does not follow a read,
  // so that a unit taking the held word fails its test.
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= ce && !we;
  end

  assign rdata = read_q ? macro_rdata : {256{1'bx}};
`else
  assign rdata = macro_rdata;
`endif

endmodule
