// Failing case for the macro-gate unit test: the gate's output passes a
// nonblocking assignment, so the macro clock rises after the registers that
// drive the macro have taken their next values.
module prbx_icg (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic cell_clk;

  ICGx2_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (cell_clk)
  );

  always @(cell_clk) begin
    gated_clk <= cell_clk;
  end

endmodule
