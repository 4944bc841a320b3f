// Cell models with the routed delays of the clock controller's cells, for its unit test.
`timescale 1ps/1ps

// DELAYS
// Cell delays in ps of the controller's arcs in the routed layout at SS
// (route-1 with the sign-off parasitics, from the timer's delay calculation),
// wires left out. The source and scan gates and the control merge take the
// values of the pulse gate and the select OR, which are the same cells.
// CORNER_FF scales them to the fast corner by the ratio of the select path's
// delay at the two corners.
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

// WINDOWS
// From the kit's SLVT Liberty at SS (0.63 V, 100 C) and FF, read at 20 ps
// input and clock slew and 2 fF load: ICGx2 setup of ENA before the rising
// edge. ICGx2's hold on ENA is negative (-16 ps at SS), and the window is
// taken up to the edge, where the model's latch closes.
`ifdef CORNER_FF
`define GATE_SETUP 24
`else
`define GATE_SETUP 41
`endif

// Counts of the edges at which an enable or a latch's data moved inside the
// cell's window, by instance, and the outcome that the latch takes there.
package prbx_occ_cell_timing;
  int gate_window_hits [string];
  int latch_window_hits [string];
  logic settle_to_new = 1'b1;
endpackage

// Every cell has a transport delay, so that a runt pulse on a clock net
// reaches the flops however short it is. Each output is evaluated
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

// The latch is open while CLK is low. An enable that moves inside the setup
// window before the rising edge leaves the gate's output unknown for that
// high phase, since the real gate may then give a runt. The source gate is
// the one gate whose enable follows the asynchronous select, so there the
// latch settles to the new or the old value, as the package says.
module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output logic GCLK);
  logic enable_latched;
  logic enable_now;
  logic enable_settled;
  realtime enable_change = -1.0e9;
  realtime clock_rise = -1.0e9;
  string instance_name;
  logic sampling = 1'b0;

  initial begin
    instance_name = $sformatf("%m");
    for (int i = 0; i + 13 <= instance_name.len(); i++) begin
      if (instance_name.substr(i, i + 12) == "u_source_gate") begin
        sampling = 1'b1;
      end
    end
  end

  // enable_settled is the enable as it stood a setup time before its latest
  // change, the value that the latch keeps if it does not take the new one.
  always @(ENA or SE) begin
    if ($realtime - enable_change >= `GATE_SETUP) begin
      enable_settled = enable_now;
    end
    enable_now = ENA | SE;
    enable_change = $realtime;
    if (!CLK) begin
      enable_latched = enable_now;
    end
  end

  always @(negedge CLK) begin
    enable_latched = ENA | SE;
    GCLK <= #(`GATE_FALL) 1'b0;
  end

  // The decision waits 1 ps, so that an enable that moves in the step of the
  // edge is seen, and the high phase then passes whole or not at all.
  always @(posedge CLK) begin
    clock_rise = $realtime;
    #1;
    if ($realtime - 1 - enable_change < `GATE_SETUP) begin
      if (sampling) begin
        prbx_occ_cell_timing::latch_window_hits[instance_name]++;
        enable_latched = prbx_occ_cell_timing::settle_to_new ? enable_now : enable_settled;
      end else begin
        prbx_occ_cell_timing::gate_window_hits[instance_name]++;
        enable_latched = 1'bx;
      end
    end
    if (CLK === 1'b1) begin
      GCLK <= #(`GATE_RISE - 1) (enable_latched === 1'b1) ? 1'b1 : (enable_latched === 1'b0 ? 1'b0 : 1'bx);
    end
  end
endmodule

