// One-read, one-write 128x64 register file behind one wrapper (prbx96's section-table payload).
module prbx_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,       // valid the cycle after a read
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;
  logic [63:0] macro_read_data;

  // CLOCK GATES
  // Each port clock takes an edge only in a cycle with its own access or in
  // scan shift, so read_data holds through idle cycles where the ungated
  // model gives X.
  prbx_icg u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  prbx_icg u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Every write covers the whole word. The two gated clocks have no defined
  // order at one edge, so a read of the word being written is undefined, and
  // the section table forwards the written word instead.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

`ifdef PRBX_IDLE_READ_X
  // Simulation only: read_data is X in every cycle that does not follow a
  // read, so that a unit taking the held word fails its test.
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= read_enable;
  end

  assign read_data = read_q ? macro_read_data : {64{1'bx}};
`else
  assign read_data = macro_read_data;
`endif

endmodule
