// Behavioural models of the ASAP7 cells that the RTL instantiates by name, for simulation.
`timescale 1ps/1ps

module INVx1_ASAP7_75t_SL (input A, output Y);
  assign Y = ~A;
endmodule

module NAND2x2_ASAP7_75t_SL (input A, input B, output Y);
  assign Y = ~(A & B);
endmodule

module OR2x2_ASAP7_75t_SL (input A, input B, output Y);
  assign Y = A | B;
endmodule

// Hold buffer, 41 to 48 ps at FF and 78 to 101 ps at SS in the kit's Liberty.
module HB4xp67_ASAP7_75t_R (input A, output Y);
  assign #45 Y = A;
endmodule

// The latch is open while CLK is low, so an enable that changes after a rising
// edge acts on the next one.
module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
