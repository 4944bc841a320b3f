// On-chip clock controller that passes the functional clock, scan_clk in shift and two functional pulses per capture.
module prbx_occ (
  input  logic source_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic domain_clk
);

  // IDLE STATE
  // Every scan load leaves the five control flops at 0, that is both stages of
  // u_capture_sync, capture_seen and pulse_enable[1:0].

  logic [1:0] scan_en_delay;
  logic scan_en_late;
  logic control_select;
  logic control_clk;
  logic capture_synced;
  logic capture_seen;
  logic [1:0] pulse_enable;
  logic gate_enable;
  logic pulse_clk;
  logic shift_select;

  // CONTROL CLOCK
  // The control flops shift on scan_clk and count on the source clock. Their
  // select rises with scan_en but falls only after three hold buffers and the
  // OR gate (150 ps at FF, 330 ps at SS), so the source clock reaches them
  // after their scan enable pins are low and never shifts them at speed. In the idle state a
  // short first pulse after the switch can change only the first synchronizer
  // stage, because every other stage loads the 0 that it already holds.
  HB4xp67_ASAP7_75t_R u_select_delay0 (
    .A (scan_en),
    .Y (scan_en_delay[0])
  );

  HB4xp67_ASAP7_75t_R u_select_delay1 (
    .A (scan_en_delay[0]),
    .Y (scan_en_delay[1])
  );

  HB4xp67_ASAP7_75t_R u_select_delay2 (
    .A (scan_en_delay[1]),
    .Y (scan_en_late)
  );

  OR2x2_ASAP7_75t_SL u_control_select (
    .A (scan_en),
    .B (scan_en_late),
    .Y (control_select)
  );

  prbx_clock_mux u_control_mux (
    .clk0   (source_clk),
    .clk1   (scan_clk),
    .select (control_select),
    .clk    (control_clk)
  );

  // PULSE COUNT
  // The fall of scan_en is synchronized to the source clock, and its first
  // synchronized cycle opens the gate for exactly two source cycles.
  prbx_sync #(
    .WIDTH (1)
  ) u_capture_sync (
    .clk (control_clk),
    .d   (~scan_en),
    .q   (capture_synced)
  );

  always_ff @(posedge control_clk) begin
    capture_seen <= capture_synced;
    pulse_enable[0] <= capture_synced & ~capture_seen;
    pulse_enable[1] <= pulse_enable[0];
  end

  // PULSE GATE
  // The functional clock passes this gate in every mode. Outside test mode it
  // stays open. In test mode it opens for the two pulses, and closes at once
  // when scan_en rises, whatever the control flops hold, so the end of a
  // capture cannot leak a pulse.
  assign gate_enable = ~test_mode | ((pulse_enable[0] | pulse_enable[1]) & ~scan_en);

  // The gate's own test enable is tied low, because scan_en must never open it.
  prbx_icg u_pulse_gate (
    .clk       (source_clk),
    .enable    (gate_enable),
    .scan_en   (1'b0),
    .gated_clk (pulse_clk)
  );

  // OUTPUT MUX
  // scan_clk reaches the domain only in shift. Outside test mode the select
  // stays low whatever scan_en does.
  assign shift_select = test_mode & scan_en;

  prbx_clock_mux u_output_mux (
    .clk0   (pulse_clk),
    .clk1   (scan_clk),
    .select (shift_select),
    .clk    (domain_clk)
  );

endmodule
