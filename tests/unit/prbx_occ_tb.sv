// Testbench of the clock controller in functional mode, shift and capture, for both source periods.
`timescale 1ps/1ps

module prbx_occ_tb;

  // CLOCKS
  localparam int CORE_HALF = 470;            // 940 ps stands for 941.176 ps
  localparam int BF_HALF = 1017;             // 2034 ps stands for 2034.505 ps
  localparam int SCAN_HALF = 5000;
  localparam int PATTERNS = 40;
  localparam int SWEEP_STEP = 1;
  localparam int FUNCTIONAL_TOGGLES = 400;
  localparam int FUNCTIONAL_SHIFTS = 60;

  // With the routed cell delays, edges move by the difference of rise and
  // fall delays along each path, and the select reaches the control mux
  // after the delay line. A source edge reaches the domain through the pulse
  // gate and the output mux, a scan_clk edge through the output mux alone.
`ifdef TIMED_CELLS
  localparam int TOLERANCE = 12;
  localparam int SELECT_LAG = 3 * `HOLD_FALL;
  localparam int RELEASE_LAG = `OR_RISE + `INVERTER_FALL + 2 * `NAND_RISE;
  localparam int SOURCE_LAG = `GATE_RISE + `NAND_FALL + `NAND_RISE;
  localparam int SCAN_LAG = `NAND_FALL + `NAND_RISE;
`else
  localparam int TOLERANCE = 0;
  localparam int SELECT_LAG = 130;
  localparam int RELEASE_LAG = 0;
  localparam int SOURCE_LAG = 0;
  localparam int SCAN_LAG = 0;
`endif

  logic core_clk = 1'b0;
  logic bf_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_clk_running = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_domain_clk;
  logic bf_domain_clk;
  int errors = 0;

  // Failures are counted and the run ends with one verdict.
  task automatic fail(string message);
    $display("%0t ps ERROR %s", $realtime, message);
    errors++;
  endtask

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(BF_HALF) bf_clk = ~bf_clk;

  // DEVICES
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

  // PULSE MONITORS
  // Each monitor counts rising edges of a domain clock and checks every high
  // phase and every interval between rising edges against what the mode
  // allows.
  int core_pulses = 0;
  int bf_pulses = 0;
  realtime core_rise = 0;
  realtime bf_rise = 0;
  realtime core_last_rise = -1;
  realtime bf_last_rise = -1;
  int core_period = 2 * CORE_HALF;
  int bf_period = 2 * BF_HALF;

  // Checks rest while test_mode changes, because it is static in use.
  logic checking = 1'b1;

  task automatic check_pulse(string name, realtime high, int half);
    if (!checking) begin
      return;
    end
    if (test_mode && scan_en) begin
      if (high < SCAN_HALF - TOLERANCE || high > SCAN_HALF + TOLERANCE) begin
        fail($sformatf("%s: shift pulse high for %0t ps", name, high));
      end
    end else if (high < half - TOLERANCE || high > half + TOLERANCE) begin
      fail($sformatf("%s: pulse high for %0t ps, not %0d ps", name, high, half));
    end
  endtask

  // EDGE SOURCES
  // Every rising edge of a domain clock must follow a scan_clk edge in shift
  // and a source edge otherwise, each by its path delay. The source edges
  // are taken from the clock generators' own timing, not from a monitor,
  // to avoid a race with zero-delay cells.
  realtime scan_rise = -1;

  task automatic check_edge(string name, int half);
    realtime lag;
    if (!checking) begin
      return;
    end
    if (test_mode && scan_en) begin
      lag = $realtime - scan_rise;
      if (scan_rise < 0 || lag < SCAN_LAG - TOLERANCE || lag > SCAN_LAG + TOLERANCE) begin
        fail($sformatf("%s: shift edge %0t ps after scan_clk rose, not %0d ps", name, lag, SCAN_LAG));
      end
    end else begin
      lag = (longint'($realtime) - half) % (2 * half);
      if (lag < SOURCE_LAG - TOLERANCE || lag > SOURCE_LAG + TOLERANCE) begin
        fail($sformatf("%s: edge %0t ps after a source edge, not %0d ps, test_mode %b scan_en %b", name, lag,
                       SOURCE_LAG, test_mode, scan_en));
      end
    end
  endtask

  always @(posedge core_domain_clk) begin
    core_pulses++;
    core_rise = $realtime;
    check_edge("core", CORE_HALF);
  end

  always @(negedge core_domain_clk) begin
    if (core_rise > 0) begin
      check_pulse("core", $realtime - core_rise, CORE_HALF);
    end
  end

  always @(posedge bf_domain_clk) begin
    bf_pulses++;
    bf_rise = $realtime;
    check_edge("bf", BF_HALF);
  end

  always @(negedge bf_domain_clk) begin
    if (bf_rise > 0) begin
      check_pulse("bf", $realtime - bf_rise, BF_HALF);
    end
  end

  // The output mux passes scan_clk only in test mode.
  always @(u_core_occ.u_output_mux.select or u_bf_occ.u_output_mux.select or test_mode) begin
    if (!test_mode && (u_core_occ.u_output_mux.select !== 1'b0 || u_bf_occ.u_output_mux.select !== 1'b0)) begin
      fail($sformatf("output mux select %b %b with test_mode low, scan_en %b", u_core_occ.u_output_mux.select,
                     u_bf_occ.u_output_mux.select, scan_en));
    end
  end

  // Capture pulses must follow each other by exactly one source period.
  realtime core_capture_rise [$];
  realtime bf_capture_rise [$];

  always @(posedge core_domain_clk) begin
    if (test_mode && !scan_en) begin
      core_capture_rise.push_back($realtime);
    end
  end

  always @(posedge bf_domain_clk) begin
    if (test_mode && !scan_en) begin
      bf_capture_rise.push_back($realtime);
    end
  end

  // CONTROL CLOCK
  // The control flops must not see a source edge until the delay line has
  // passed the fall of scan_en, nor one after scan_en rises.
  realtime scan_en_fall = 0;
  realtime scan_en_rise = 0;

  always @(negedge scan_en) begin
    scan_en_fall = $realtime;
  end

  // The select rises through the OR gate and the mux, so a source edge
  // already on its way may still reach the control flops just after scan_en
  // rises.
  always @(posedge scan_en) begin
    scan_en_rise = $realtime;
  end

  always @(posedge u_core_occ.control_clk or posedge u_bf_occ.control_clk) begin
    if (checking && test_mode && !scan_clk) begin
      if ((scan_en && $realtime - scan_en_rise > RELEASE_LAG) || (!scan_en && $realtime - scan_en_fall < SELECT_LAG)) begin
        fail($sformatf("control flops clocked %0t ps after scan_en fell, scan_en %b", $realtime - scan_en_fall, scan_en));
      end
    end
  end

  // SCAN CLOCK
  task automatic shift(int cycles);
    repeat (cycles) begin
      #(SCAN_HALF);
      scan_rise = $realtime;
      scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  task automatic check_idle();
    if ({u_core_occ.u_capture_sync.stage1, u_core_occ.u_capture_sync.stage2, u_core_occ.capture_seen,
         u_core_occ.pulse_enable} != 5'b0
        || {u_bf_occ.u_capture_sync.stage1, u_bf_occ.u_capture_sync.stage2, u_bf_occ.capture_seen,
            u_bf_occ.pulse_enable} != 5'b0) begin
      fail($sformatf("control flops not in the idle state after shift"));
    end
  endtask

  task automatic expect_count(string what, int core_count, int bf_count, int core_want, int bf_want);
    if (core_count != core_want || bf_count != bf_want) begin
      fail($sformatf("%s: %0d core and %0d bf pulses, expected %0d and %0d", what, core_count, bf_count, core_want, bf_want));
    end
  endtask

  task automatic check_spacing(string name, realtime rises [$], int period);
    if (rises.size() == 2 && (rises[1] - rises[0] < period - TOLERANCE || rises[1] - rises[0] > period + TOLERANCE)) begin
      fail($sformatf("%s: capture pulses %0t ps apart, not %0d ps", name, rises[1] - rises[0], period));
    end
  endtask

  // PHASE SWEEP MONITORS
  int core_sweep_edges = 0;
  int bf_sweep_edges = 0;
  logic core_first_stage1;
  logic bf_first_stage1;
  // The control clock's high phases after scan_en falls, to count the runts
  // that the switch to the source clock leaves.
  logic sweeping = 1'b0;
  int core_runts = 0;
  int bf_runts = 0;
  realtime core_control_rise = 0;
  realtime bf_control_rise = 0;

  always @(posedge u_core_occ.control_clk) core_control_rise = $realtime;
  always @(posedge u_bf_occ.control_clk) bf_control_rise = $realtime;

  always @(negedge u_core_occ.control_clk) begin
    if (sweeping && !scan_en && $realtime - core_control_rise < CORE_HALF - TOLERANCE) begin
      core_runts++;
    end
  end

  always @(negedge u_bf_occ.control_clk) begin
    if (sweeping && !scan_en && $realtime - bf_control_rise < BF_HALF - TOLERANCE) begin
      bf_runts++;
    end
  end

  // The first edge after the switch, full or runt, may load only the first
  // synchronizer stage, because every other control flop already holds the
  // value that its input presents in the idle state.
  task automatic check_after_first_edge(string name, logic stage2, logic seen, logic [1:0] pulse);
    if ({stage2, seen, pulse} != 4'b0) begin
      fail($sformatf("%s: first control edge changed stage2 %b, capture_seen %b, pulse_enable %b", name, stage2, seen,
                     pulse));
    end
  endtask

  always @(posedge u_core_occ.control_clk) begin
    if (sweeping && !scan_en && core_sweep_edges++ == 0) begin
      #1;
      check_after_first_edge("core", u_core_occ.u_capture_sync.stage2, u_core_occ.capture_seen, u_core_occ.pulse_enable);
      core_first_stage1 = u_core_occ.u_capture_sync.stage1;
    end
  end

  always @(posedge u_bf_occ.control_clk) begin
    if (sweeping && !scan_en && bf_sweep_edges++ == 0) begin
      #1;
      check_after_first_edge("bf", u_bf_occ.u_capture_sync.stage2, u_bf_occ.capture_seen, u_bf_occ.pulse_enable);
      bf_first_stage1 = u_bf_occ.u_capture_sync.stage1;
    end
  end

  // Low phase between the two capture pulses.
  task automatic check_capture(string name, realtime rises [$], int period, realtime fall_time, output realtime delay);
    delay = rises.size() > 0 ? rises[0] - fall_time : -1;
    if (rises.size() != 2) begin
      fail($sformatf("%s: %0d capture pulses, the first %0t ps after scan_en fell", name, rises.size(),
                     rises.size() > 0 ? rises[0] - fall_time : 0));
    end else if (rises[1] - rises[0] < period - TOLERANCE || rises[1] - rises[0] > period + TOLERANCE) begin
      fail($sformatf("%s: capture pulses %0t ps apart", name, rises[1] - rises[0]));
    end
  endtask

  task automatic check_done(string name, logic stage1, logic stage2, logic seen, logic [1:0] pulse);
    if ({stage1, stage2, seen, pulse} != 5'b11100) begin
      fail($sformatf("%s: control flops %b%b%b%b after the capture, not 11100", name, stage1, stage2, seen, pulse));
    end
  endtask

  // One capture with scan_en falling a given time after a rising edge of
  // the chosen source; returns the delay to each domain's first pulse.
  task automatic sweep_capture(bit on_core, int phase, output realtime core_delay, output realtime bf_delay);
    realtime fall_time;
    shift(5);
    #(SCAN_HALF);
    check_idle();
    if (on_core) begin
      @(posedge core_clk);
    end else begin
      @(posedge bf_clk);
    end
    #(phase);
    core_capture_rise.delete();
    bf_capture_rise.delete();
    core_sweep_edges = 0;
    bf_sweep_edges = 0;
    sweeping = 1'b1;
    fall_time = $realtime;
    scan_en_fall = $realtime;
    scan_en = 1'b0;
    #(8 * 2 * BF_HALF);
    check_capture("core", core_capture_rise, 2 * CORE_HALF, fall_time, core_delay);
    check_capture("bf", bf_capture_rise, 2 * BF_HALF, fall_time, bf_delay);
    check_done("core", u_core_occ.u_capture_sync.stage1, u_core_occ.u_capture_sync.stage2, u_core_occ.capture_seen,
               u_core_occ.pulse_enable);
    check_done("bf", u_bf_occ.u_capture_sync.stage1, u_bf_occ.u_capture_sync.stage2, u_bf_occ.capture_seen,
               u_bf_occ.pulse_enable);
    sweeping = 1'b0;
    scan_en = 1'b1;
    #(SCAN_HALF);
  endtask

  // SEQUENCE
  int core_start;
  int bf_start;
  int offset;

  initial begin
    // Functional mode: the source clock passes unchanged.
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(100000);
    core_start = core_pulses;
    bf_start = bf_pulses;
    #(2 * CORE_HALF * 100);
    if (core_pulses - core_start != 100) begin
      fail($sformatf("functional mode: %0d core pulses in 100 periods", core_pulses - core_start));
    end
    if (bf_pulses - bf_start < 46 || bf_pulses - bf_start > 47) begin
      fail($sformatf("functional mode: %0d bf pulses in 94 ns", bf_pulses - bf_start));
    end

    // Functional mode with scan_en and scan_clk running: scan_en toggles at
    // spacings that walk across both source periods, and each domain must
    // still pass every source edge and no scan_clk edge.
    begin
      realtime core_begin;
      realtime bf_begin;
      int core_expected;
      int bf_expected;
      @(negedge core_clk);
      core_start = core_pulses;
      core_begin = $realtime;
      @(negedge bf_clk);
      bf_start = bf_pulses;
      bf_begin = $realtime;
      fork
        shift(FUNCTIONAL_SHIFTS);
        for (int toggle = 0; toggle < FUNCTIONAL_TOGGLES; toggle++) begin
          #(1 + (toggle * 613) % 2999) scan_en = ~scan_en;
        end
      join
      scan_en = 1'b0;
      @(negedge core_clk);
      core_expected = int'(($realtime - core_begin) / (2 * CORE_HALF));
      expect_count("functional mode with scan_en toggling", core_pulses - core_start, 0, core_expected, 0);
      @(negedge bf_clk);
      bf_expected = int'(($realtime - bf_begin) / (2 * BF_HALF));
      expect_count("functional mode with scan_en toggling", 0, bf_pulses - bf_start, 0, bf_expected);
      $display("prbx_occ_tb: functional mode with %0d scan_en toggles and %0d scan_clk cycles, %0d core and %0d bf edges passed",
               FUNCTIONAL_TOGGLES, FUNCTIONAL_SHIFTS, core_pulses - core_start, bf_pulses - bf_start);
    end

    // Enter test mode in shift with the clocks quiet.
    checking = 1'b0;
    #(1000) scan_en = 1'b1;
    #(1000) test_mode = 1'b1;
    #(20000);
    checking = 1'b1;

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      // Shift: only scan_clk pulses reach the domains.
      core_start = core_pulses;
      bf_start = bf_pulses;
      shift(8 + pattern % 5);
      #(SCAN_HALF);
      expect_count("shift", core_pulses - core_start, bf_pulses - bf_start, 8 + pattern % 5, 8 + pattern % 5);
      check_idle();

      // Capture: scan_en falls at a phase that moves across both sources.
      offset = (pattern * 331) % 4000;
      #(offset);
      core_start = core_pulses;
      bf_start = bf_pulses;
      core_capture_rise.delete();
      bf_capture_rise.delete();
      scan_en = 1'b0;
      #(40000 + pattern * 17);
      scan_en = 1'b1;
      #(SCAN_HALF);
      expect_count("capture", core_pulses - core_start, bf_pulses - bf_start, 2, 2);
      check_spacing("core", core_capture_rise, 2 * CORE_HALF);
      check_spacing("bf", bf_capture_rise, 2 * BF_HALF);
    end

    // A capture that is cut short by scan_en rising ends without a runt.
    shift(6);
    #(SCAN_HALF);
    core_start = core_pulses;
    bf_start = bf_pulses;
    scan_en = 1'b0;
    #(4 * 2 * CORE_HALF + 100);
    scan_en = 1'b1;
    #(20000);
    if (core_pulses - core_start > 2 || bf_pulses - bf_start > 2) begin
      fail($sformatf("short capture: %0d core and %0d bf pulses", core_pulses - core_start, bf_pulses - bf_start));
    end


    // Phase sweep: scan_en falls at every ps of one period of each source.
    begin
      realtime core_delay;
      realtime bf_delay;
      realtime shortest;
      realtime longest;
      int loaded;
      int runts;
      for (int source = 0; source < 2; source++) begin
        shortest = 1e9;
        longest = 0;
        loaded = 0;
        runts = source == 0 ? core_runts : bf_runts;
        for (int phase = 0; phase < (source == 0 ? 2 * CORE_HALF : 2 * BF_HALF); phase += SWEEP_STEP) begin
          sweep_capture(source == 0, phase, core_delay, bf_delay);
          if (source == 0) begin
            loaded += core_first_stage1;
            shortest = core_delay < shortest ? core_delay : shortest;
            longest = core_delay > longest ? core_delay : longest;
          end else begin
            loaded += bf_first_stage1;
            shortest = bf_delay < shortest ? bf_delay : shortest;
            longest = bf_delay > longest ? bf_delay : longest;
          end
        end
        runts = (source == 0 ? core_runts : bf_runts) - runts;
        $display("prbx_occ_tb: %s sweep in %0d ps steps, %0d runts at the control flops, first edge loaded stage 1 %0d times, first pulse %0t to %0t ps after scan_en fell",
                 source == 0 ? "core" : "bf", SWEEP_STEP, runts, loaded, shortest, longest);
      end
    end

    if (errors == 0) begin
      $display("prbx_occ_tb: %0d patterns, 1 passed, 0 failed", PATTERNS);
      $display("BENCH PASS");
    end else begin
      $display("prbx_occ_tb: %0d errors, 0 passed, 1 failed", errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1_000_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
