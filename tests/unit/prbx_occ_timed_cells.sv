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

// WINDOWS AND LATCH
// From the kit's SLVT Liberty at SS (0.63 V, 100 C) and FF, read at 20 ps
// input and clock slew and 2 fF load: ICGx2 setup of ENA before the rising
// edge, and DHLx1 clock to Q, D to Q, and the setup and hold of D around the
// falling edge. The fast corner takes the FF tables rather than the scale.
// ICGx2's hold on ENA is negative (-16 ps at SS), and the window is taken
// up to the edge, where the model's latch closes.
`ifdef CORNER_FF
`define GATE_SETUP 24
`define LATCH_CLOCK_RISE 24
`define LATCH_CLOCK_FALL 22
`define LATCH_DATA_RISE 15
`define LATCH_DATA_FALL 18
`define LATCH_SETUP 7
`define LATCH_HOLD 9
`else
`define GATE_SETUP 41
`define LATCH_CLOCK_RISE 42
`define LATCH_CLOCK_FALL 38
`define LATCH_DATA_RISE 27
`define LATCH_DATA_FALL 31
`define LATCH_SETUP 12
`define LATCH_HOLD 11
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
// high phase, since the real gate may then give a runt.
module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output logic GCLK);
  logic enable_latched;
  logic gated;
  realtime enable_change = -1.0e9;
  realtime clock_rise = -1.0e9;
  realtime hit_edge = -1.0e9;
  string instance_name;

  initial instance_name = $sformatf("%m");

  task automatic window_hit();
    enable_latched = 1'bx;
    if (hit_edge != clock_rise) begin
      prbx_occ_cell_timing::gate_window_hits[instance_name]++;
    end
    hit_edge = clock_rise;
  endtask

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  always @(ENA or SE) begin
    enable_change = $realtime;
    if (CLK === 1'b1 && $realtime == clock_rise) begin
      window_hit();
    end
  end

  always @(posedge CLK) begin
    clock_rise = $realtime;
    if ($realtime - enable_change < `GATE_SETUP) begin
      window_hit();
    end
  end

  assign gated = CLK & enable_latched;

  always begin
    GCLK <= #((gated !== 1'b0) ? `GATE_RISE : `GATE_FALL) gated;
    @(gated);
  end
endmodule

// The latch is open while CLK is high. It samples an asynchronous select, so
// its data may move inside the window around the falling edge. It then
// settles to the new or the old value, as the package says, by the D to Q
// delay after the edge.
module DHLx1_ASAP7_75t_SL (input D, input CLK, output logic Q);
  logic state;
  logic state_before;
  realtime data_change = -1.0e9;
  realtime clock_rise = -1.0e9;
  realtime clock_fall = -1.0e9;
  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic int data_delay(logic value);
    return value === 1'b0 ? `LATCH_DATA_FALL : `LATCH_DATA_RISE;
  endfunction

  function automatic int clock_delay(logic value);
    return value === 1'b0 ? `LATCH_CLOCK_FALL : `LATCH_CLOCK_RISE;
  endfunction

  task automatic follow(logic value);
    realtime delay;
    // A D change in the step of the rising edge must not land before the
    // value launched by the edge.
    delay = data_delay(value);
    if (clock_rise + clock_delay(value) - $realtime > delay) begin
      delay = clock_rise + clock_delay(value) - $realtime;
    end
    state = value;
    Q <= #(delay) value;
  endtask

  task automatic window_hit();
    prbx_occ_cell_timing::latch_window_hits[instance_name]++;
  endtask

  always @(posedge CLK) begin
    clock_rise = $realtime;
    state = D;
    Q <= #(clock_delay(D)) D;
  end

  always @(D) begin
    if ($realtime - data_change >= `LATCH_SETUP) begin
      state_before = state;
    end
    data_change = $realtime;
    if (CLK === 1'b1) begin
      follow(D);
    end else if ($realtime - clock_fall <= `LATCH_HOLD) begin
      window_hit();
      if (prbx_occ_cell_timing::settle_to_new) begin
        follow(D);
      end
    end
  end

  always @(negedge CLK) begin
    clock_fall = $realtime;
    if ($realtime - data_change < `LATCH_SETUP) begin
      window_hit();
      if (!prbx_occ_cell_timing::settle_to_new) begin
        state = state_before;
        Q <= #(data_delay(state_before)) state_before;
      end
    end
  end
endmodule
