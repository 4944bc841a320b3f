// Behavioural model of the kit's 256x256 single-port SRAM, with the kit's pin names.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] memory [0:255];

  // A write replaces the word (the kit model ORs it into the old one). The read
  // output is defined only after a read, so a write or an idle cycle makes it X.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
