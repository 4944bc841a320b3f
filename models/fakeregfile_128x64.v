// Behavioural model of the kit's 128x64 1R1W register file, with the pin names of its LEF and Liberty.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input       [6:0]  raddr_in,
  input              ren_in,
  input              rclk,
  input       [6:0]  waddr_in,
  input              wen_in,
  input       [63:0] wdata_in,
  input       [63:0] wmask_in,
  input              wclk
);

  reg [63:0] memory [0:127];

  // WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // The two port clocks may come from separate clock gates, whose order at one
  // edge is not defined, so a read of the word written on the same edge gives
  // X in the written bits. Without a read the output is undefined.
  always @(posedge rclk) begin
    if (ren_in && wen_in && (raddr_in == waddr_in)) begin
      rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
