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
  logic capture_done;
  logic source_enable;
  logic source_leg;
  logic scan_leg;
  logic control_clk;
  logic capture_synced;
  logic capture_seen;
  logic [1:0] pulse_enable;
  logic gate_enable;
  logic pulse_clk;
  logic shift_select;

  // CONTROL SELECT
  // Rises with scan_en, falls after three hold buffers and the OR gate (150 ps
  // at FF, 330 ps at SS), so the control flops' scan enables are low well
  // before the source clock reaches them.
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

  // SOURCE LEG
  // The gate's latch is open while the source clock is low, so the leg opens
  // and closes only between source pulses. The select is asynchronous to the
  // source clock, and a select that meets the latch's closing edge leaves the
  // latch to resolve, which can only delay that pulse's rise by the time it
  // takes. In test mode the leg also closes once the two pulses are counted
  // out, so no source edge is in flight at the control flops when scan_en
  // rises.
  // The count is done only with the second stage set as well, because a load
  // of 0 into the two stages alone leaves capture_seen at 1 from the last
  // capture, and the leg must then still open.
  assign capture_done = capture_synced & capture_seen & ~pulse_enable[0] & ~pulse_enable[1];
  assign source_enable = ~control_select & ~(test_mode & capture_done);

  prbx_icg u_source_gate (
    .clk       (source_clk),
    .enable    (source_enable),
    .scan_en   (1'b0),
    .gated_clk (source_leg)
  );

  // SCAN LEG
  // scan_en changes only while scan_clk is low (PRBX interface, Test modes), and the
  // gate's latch would also hold a scan pulse whole if it did not.
  prbx_icg u_scan_gate (
    .clk       (scan_clk),
    .enable    (scan_en),
    .scan_en   (1'b0),
    .gated_clk (scan_leg)
  );

  // CONTROL CLOCK
  // Each leg carries only whole pulses of its own clock, so the control flops
  // never see a pulse shorter than a high phase of either clock.
  OR2x2_ASAP7_75t_SL u_control_merge (
    .A (source_leg),
    .B (scan_leg),
    .Y (control_clk)
  );

  // PULSE COUNT
  // ~scan_en is settled before the first source edge of the control clock, so
  // the two stages load in turn and the third edge opens the gate for exactly
  // two source cycles.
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
