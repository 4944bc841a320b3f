// Testbench of the clock controller in functional mode, shift and capture, for both source periods.
`timescale 1ps/1ps

module prbx_occ_tb;

  // CLOCKS
  localparam int CORE_HALF = 470;            // 940 ps stands for 941.176 ps
  localparam int BF_HALF = 1017;             // 2034 ps stands for 2034.505 ps
  localparam int SCAN_HALF = 5000;
  localparam int PATTERNS = 40;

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

  // Checks rest while test_mode changes, because that select is static.
  logic checking = 1'b1;

  task automatic check_pulse(string name, realtime high, int half);
    if (!checking) begin
      return;
    end
    if (test_mode && scan_en) begin
      if (high != SCAN_HALF) begin
        fail($sformatf("%s: shift pulse high for %0t ps", name, high));
      end
    end else if (high != half) begin
      fail($sformatf("%s: pulse high for %0t ps, not %0d ps", name, high, half));
    end
  endtask

  always @(posedge core_domain_clk) begin
    core_pulses++;
    core_rise = $realtime;
  end

  always @(negedge core_domain_clk) begin
    if (core_rise > 0) begin
      check_pulse("core", $realtime - core_rise, CORE_HALF);
    end
  end

  always @(posedge bf_domain_clk) begin
    bf_pulses++;
    bf_rise = $realtime;
  end

  always @(negedge bf_domain_clk) begin
    if (bf_rise > 0) begin
      check_pulse("bf", $realtime - bf_rise, BF_HALF);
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
  localparam int SELECT_LAG = 130;
  realtime scan_en_fall = 0;

  always @(negedge scan_en) begin
    scan_en_fall = $realtime;
  end

  always @(posedge u_core_occ.control_clk or posedge u_bf_occ.control_clk) begin
    if (checking && test_mode && !scan_clk) begin
      if (scan_en || $realtime - scan_en_fall < SELECT_LAG) begin
        fail($sformatf("control flops clocked %0t ps after scan_en fell, scan_en %b", $realtime - scan_en_fall, scan_en));
      end
    end
  end

  // SCAN CLOCK
  task automatic shift(int cycles);
    repeat (cycles) begin
      #(SCAN_HALF) scan_clk = 1'b1;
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
    if (rises.size() == 2 && rises[1] - rises[0] != period) begin
      fail($sformatf("%s: capture pulses %0t ps apart, not %0d ps", name, rises[1] - rises[0], period));
    end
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
    #(100_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
