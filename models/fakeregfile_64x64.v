// Behavioural model of the kit's 64x64 1R1W register file, with the pin names of its LEF and Liberty.
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input       [5:0]  raddr_in,
  input              ren_in,
  input              rclk,
  input       [5:0]  waddr_in,
  input              wen_in,
  input       [63:0] wdata_in,
  input       [63:0] wmask_in,
  input              wclk
);

  reg [63:0] memory [0:63];

  // WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // A read of the word written on the same edge returns the old data. Without
  // a read the output is undefined.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
