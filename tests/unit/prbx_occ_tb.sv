// Testbench of the clock controller for both source periods, in functional mode, shift and capture, and outside the protocol.
`timescale 1ps/1ps

module prbx_occ_tb;

  // CLOCKS
  localparam int CORE_HALF = 470;            // 940 ps stands for 941.176 ps
  localparam int BF_HALF = 1017;             // 2034 ps stands for 2034.505 ps
  localparam int SCAN_HALF = 5000;
  localparam int CAPTURE_LOW = 15000;        // shortest capture in the protocol
  localparam int CAPTURE_TIME = 20000;
  localparam int LOAD_SHIFTS = 5;
  localparam int FUNCTIONAL_TOGGLES = 400;
  localparam int FUNCTIONAL_SHIFTS = 60;
  localparam int GLITCH_STEP = 13;
  localparam int GLITCH_POINTS = 924;        // glitch starts up to 12 ns after the fall
  localparam int GLITCH_FALL_PHASE = 300;
  localparam int STOP_POINTS = 14;
  localparam int START_STEP = 467;
  localparam int LATE_STEP = 7;
  localparam int MODE_STEP = 19;
  localparam int MODE_HOLD = 6000;
  localparam logic [4:0] CAPTURED = 5'b11100; // stage1, stage2, capture_seen, pulse_enable[0], pulse_enable[1]

  // A domain edge follows its clock edge through the pulse gate and the
  // output mux, a control edge through one leg's gate and the merge. The
  // tolerance covers the difference of rise and fall delays along a path.
`ifdef TIMED_CELLS
  localparam int TOLERANCE = 12;
  localparam int SOURCE_LAG = `GATE_RISE + `NAND_FALL + `NAND_RISE;
  localparam int SCAN_LAG = `NAND_FALL + `NAND_RISE;
  localparam int CONTROL_LAG = `GATE_RISE + `OR_RISE;
  localparam int SELECT_LAG = 3 * `HOLD_FALL + `OR_FALL;
`else
  localparam int TOLERANCE = 0;
  localparam int SOURCE_LAG = 0;
  localparam int SCAN_LAG = 0;
  localparam int CONTROL_LAG = 0;
  localparam int SELECT_LAG = 135;
`endif

  function automatic int half_of(int d);
    return d == 0 ? CORE_HALF : BF_HALF;
  endfunction

  function automatic string name_of(int d);
    return d == 0 ? "core" : "bf";
  endfunction

  // Both sources start held low. A held source stops at the next time it
  // reaches its hold level and resumes on its own grid when released.
  logic core_clk = 1'b0;
  logic bf_clk = 1'b0;
  logic [1:0] source_hold = 2'b11;
  logic [1:0] source_hold_level = 2'b00;
  realtime source_rise [2] = '{-1.0e9, -1.0e9};

  always begin
    #(CORE_HALF);
    if (!(source_hold[0] && core_clk == source_hold_level[0])) begin
      if (!core_clk) begin
        source_rise[0] = $realtime;
      end
      core_clk = ~core_clk;
    end
  end

  always begin
    #(BF_HALF);
    if (!(source_hold[1] && bf_clk == source_hold_level[1])) begin
      if (!bf_clk) begin
        source_rise[1] = $realtime;
      end
      bf_clk = ~bf_clk;
    end
  end

  wire [1:0] source_clk = {bf_clk, core_clk};

  task automatic wait_rise(int d);
    if (d == 0) begin
      @(posedge core_clk);
    end else begin
      @(posedge bf_clk);
    end
  endtask

  task automatic hold_source(int d, logic level);
    source_hold_level[d] = level;
    source_hold[d] = 1'b1;
    wait (source_clk[d] == level);
  endtask

  task automatic release_source(int d);
    source_hold[d] = 1'b0;
  endtask

  function automatic bit source_stopped(int d);
    return source_hold[d] && source_clk[d] == source_hold_level[d];
  endfunction

  // SCAN CLOCK
  logic scan_clk = 1'b0;
  logic scan_running = 1'b0;
  realtime scan_rise = -1.0e9;

  task automatic shift(int cycles);
    scan_running = 1'b1;
    repeat (cycles) begin
      #(SCAN_HALF);
      scan_rise = $realtime;
      scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
    scan_running = 1'b0;
  endtask

  // DEVICES
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic core_domain_clk;
  logic bf_domain_clk;

  prbx_occ u_core_occ (
    .source_clk (core_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .domain_clk (core_domain_clk)
  );

  prbx_occ u_bf_occ (
    .source_clk (bf_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .domain_clk (bf_domain_clk)
  );

  wire [1:0] domain_clk = {bf_domain_clk, core_domain_clk};

  // The control clock is watched at the merge output and at the clock pin
  // of the synchronizer, two nets per controller.
  wire [3:0] control_net = {u_bf_occ.u_capture_sync.clk, u_bf_occ.control_clk, u_core_occ.u_capture_sync.clk,
                            u_core_occ.control_clk};

  wire [4:0] core_state = {u_core_occ.u_capture_sync.stage1, u_core_occ.u_capture_sync.stage2, u_core_occ.capture_seen,
                           u_core_occ.pulse_enable[0], u_core_occ.pulse_enable[1]};
  wire [4:0] bf_state = {u_bf_occ.u_capture_sync.stage1, u_bf_occ.u_capture_sync.stage2, u_bf_occ.capture_seen,
                         u_bf_occ.pulse_enable[0], u_bf_occ.pulse_enable[1]};

  function automatic logic [4:0] state_of(int d);
    return d == 0 ? core_state : bf_state;
  endfunction

  // VERDICTS
  // Failures are counted per part, and each part ends with one line.
  int errors = 0;
  int part_errors = 0;
  int parts_passed = 0;
  int parts_failed = 0;
  string part = "power-up";
  string point = "";
  int notes = 0;

  task automatic fail(string message);
    if (errors < 60) begin
      $display("%0t ps ERROR %s%s: %s", $realtime, part, point, message);
    end
    errors++;
    part_errors++;
  endtask

  function automatic void note(string message);
    if (notes < 60) begin
      $display("%0t ps NOTE %s%s: %s", $realtime, part, point, message);
    end
    notes++;
  endfunction

  task automatic begin_part(string name);
    part = name;
    point = "";
    part_errors = 0;
  endtask

  task automatic end_part(string summary);
    point = "";
    if (part_errors == 0) begin
      parts_passed++;
      $display("prbx_occ_tb: %s: %s: PASS", part, summary);
    end else begin
      parts_failed++;
      $display("prbx_occ_tb: %s: %s: FAIL, %0d errors", part, summary, part_errors);
    end
  endtask

  // PROTOCOL
  // scan_en moves only while scan_clk is low, stays low for CAPTURE_LOW in
  // each capture, and test_mode moves only with every clock stopped. The
  // parts that break it on purpose say so.
  logic outside_protocol = 1'b0;
  realtime scan_en_fall = -1.0e9;
  realtime scan_en_rise = -1.0e9;
  int protocol_errors = 0;
  int protocol_captures = 0;
  logic [1:0] unload_pending = 2'b00;

  task automatic protocol_fail(string message);
    protocol_errors++;
    fail($sformatf("protocol broken by the testbench: %s", message));
  endtask

  always @(scan_en) begin
    if (test_mode === 1'b1 && !outside_protocol) begin
      assert (scan_clk === 1'b0)
      else protocol_fail("scan_en moved while scan_clk was high");
    end
    if (scan_en === 1'b0) begin
      scan_en_fall = $realtime;
    end else if (scan_en === 1'b1) begin
      if (test_mode === 1'b1 && !outside_protocol) begin
        protocol_captures++;
        assert ($realtime - scan_en_fall >= CAPTURE_LOW)
        else protocol_fail($sformatf("scan_en low for %0t ps", $realtime - scan_en_fall));
      end
      scan_en_rise = $realtime;
      if (test_mode === 1'b1) begin
        unload_pending = 2'b11;
      end
    end
  end

  always @(test_mode) begin
    if (!outside_protocol) begin
      assert (source_stopped(0) && source_stopped(1) && !scan_running && scan_clk === 1'b0)
      else protocol_fail("test_mode moved while a clock ran");
    end
  end

  // WINDOWS
  // The timed cells count the edges at which a gate's enable or the source
  // latch's data moved inside the cell's setup and hold window.
  localparam int SOURCE_GATE = 0;
  localparam int PULSE_GATE = 1;
  localparam int SCAN_GATE = 2;
  int gate_base [2][3];
  int latch_base [2];

  function automatic int gate_hits(int d, int gate);
`ifdef TIMED_CELLS
    string path;
    path = $sformatf("prbx_occ_tb.%s.%s.u_cell", d == 0 ? "u_core_occ" : "u_bf_occ",
                     gate == SOURCE_GATE ? "u_source_gate" : gate == PULSE_GATE ? "u_pulse_gate" : "u_scan_gate");
    return prbx_occ_cell_timing::gate_window_hits.exists(path) ? prbx_occ_cell_timing::gate_window_hits[path] : 0;
`else
    return 0;
`endif
  endfunction

  function automatic int latch_hits(int d);
`ifdef TIMED_CELLS
    string path;
    path = $sformatf("prbx_occ_tb.%s.u_source_gate.u_cell", d == 0 ? "u_core_occ" : "u_bf_occ");
    return prbx_occ_cell_timing::latch_window_hits.exists(path) ? prbx_occ_cell_timing::latch_window_hits[path] : 0;
`else
    return 0;
`endif
  endfunction

  // Inside its window the source gate's latch settles to the new enable when
  // this is set and keeps the old otherwise.
  task automatic set_latch_outcome(logic take_new);
`ifdef TIMED_CELLS
    prbx_occ_cell_timing::settle_to_new = take_new;
`endif
  endtask

  // POINT COUNTERS
  int control_runts [4];
  int control_other [4];                     // whole neither source nor scan_clk pulse, and no runt
  int control_unknown [4];
  int control_capture_edges [4];
  int control_shift_source [4];              // source edges in shift after the in-flight one
  int control_in_flight [4];
  int control_masked [4];                    // scan_clk pulses inside a control high phase that began earlier
  realtime control_longest [4];
  realtime control_shortest [4];
  realtime control_first [2];
  int domain_runts [2];
  int domain_other [2];
  int domain_unknown [2];
  int domain_shift_pulses [2];
  int domain_source_pulses [2];
  int domain_pulses [2];
  int capture_whole [2];
  realtime capture_rise [2][$];
  logic [4:0] unload [2];
  logic [1:0] unload_from_scan;
  logic [4:0] captured_state [2];
  realtime domain_runt_shortest [2];
  realtime domain_runt_longest [2];

  task automatic clear_point();
    for (int n = 0; n < 4; n++) begin
      control_runts[n] = 0;
      control_other[n] = 0;
      control_unknown[n] = 0;
      control_capture_edges[n] = 0;
      control_shift_source[n] = 0;
      control_in_flight[n] = 0;
      control_masked[n] = 0;
      control_longest[n] = 0;
      control_shortest[n] = 1.0e9;
    end
    for (int d = 0; d < 2; d++) begin
      control_first[d] = -1;
      domain_runts[d] = 0;
      domain_other[d] = 0;
      domain_unknown[d] = 0;
      domain_shift_pulses[d] = 0;
      domain_source_pulses[d] = 0;
      domain_pulses[d] = 0;
      capture_whole[d] = 0;
      capture_rise[d].delete();
      unload[d] = 'x;
      captured_state[d] = 'x;
      domain_runt_shortest[d] = 1.0e9;
      domain_runt_longest[d] = 0;
      latch_base[d] = latch_hits(d);
      for (int gate = 0; gate < 3; gate++) begin
        gate_base[d][gate] = gate_hits(d, gate);
      end
    end
    unload_from_scan = 2'b00;
    unload_pending = 2'b00;
  endtask

  function automatic int point_gate_hits(int d, int gate);
    return gate_hits(d, gate) - gate_base[d][gate];
  endfunction

  function automatic int point_latch_hits(int d);
    return latch_hits(d) - latch_base[d];
  endfunction

  function automatic bit started_by(realtime clock_rise, int lag);
    return $realtime - clock_rise >= 0 && $realtime - clock_rise <= lag + TOLERANCE;
  endfunction

  function automatic bit close_to(realtime value, int target);
    return value >= target - TOLERANCE && value <= target + TOLERANCE;
  endfunction

  // CONTROL CLOCK MONITORS
  // Every high phase must be a whole source or scan_clk pulse, started by
  // that clock's edge. A runt is a high phase shorter than the source's own
  // high phase less the tolerance.
  for (genvar n = 0; n < 4; n++) begin : g_control
    localparam int D = n / 2;
    realtime rise_time = 0;
    logic from_source = 1'b0;
    logic from_scan = 1'b0;
    logic known = 1'b0;

    always @(control_net[n]) begin
      if ($isunknown(control_net[n])) begin
        control_unknown[n]++;
        known = 1'b0;
        if (test_mode === 1'b1) begin
          note($sformatf("%s control clock net %0d unknown", name_of(D), n % 2));
        end
      end else if (control_net[n]) begin
        rise_time = $realtime;
        known = 1'b1;
        from_source = started_by(source_rise[D], CONTROL_LAG);
        from_scan = started_by(scan_rise, CONTROL_LAG);
        if (from_source && !from_scan && test_mode === 1'b1) begin
          if (scan_en === 1'b0) begin
            control_capture_edges[n]++;
            if (n % 2 == 0 && control_first[D] < 0) begin
              control_first[D] = $realtime - scan_en_fall;
            end
          end else if ($realtime - scan_en_rise > CONTROL_LAG + TOLERANCE) begin
            control_shift_source[n]++;
            note($sformatf("%s source edge at the control flops %0t ps after scan_en rose", name_of(D),
                           $realtime - scan_en_rise));
          end else begin
            control_in_flight[n]++;
          end
        end
        if (n % 2 == 0 && unload_pending[D]) begin
          unload_pending[D] = 1'b0;
          unload[D] = state_of(D);
          unload_from_scan[D] = from_scan;
        end
      end else if (known) begin
        realtime width;
        width = $realtime - rise_time;
        if (width < control_shortest[n]) begin
          control_shortest[n] = width;
        end
        if (width > control_longest[n]) begin
          control_longest[n] = width;
        end
        if (width < half_of(D) - TOLERANCE) begin
          control_runts[n]++;
          note($sformatf("%s control clock net %0d runt of %0t ps", name_of(D), n % 2, width));
        end else if (!(from_source && close_to(width, half_of(D))) && !(from_scan && close_to(width, SCAN_HALF))) begin
          control_other[n]++;
          if (test_mode === 1'b1) begin
            note($sformatf("%s control clock net %0d pulse of %0t ps, started by %s", name_of(D), n % 2, width,
                           from_source ? "the source" : from_scan ? "scan_clk" : "no clock edge"));
          end
        end
      end
    end

    always @(negedge scan_clk) begin
      if (known && control_net[n] === 1'b1 && rise_time < scan_rise) begin
        control_masked[n]++;
      end
    end
  end

  // DOMAIN CLOCK MONITORS
  for (genvar d = 0; d < 2; d++) begin : g_domain
    realtime rise_time = 0;
    logic from_source = 1'b0;
    logic from_scan = 1'b0;
    logic known = 1'b0;
    logic in_capture = 1'b0;

    always @(domain_clk[d]) begin
      if ($isunknown(domain_clk[d])) begin
        domain_unknown[d]++;
        known = 1'b0;
        note($sformatf("%s domain clock unknown", name_of(d)));
      end else if (domain_clk[d]) begin
        rise_time = $realtime;
        known = 1'b1;
        domain_pulses[d]++;
        from_source = close_to($realtime - source_rise[d], SOURCE_LAG);
        from_scan = close_to($realtime - scan_rise, SCAN_LAG);
        in_capture = test_mode === 1'b1 && scan_en === 1'b0;
        if (in_capture) begin
          capture_rise[d].push_back($realtime);
        end else if (test_mode === 1'b1) begin
          domain_shift_pulses[d]++;
        end
      end else if (known) begin
        realtime width;
        width = $realtime - rise_time;
        if (width < half_of(d) - TOLERANCE) begin
          domain_runts[d]++;
          domain_runt_shortest[d] = width < domain_runt_shortest[d] ? width : domain_runt_shortest[d];
          domain_runt_longest[d] = width > domain_runt_longest[d] ? width : domain_runt_longest[d];
          note($sformatf("%s domain clock runt of %0t ps", name_of(d), width));
        end else if (from_source && close_to(width, half_of(d))) begin
          domain_source_pulses[d]++;
          if (in_capture) begin
            capture_whole[d]++;
          end
        end else if (!(from_scan && close_to(width, SCAN_HALF))) begin
          domain_other[d]++;
          note($sformatf("%s domain clock pulse of %0t ps, started by %s", name_of(d), width,
                         from_source ? "the source" : from_scan ? "scan_clk" : "no clock edge"));
        end
      end
    end
  end

  // CAPTURE AND LOAD
  // scan_en falls a given time after a rising edge of one source and rises
  // a given time after one of its rising edges at least CAPTURE_LOW later.
  task automatic capture(int d, int fall_phase, int rise_phase);
    wait_rise(d);
    #(fall_phase);
    scan_en = 1'b0;
    #(CAPTURE_LOW);
    wait_rise(d);
    #(rise_phase);
    captured_state[0] = core_state;
    captured_state[1] = bf_state;
    scan_en = 1'b1;
  endtask

  task automatic load();
    shift(LOAD_SHIFTS);
    #(SCAN_HALF);
  endtask

  task automatic check_loaded(int d);
    if (state_of(d) !== 5'b0) begin
      fail($sformatf("%s control flops %b after the load, not 00000", name_of(d), state_of(d)));
    end
  endtask

  // The control clock of one controller: whole pulses, no unknown, and no
  // source edge in shift.
  task automatic check_control_clock(int d);
    for (int n = 2 * d; n < 2 * d + 2; n++) begin
      if (control_runts[n] != 0 || control_other[n] != 0 || control_unknown[n] != 0) begin
        fail($sformatf("%s control clock net %0d: %0d runts (shortest %0t ps), %0d other pulses, %0d unknown",
                       name_of(d), n % 2, control_runts[n], control_shortest[n], control_other[n], control_unknown[n]));
      end
      if (control_masked[n] != 0) begin
        fail($sformatf("%s control clock net %0d: %0d scan_clk pulses lost in a longer high phase", name_of(d), n % 2,
                       control_masked[n]));
      end
      if (control_shift_source[n] != 0 || control_in_flight[n] != 0) begin
        fail($sformatf("%s control clock net %0d: %0d source edges while scan_en was high", name_of(d), n % 2,
                       control_shift_source[n] + control_in_flight[n]));
      end
    end
  endtask

  // The sweeps count the unload apart, for its own verdict.
  logic sweeping = 1'b0;
  int unload_mismatches = 0;
  string unload_examples = "";

  // One capture within the protocol and the load after it, for one
  // controller.
  task automatic check_capture(int d);
    realtime spacing;
    if (capture_rise[d].size() != 2 || capture_whole[d] != 2) begin
      fail($sformatf("%s: %0d capture pulses, %0d whole", name_of(d), capture_rise[d].size(), capture_whole[d]));
    end else begin
      spacing = capture_rise[d][1] - capture_rise[d][0];
      if (!close_to(spacing, 2 * half_of(d))) begin
        fail($sformatf("%s: capture pulses %0t ps apart", name_of(d), spacing));
      end
    end
    if (domain_runts[d] != 0 || domain_other[d] != 0 || domain_unknown[d] != 0) begin
      fail($sformatf("%s domain clock: %0d runts, %0d other pulses, %0d unknown", name_of(d), domain_runts[d],
                     domain_other[d], domain_unknown[d]));
    end
    if (domain_shift_pulses[d] != LOAD_SHIFTS) begin
      fail($sformatf("%s domain clock: %0d pulses in a load of %0d", name_of(d), domain_shift_pulses[d], LOAD_SHIFTS));
    end
    check_control_clock(d);
    for (int n = 2 * d; n < 2 * d + 2; n++) begin
      if (control_capture_edges[n] != 5) begin
        fail($sformatf("%s control clock net %0d: %0d source edges in the capture, not 5", name_of(d), n % 2,
                       control_capture_edges[n]));
      end
    end
    if (captured_state[d] !== CAPTURED) begin
      fail($sformatf("%s control flops %b when scan_en rose, not %b", name_of(d), captured_state[d], CAPTURED));
    end
    if (unload[d] !== CAPTURED || !unload_from_scan[d]) begin
      if (sweeping) begin
        unload_mismatches++;
        if (unload_mismatches <= 4) begin
          unload_examples = {unload_examples, $sformatf(" %s%s %b", name_of(d), point, unload[d])};
        end
      end else begin
        fail($sformatf("%s unload %b at the first shift edge, from %s", name_of(d), unload[d],
                       unload_from_scan[d] ? "scan_clk" : "another edge"));
      end
    end
    check_loaded(d);
    for (int gate = 0; gate < 3; gate++) begin
      if (point_gate_hits(d, gate) != 0) begin
        fail($sformatf("%s %s gate: enable moved inside its window %0d times", name_of(d),
                       gate == SOURCE_GATE ? "source" : gate == PULSE_GATE ? "pulse" : "scan", point_gate_hits(d, gate)));
      end
    end
  endtask

  task automatic normal_capture(int d, int phase);
    clear_point();
    capture(d, phase, phase);
    load();
    check_capture(0);
    check_capture(1);
  endtask

  // SWEEP FIGURES
  realtime first_pulse_min [2];
  realtime first_pulse_max [2];
  realtime first_edge_min [2];
  realtime first_edge_max [2];

  task automatic clear_figures();
    for (int d = 0; d < 2; d++) begin
      first_pulse_min[d] = 1.0e9;
      first_pulse_max[d] = 0;
      first_edge_min[d] = 1.0e9;
      first_edge_max[d] = 0;
    end
  endtask

  task automatic add_figures(realtime fall_time);
    realtime delay;
    for (int d = 0; d < 2; d++) begin
      if (capture_rise[d].size() > 0) begin
        delay = capture_rise[d][0] - fall_time;
        first_pulse_min[d] = delay < first_pulse_min[d] ? delay : first_pulse_min[d];
        first_pulse_max[d] = delay > first_pulse_max[d] ? delay : first_pulse_max[d];
      end
      if (control_first[d] >= 0) begin
        first_edge_min[d] = control_first[d] < first_edge_min[d] ? control_first[d] : first_edge_min[d];
        first_edge_max[d] = control_first[d] > first_edge_max[d] ? control_first[d] : first_edge_max[d];
      end
    end
  endtask

  // OUTSIDE THE PROTOCOL
  // What the captures of one case did, for the cases that only record it.
  int whole_count [2][5];                    // points with 0, 1, 2, 3, 4 or more whole capture pulses
  int runt_points [2];
  realtime runt_shortest [2];
  realtime runt_longest [2];
  int domain_unknown_points [2];
  int control_runt_total;
  int control_unknown_points;
  int control_other_total;
  realtime control_longest_total;
  int control_masked_total;
  int shift_source_total;
  int source_window_total;
  int pulse_window_total;
  int scan_window_total;
  int latch_window_total;
  int unload_other;
  logic [31:0] unload_seen;
  string unknown_examples;

  task automatic clear_record();
    for (int d = 0; d < 2; d++) begin
      for (int count = 0; count < 5; count++) begin
        whole_count[d][count] = 0;
      end
      runt_points[d] = 0;
      runt_shortest[d] = 1.0e9;
      runt_longest[d] = 0;
      domain_unknown_points[d] = 0;
    end
    control_runt_total = 0;
    control_unknown_points = 0;
    control_other_total = 0;
    control_longest_total = 0;
    control_masked_total = 0;
    shift_source_total = 0;
    source_window_total = 0;
    pulse_window_total = 0;
    scan_window_total = 0;
    latch_window_total = 0;
    unload_other = 0;
    unload_seen = 0;
    unknown_examples = "";
  endtask

  task automatic add_record(logic [1:0] domains);
    for (int d = 0; d < 2; d++) begin
      if (!domains[d]) begin
        continue;
      end
      whole_count[d][capture_whole[d] > 4 ? 4 : capture_whole[d]]++;
      if (domain_runts[d] != 0) begin
        runt_points[d]++;
        runt_shortest[d] = domain_runt_shortest[d] < runt_shortest[d] ? domain_runt_shortest[d] : runt_shortest[d];
        runt_longest[d] = domain_runt_longest[d] > runt_longest[d] ? domain_runt_longest[d] : runt_longest[d];
      end
      domain_unknown_points[d] += domain_unknown[d] != 0;
      control_runt_total += control_runts[2 * d] + control_runts[2 * d + 1];
      control_other_total += control_other[2 * d];
      control_masked_total += control_masked[2 * d];
      if (control_other[2 * d] != 0 && control_longest[2 * d] > control_longest_total) begin
        control_longest_total = control_longest[2 * d];
      end
      shift_source_total += control_shift_source[2 * d];
      if (control_unknown[2 * d] != 0 || control_unknown[2 * d + 1] != 0) begin
        control_unknown_points++;
        if (control_unknown_points <= 4) begin
          unknown_examples = {unknown_examples, " ", name_of(d), point};
        end
      end
      source_window_total += point_gate_hits(d, SOURCE_GATE);
      pulse_window_total += point_gate_hits(d, PULSE_GATE);
      scan_window_total += point_gate_hits(d, SCAN_GATE);
      latch_window_total += point_latch_hits(d);
      if (unload[d] !== CAPTURED) begin
        unload_other++;
        if (!$isunknown(unload[d])) begin
          unload_seen[unload[d]] = 1'b1;
        end
      end
    end
  endtask

  function automatic string unload_values();
    string text = "";
    for (int value = 0; value < 32; value++) begin
      if (unload_seen[value]) begin
        text = {text, $sformatf(" %05b", value[4:0])};
      end
    end
    return text;
  endfunction

  function automatic string runt_text(int d);
    if (runt_points[d] == 0) begin
      return $sformatf("%s domain runts at 0 points", name_of(d));
    end
    return $sformatf("%s domain runts at %0d points (%0t to %0t ps)", name_of(d), runt_points[d], runt_shortest[d],
                     runt_longest[d]);
  endfunction

  function automatic string capture_record(int d);
    return $sformatf("%s 0/1/2/3/4+ whole capture pulses at %0d/%0d/%0d/%0d/%0d points", name_of(d), whole_count[d][0],
                     whole_count[d][1], whole_count[d][2], whole_count[d][3], whole_count[d][4]);
  endfunction

  function automatic string clock_record(logic [1:0] domains);
    string text = "";
    for (int d = 0; d < 2; d++) begin
      if (domains[d]) begin
        text = {text, runt_text(d), domain_unknown_points[d] != 0
                ? $sformatf(", %s domain unknown at %0d points", name_of(d), domain_unknown_points[d]) : "", "; "};
      end
    end
    return {text, $sformatf({"control clock runts %0d, unknown at %0d points, other pulses %0d%s, scan_clk pulses lost in them %0d,",
                             " source edges in shift %0d; inside the window: source gate enable %0d, pulse gate enable %0d,",
                             " scan gate enable %0d, source gate enable at its sampling %0d"},
                            control_runt_total, control_unknown_points, control_other_total,
                            control_other_total != 0 ? $sformatf(" (up to %0t ps high)", control_longest_total) : "",
                            control_masked_total, shift_source_total, source_window_total, pulse_window_total,
                            scan_window_total, latch_window_total)};
  endfunction

  function automatic string unload_record();
    return $sformatf("unload other than %b at %0d points%s", CAPTURED, unload_other, unload_values());
  endfunction

  // SEQUENCE
  initial begin
    // Power-up: test mode, every clock held low, control flops unknown.
    begin_part("power-up");
    #(5000);
    clear_point();
    load();
    check_loaded(0);
    check_loaded(1);
    release_source(0);
    release_source(1);
    #(10000);
    normal_capture(1, 500);
    end_part("one load from the unknown start state, then a capture with 2 whole pulses per domain");

    // The controller has no reset input, so a reset during a capture cannot
    // reach it. The power-up part shows that its state comes from the load.
    $display("prbx_occ_tb: reset: the controller has no reset input, nothing to drive; its state comes from the load alone (power-up part)");

    // Functional mode, entered with every clock held low.
    begin_part("test_mode with clocks stopped");
    hold_source(0, 1'b0);
    hold_source(1, 1'b0);
    clear_point();
    test_mode = 1'b0;
    #(1000);
    scan_en = 1'b0;
    #(1000);
    release_source(0);
    release_source(1);
    #(20000);
    for (int d = 0; d < 2; d++) begin
      if (domain_runts[d] != 0 || domain_other[d] != 0 || domain_unknown[d] != 0 || domain_source_pulses[d] == 0) begin
        fail($sformatf("%s domain clock leaving test mode: %0d whole pulses, %0d runts, %0d other, %0d unknown",
                       name_of(d), domain_source_pulses[d], domain_runts[d], domain_other[d], domain_unknown[d]));
      end
    end
    begin
      string saved_part;
      int saved_errors;
      saved_part = part;
      saved_errors = part_errors;

      // Every source edge passes, whatever scan_en and scan_clk do.
      begin_part("functional mode");
      @(negedge core_clk);
      clear_point();
      #(2 * CORE_HALF * 100);
      if (domain_pulses[0] != 100 || domain_source_pulses[0] < 99 || domain_runts[0] != 0 || domain_other[0] != 0) begin
        fail($sformatf("%0d core pulses in 100 periods, %0d whole", domain_pulses[0], domain_source_pulses[0]));
      end
      if (domain_pulses[1] < 46 || domain_pulses[1] > 47 || domain_source_pulses[1] < domain_pulses[1] - 1
          || domain_runts[1] != 0 || domain_other[1] != 0) begin
        fail($sformatf("%0d bf pulses in 94 ns, %0d whole", domain_pulses[1], domain_source_pulses[1]));
      end
      begin
        realtime toggles_begin;
        int expected [2];
        @(negedge core_clk);
        clear_point();
        toggles_begin = $realtime;
        fork
          shift(FUNCTIONAL_SHIFTS);
          for (int toggle = 0; toggle < FUNCTIONAL_TOGGLES; toggle++) begin
            #(1 + (toggle * 613) % 2999) scan_en = ~scan_en;
          end
        join
        scan_en = 1'b0;
        @(negedge bf_clk);
        @(negedge core_clk);
        for (int d = 0; d < 2; d++) begin
          expected[d] = int'(($realtime - toggles_begin) / (2 * half_of(d)));
          if (domain_pulses[d] < expected[d] - 1 || domain_pulses[d] > expected[d] + 1
              || domain_source_pulses[d] < domain_pulses[d] - 1 || domain_runts[d] != 0 || domain_other[d] != 0) begin
            fail($sformatf("%s: %0d pulses, %0d whole, %0d runts, expected %0d source pulses", name_of(d),
                           domain_pulses[d], domain_source_pulses[d], domain_runts[d], expected[d]));
          end
        end
        end_part($sformatf("100 core periods, then %0d scan_en toggles and %0d scan_clk cycles: %0d core and %0d bf edges passed, no scan_clk edge",
                           FUNCTIONAL_TOGGLES, FUNCTIONAL_SHIFTS, domain_pulses[0], domain_pulses[1]));
      end
      part = saved_part;
      part_errors = saved_errors;
    end

    // Back to test mode, again with every clock held low.
    hold_source(0, 1'b0);
    hold_source(1, 1'b0);
    scan_en = 1'b1;
    #(1000);
    clear_point();
    test_mode = 1'b1;
    #(1000);
    release_source(0);
    release_source(1);
    #(10000);
    // The sampling latch still holds the open select of functional mode, so
    // the first source edge after the clocks start reaches the control flops
    // once, before the load. It is counted and allowed here.
    begin
      int entry_edges = 0;
      for (int n = 0; n < 4; n++) begin
        entry_edges += control_shift_source[n] + control_in_flight[n];
      end
      $display("prbx_occ_tb: test_mode with clocks stopped: %0d source edges at the control flops after the clocks started, before the load",
               entry_edges);
      if (entry_edges > 4) begin
        fail($sformatf("%0d source edges at the control flops after the clocks started, more than one a net", entry_edges));
      end
    end
    clear_point();
    load();
    check_loaded(0);
    check_loaded(1);
    check_control_clock(0);
    check_control_clock(1);
    normal_capture(0, 200);
    end_part("left test mode and came back with the clocks held low; functional pulses whole, then a load and a capture with 2 pulses");

    // The top-level testbench loads 0 into the two synchronizer stages alone,
    // and leaves capture_seen at 1 from the capture before.
    begin_part("stages-only load");
    for (int d = 0; d < 2; d++) begin
      normal_capture(d, 300);
      capture(d, 300, 300);
      #(SCAN_HALF);
      force u_core_occ.u_capture_sync.stage1 = 1'b0;
      force u_core_occ.u_capture_sync.stage2 = 1'b0;
      force u_bf_occ.u_capture_sync.stage1 = 1'b0;
      force u_bf_occ.u_capture_sync.stage2 = 1'b0;
      #(1);
      release u_core_occ.u_capture_sync.stage1;
      release u_core_occ.u_capture_sync.stage2;
      release u_bf_occ.u_capture_sync.stage1;
      release u_bf_occ.u_capture_sync.stage2;
      if (state_of(d) !== 5'b00100) begin
        fail($sformatf("%s control flops %b after the stages-only load, not 00100", name_of(d), state_of(d)));
      end
      clear_point();
      capture(d, 300, 300);
      load();
      check_capture(d);
    end
    end_part("the two synchronizer stages loaded with 0 and capture_seen left at 1, then a capture with 2 whole pulses");

    // Phase sweeps: scan_en falls and rises at every ps of each source period.
    sweeping = 1'b1;
    for (int d = 0; d < 2; d++) begin
      int latch_total;
      int whole_points;
      int runt_points_sweep;
      realtime runt_shortest_sweep;
      begin_part($sformatf("capture sweep %s", name_of(d)));
      clear_figures();
      latch_total = 0;
      whole_points = 0;
      runt_points_sweep = 0;
      runt_shortest_sweep = 1.0e9;
      for (int phase = 0; phase < 2 * half_of(d); phase++) begin
        realtime fall_time;
        point = $sformatf(" at %0d ps", phase);
        set_latch_outcome(phase % 2);
        clear_point();
        wait_rise(d);
        #(phase);
        fall_time = $realtime;
        scan_en = 1'b0;
        #(CAPTURE_LOW);
        wait_rise(d);
        #(phase);
        captured_state[0] = core_state;
        captured_state[1] = bf_state;
        scan_en = 1'b1;
        load();
        check_capture(0);
        check_capture(1);
        add_figures(fall_time);
        latch_total += point_latch_hits(0) + point_latch_hits(1);
        whole_points += capture_whole[0] == 2 && capture_rise[0].size() == 2 && capture_whole[1] == 2
                        && capture_rise[1].size() == 2;
        if (control_runts[0] + control_runts[1] + control_runts[2] + control_runts[3] != 0) begin
          runt_points_sweep++;
          for (int n = 0; n < 4; n++) begin
            runt_shortest_sweep = control_shortest[n] < runt_shortest_sweep ? control_shortest[n] : runt_shortest_sweep;
          end
        end
      end
      end_part($sformatf({"%0d points, scan_en falling and rising at each ps of the %s period; 2 whole pulses in both domains at %0d,",
                          " control clock runts at %0d%s;",
                          " first core pulse %0t to %0t ps and first bf pulse %0t to %0t ps after the fall,",
                          " first control edge %0t to %0t ps (core) and %0t to %0t ps (bf), select delay %0d ps;",
                          " source gate enable inside its window %0d times, settling to each value in turn"},
                         2 * half_of(d), name_of(d), whole_points, runt_points_sweep,
                         runt_points_sweep != 0 ? $sformatf(" (shortest %0t ps)", runt_shortest_sweep) : "",
                         first_pulse_min[0], first_pulse_max[0], first_pulse_min[1],
                         first_pulse_max[1], first_edge_min[0], first_edge_max[0], first_edge_min[1], first_edge_max[1],
                         SELECT_LAG, latch_total));
    end
    sweeping = 1'b0;

    // Unload: the five control flops at the first shift edge after each
    // sweep capture, as the chain shifts them out.
    begin_part("unload");
    if (unload_mismatches != 0) begin
      fail($sformatf("%0d unloads other than %b or not at a scan_clk edge, e.g.%s", unload_mismatches, CAPTURED,
                     unload_examples));
    end
    end_part($sformatf("stage1, stage2, capture_seen, pulse_enable[0], pulse_enable[1] at the first shift edge after each of the %0d sweep captures in both controllers: %0d other than %b",
                       2 * (CORE_HALF + BF_HALF), unload_mismatches, CAPTURED));

    // Glitches on scan_en during the capture, and a capture cut short. The
    // domain clock may lose pulses, the control clock must stay whole.
    begin_part("scan_en glitch");
    outside_protocol = 1'b1;
    for (int shape = 0; shape < 4; shape++) begin
      int width;
      string shape_name;
      int not_loaded;
      width = shape == 0 ? 30 : shape == 1 ? 100 : shape == 2 ? 1000 : 0;
      shape_name = shape == 3 ? "scan_en rising for good" : $sformatf("%0d ps glitch", width);
      clear_record();
      not_loaded = 0;
      for (int step = 0; step < GLITCH_POINTS; step++) begin
        realtime fall_time;
        point = $sformatf(" at %0d ps", step * GLITCH_STEP);
        set_latch_outcome(step % 2);
        clear_point();
        wait_rise(1);
        #(GLITCH_FALL_PHASE);
        fall_time = $realtime;
        scan_en = 1'b0;
        #(step * GLITCH_STEP);
        scan_en = 1'b1;
        if (width > 0) begin
          #(width);
          scan_en = 1'b0;
          #(fall_time + CAPTURE_TIME - $realtime);
          scan_en = 1'b1;
        end else begin
          #(fall_time + CAPTURE_TIME - $realtime);
        end
        load();
        add_record(2'b11);
        not_loaded += (core_state !== 5'b0) + (bf_state !== 5'b0);
      end
      point = "";
      $display("prbx_occ_tb: scan_en glitch: %s, starting 0 to %0d ps after the fall in %0d ps steps: %s, %s; %s; %s",
               shape_name, (GLITCH_POINTS - 1) * GLITCH_STEP, GLITCH_STEP, capture_record(0), capture_record(1),
               clock_record(2'b11), unload_record());
      if (control_runt_total != 0 || control_unknown_points != 0) begin
        fail($sformatf("%s: control clock runts %0d, unknown at %0d points, e.g.%s", shape_name, control_runt_total,
                       control_unknown_points, unknown_examples));
      end
      if (not_loaded != 0) begin
        fail($sformatf("%s: %0d loads after it left the control flops other than 00000", shape_name, not_loaded));
      end
    end
    outside_protocol = 1'b0;
    normal_capture(1, 100);
    end_part("the control clock must carry no runt and no unknown pulse, each load after a glitch must give 00000, and the next capture must be normal");

    // Stopped and started sources in test mode.
    begin_part("stopped source");
    for (int d = 0; d < 2; d++) begin
      for (int level = 0; level < 2; level++) begin
        string stop_name;
        string level_name;
        level_name = level ? "held high" : "held low";
        stop_name = $sformatf("%s %s", name_of(d), level_name);

        // Stopped and restarted in shift.
        point = $sformatf(" %s in shift", level_name);
        clear_point();
        shift(2);
        hold_source(d, level);
        shift(LOAD_SHIFTS);
        release_source(d);
        shift(LOAD_SHIFTS);
        #(SCAN_HALF);
        check_control_clock(0);
        check_control_clock(1);
        check_loaded(0);
        check_loaded(1);
        normal_capture(d, 0);

        // Stopped at each half period of the capture, released in the shift
        // after it.
        clear_record();
        for (int stop = 0; stop < STOP_POINTS; stop++) begin
          realtime fall_time;
          point = $sformatf(" %s %0d half periods into the capture", level_name, stop);
          clear_point();
          wait_rise(d);
          fall_time = $realtime;
          scan_en = 1'b0;
          #(stop * half_of(d) + half_of(d) / 2);
          hold_source(d, level);
          #(fall_time + CAPTURE_TIME - $realtime);
          captured_state[0] = core_state;
          captured_state[1] = bf_state;
          scan_en = 1'b1;
          shift(LOAD_SHIFTS);
          release_source(d);
          shift(LOAD_SHIFTS);
          #(SCAN_HALF);
          add_record(2'b01 << d);
          for (int n = 2 * d; n < 2 * d + 2; n++) begin
            if (control_runts[n] != 0 || control_unknown[n] != 0) begin
              fail($sformatf("%s control clock net %0d: %0d runts, %0d unknown", name_of(d), n % 2,
                             control_runts[n], control_unknown[n]));
            end
          end
          check_loaded(d);
          domain_shift_pulses[1 - d] -= LOAD_SHIFTS;
          check_capture(1 - d);
          normal_capture(d, 0);
        end
        point = "";
        $display("prbx_occ_tb: stopped source: %s from %0d to %0d ps after the fall: %s; %s; %s", stop_name,
                 half_of(d) / 2, (STOP_POINTS - 1) * half_of(d) + half_of(d) / 2, capture_record(d),
                 clock_record(2'b01 << d), unload_record());

        // Held through the load, started at several times in the capture.
        clear_record();
        for (int start = 0; start < STOP_POINTS; start++) begin
          realtime fall_time;
          point = $sformatf(" %s, started %0d ps into the capture", level_name, start * START_STEP + 50);
          hold_source(d, level);
          load();
          clear_point();
          wait_rise(1 - d);
          fall_time = $realtime;
          scan_en = 1'b0;
          #(start * START_STEP + 50);
          release_source(d);
          #(fall_time + CAPTURE_LOW + 1000 - $realtime);
          captured_state[0] = core_state;
          captured_state[1] = bf_state;
          scan_en = 1'b1;
          load();
          add_record(2'b01 << d);
          for (int n = 2 * d; n < 2 * d + 2; n++) begin
            if (control_runts[n] != 0 || control_unknown[n] != 0) begin
              fail($sformatf("%s control clock net %0d: %0d runts, %0d unknown", name_of(d), n % 2,
                             control_runts[n], control_unknown[n]));
            end
          end
          check_loaded(d);
          check_capture(1 - d);
          normal_capture(d, 0);
        end
        point = "";
        $display("prbx_occ_tb: stopped source: %s, started 50 to %0d ps after the fall, scan_en rising at %0d ps: %s; %s; %s",
                 stop_name, (STOP_POINTS - 1) * START_STEP + 50, CAPTURE_LOW + 1000, capture_record(d),
                 clock_record(2'b01 << d), unload_record());

        // Started so late that scan_en rises with the source leg still open,
        // at phases across one source period.
        clear_record();
        for (int offset = 0; offset < 2 * half_of(d); offset += LATE_STEP) begin
          realtime fall_time;
          int start_time;
          start_time = CAPTURE_LOW + 1000 - 8 * half_of(d) + offset;
          point = $sformatf(" %s, started %0d ps into the capture", level_name, start_time);
          hold_source(d, level);
          load();
          clear_point();
          wait_rise(1 - d);
          fall_time = $realtime;
          scan_en = 1'b0;
          #(start_time);
          release_source(d);
          #(fall_time + CAPTURE_LOW + 1000 - $realtime);
          captured_state[0] = core_state;
          captured_state[1] = bf_state;
          scan_en = 1'b1;
          load();
          add_record(2'b01 << d);
          for (int n = 2 * d; n < 2 * d + 2; n++) begin
            if (control_runts[n] != 0) begin
              fail($sformatf("%s control clock net %0d: %0d runts", name_of(d), n % 2, control_runts[n]));
            end
          end
          check_loaded(d);
          check_capture(1 - d);
        end
        point = "";
        $display("prbx_occ_tb: stopped source: %s, started %0d to %0d ps after the fall in %0d ps steps, scan_en rising at %0d ps: %s; %s; %s",
                 stop_name, CAPTURE_LOW + 1000 - 8 * half_of(d), CAPTURE_LOW + 1000 - 6 * half_of(d) - 1, LATE_STEP,
                 CAPTURE_LOW + 1000, capture_record(d), clock_record(2'b01 << d), unload_record());
        if (control_unknown_points != 0) begin
          fail($sformatf("%s, started late: control clock unknown at %0d points, e.g.%s", stop_name,
                         control_unknown_points, unknown_examples));
        end
        normal_capture(d, 0);
      end
    end
    end_part("no runt or unknown on the control clock and each next capture normal; source edges at the control flops in shift are recorded above, because a stopped source breaks the protocol");

    // test_mode moving while the sources run, once in shift and once after
    // a capture, at phases across the bf period.
    begin_part("test_mode with sources running");
    outside_protocol = 1'b1;
    for (int state = 0; state < 2; state++) begin
      clear_record();
      for (int phase = 0; phase < 2 * BF_HALF; phase += MODE_STEP) begin
        point = $sformatf(" %s at %0d ps", state == 0 ? "in shift" : "after a capture", phase);
        if (state == 1) begin
          wait_rise(1);
          scan_en = 1'b0;
          #(CAPTURE_TIME);
        end
        clear_point();
        wait_rise(1);
        #(phase);
        test_mode = 1'b0;
        #(MODE_HOLD);
        wait_rise(1);
        #(phase);
        test_mode = 1'b1;
        #(MODE_HOLD);
        add_record(2'b11);
        scan_en = 1'b1;
        load();
        check_loaded(0);
        check_loaded(1);
      end
      point = "";
      $display("prbx_occ_tb: test_mode with sources running: %s, 1 to 0 and back %0d ns later, at %0d phases of the bf period: %s",
               state == 0 ? "scan_en high" : "scan_en low after a capture", MODE_HOLD / 1000,
               (2 * BF_HALF + MODE_STEP - 1) / MODE_STEP, clock_record(2'b11));
    end
    outside_protocol = 1'b0;
    normal_capture(0, 300);
    end_part("each load after it gave 00000, and the next capture was normal");

    if (protocol_errors == 0) begin
      $display("prbx_occ_tb: protocol: %0d captures low for at least %0d ps, scan_en moved only with scan_clk low, test_mode only with the clocks stopped: PASS",
               protocol_captures, CAPTURE_LOW);
      parts_passed++;
    end else begin
      $display("prbx_occ_tb: protocol: broken %0d times by the testbench: FAIL", protocol_errors);
      parts_failed++;
    end

    $display("prbx_occ_tb: %0d passed, %0d failed", parts_passed, parts_failed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
