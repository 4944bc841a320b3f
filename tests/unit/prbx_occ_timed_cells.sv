// Cell models with the routed delays of the clock controller's cells, for its phase sweep.
`timescale 1ps/1ps

// DELAYS
// Cell delays in ps of the controller's arcs in the routed layout at SS
// (route-1 with the sign-off parasitics, from the timer's delay calculation),
// wires left out. CORNER_FF scales them to the fast corner by the ratio of the
// select path's delay at the two corners.
`ifdef CORNER_FF
`define SCALE(value) ((value) * 47 / 100)
`else
`define SCALE(value) (value)
`endif

`define HOLD_RISE `SCALE(85)
`define HOLD_FALL `SCALE(106)
`define OR_RISE `SCALE(25)
`define OR_FALL `SCALE(29)
`define INVERTER_RISE `SCALE(16)
`define INVERTER_FALL `SCALE(13)
`define NAND_RISE `SCALE(15)
`define NAND_FALL `SCALE(8)
`define GATE_RISE `SCALE(19)
`define GATE_FALL `SCALE(21)

// Every cell has a transport delay, so that a runt pulse at the control mux
// reaches the control flops however short it is. Each output is evaluated
// once at the start, before its inputs first change.
module INVx1_ASAP7_75t_SL (input A, output logic Y);
  always begin
    Y <= #(A ? `INVERTER_FALL : `INVERTER_RISE) ~A;
    @(A);
  end
endmodule

module NAND2x2_ASAP7_75t_SL (input A, input B, output logic Y);
  always begin
    Y <= #((A & B) ? `NAND_FALL : `NAND_RISE) ~(A & B);
    @(A or B);
  end
endmodule

module OR2x2_ASAP7_75t_SL (input A, input B, output logic Y);
  always begin
    Y <= #((A | B) ? `OR_RISE : `OR_FALL) A | B;
    @(A or B);
  end
endmodule

module HB4xp67_ASAP7_75t_R (input A, output logic Y);
  always begin
    Y <= #(A ? `HOLD_RISE : `HOLD_FALL) A;
    @(A);
  end
endmodule

// The latch is open while CLK is low.
module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output logic GCLK);
  logic enable_latched;
  logic gated;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign gated = CLK & enable_latched;

  always begin
    GCLK <= #(gated ? `GATE_RISE : `GATE_FALL) gated;
    @(gated);
  end
endmodule
