// Testbench of the two CDC FIFOs and the crossing reset under resets of either domain, alone and together, in every phase of a transfer.
`timescale 1ps/1ps

module prbx_crossing_tb;

  // SETTINGS
  localparam int CORE_PERIOD = 941;
  localparam int BF_PERIOD = 2035;
  localparam int MINIMUM_CORE_RESET = 4 * CORE_PERIOD;
  localparam int MINIMUM_BF_RESET = 4 * BF_PERIOD;

  string test_name = "random";
  int seed = 1;
  int jitter = 0;
  int release_bound;
  int errors = 0;
  logic checking = 1'b0;                   // set once both resets have acted

  // Failures are counted and the run ends with one verdict.
  task automatic fail(string message);
    $display("%0t ps ERROR %s", $realtime, message);
    errors++;
  endtask

  // CLOCKS
  logic core_clk = 1'b0;
  logic bf_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "random") begin
      jitter = 60;
    end
    // Both sides leave the crossing reset within 9 bf_clk and 12 core_clk
    // cycles of the last reset pin's rise, and a cycle of each is added for
    // the sampling phase.
    release_bound = 10 * (BF_PERIOD + 2 * jitter) + 14 * (CORE_PERIOD + 2 * jitter);
  end

  initial begin
    #($urandom_range(0, CORE_PERIOD));
    forever begin
      #(CORE_PERIOD / 2 + $urandom_range(0, jitter)) core_clk = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2 + $urandom_range(0, jitter)) core_clk = 1'b0;
    end
  end

  initial begin
    #($urandom_range(0, BF_PERIOD));
    forever begin
      #(BF_PERIOD / 2 + $urandom_range(0, jitter)) bf_clk = 1'b1;
      #(BF_PERIOD - BF_PERIOD / 2 + $urandom_range(0, jitter)) bf_clk = 1'b0;
    end
  end

  // DEVICES
  logic core_rst_n = 1'b0;
  logic bf_rst_n = 1'b0;
  logic core_rst;
  logic bf_rst;
  logic core_crossing_rst;
  logic core_pointer_clear;
  logic bf_crossing_rst;
  logic bf_pointer_clear;

  prbx_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  prbx_reset_sync u_bf_reset (
    .clk   (bf_clk),
    .rst_n (bf_rst_n),
    .rst   (bf_rst)
  );

  prbx_crossing_reset u_crossing_reset (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_crossing_rst  (core_crossing_rst),
    .core_pointer_clear (core_pointer_clear),
    .bf_clk             (bf_clk),
    .bf_rst             (bf_rst),
    .bf_crossing_rst    (bf_crossing_rst),
    .bf_pointer_clear   (bf_pointer_clear)
  );

  // Two FIFOs of the sizes in use: IQ items and weight vectors.
  logic [1:0] push_wanted;
  logic [1:0] push;
  logic [1:0] full;
  logic [31:0] push_data [2];
  logic [1:0] pop_wanted;
  logic [1:0] pop;
  logic [1:0] valid;
  logic [31:0] data [2];
  logic [3:0] iq_space;
  logic [2:0] bw_space;

  prbx_cdc_fifo #(
    .WIDTH (32),
    .DEPTH (8)
  ) u_iq_fifo (
    .write_clk   (core_clk),
    .write_clear (core_pointer_clear),
    .push        (push[0]),
    .push_data   (push_data[0]),
    .full        (full[0]),
    .space       (iq_space),
    .read_clk    (bf_clk),
    .read_clear  (bf_pointer_clear),
    .valid       (valid[0]),
    .data        (data[0]),
    .pop         (pop[0])
  );

  prbx_cdc_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_bw_fifo (
    .write_clk   (core_clk),
    .write_clear (core_pointer_clear),
    .push        (push[1]),
    .push_data   (push_data[1]),
    .full        (full[1]),
    .space       (bw_space),
    .read_clk    (bf_clk),
    .read_clear  (bf_pointer_clear),
    .valid       (valid[1]),
    .data        (data[1]),
    .pop         (pop[1])
  );

  // The units behind the FIFOs hold off while their side of the crossing is in reset.
  assign push = push_wanted & {2{~core_crossing_rst & ~core_rst}};
  assign pop = pop_wanted & {2{~bf_crossing_rst & ~bf_rst}};

  // WRITER
  // Items carry the writer's generation, which moves on each time the core
  // side enters the crossing reset, and a sequence number within it.
  int push_percent = 100;
  int pop_percent = 100;
  int generation = 0;
  logic core_was_in_reset = 1'b1;
  int sequence_number [2] = '{0, 0};
  int pushed [2] = '{0, 0};
  int popped [2] = '{0, 0};

  always @(posedge core_clk) begin
    if (core_crossing_rst && !core_was_in_reset) begin
      generation <= generation + 1;
      sequence_number <= '{0, 0};
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (push[f] && !full[f]) begin
          sequence_number[f] <= sequence_number[f] + 1;
          pushed[f] <= pushed[f] + 1;
        end
      end
    end
    core_was_in_reset <= core_crossing_rst;
    for (int f = 0; f < 2; f++) begin
      push_wanted[f] <= ($urandom_range(1, 100) <= push_percent);
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      push_data[f] = {generation[15:0], sequence_number[f][15:0]};
    end
  end

  // READER
  // After the bf side has been in the crossing reset, the next item must open
  // the generation of the core side's crossing reset that covers it, or a
  // later one. Otherwise items follow one by one.
  logic bf_was_in_reset = 1'b1;
  int reset_generation = 0;
  int last_generation [2] = '{0, 0};
  int last_sequence [2] = '{-1, -1};
  logic [1:0] fresh = 2'b11;
  int item_generation;
  int item_sequence;

  always @(posedge bf_clk) begin
    if (bf_crossing_rst || bf_rst || !checking) begin
      if (!bf_was_in_reset) begin
        reset_generation = core_crossing_rst ? generation : generation + 1;
      end
      bf_was_in_reset = 1'b1;
      fresh = 2'b11;
    end else begin
      bf_was_in_reset = 1'b0;
    end
    for (int f = 0; f < 2; f++) begin
      if (pop[f] && valid[f] && checking) begin
        item_generation = int'(data[f][31:16]);
        item_sequence = int'(data[f][15:0]);
        popped[f]++;
        if (fresh[f]) begin
          if (item_sequence != 0 || item_generation < reset_generation) begin
            fail($sformatf("fifo %0d: item %0d.%0d after a crossing reset from generation %0d", f, item_generation,
                   item_sequence, reset_generation));
          end
        end else if (item_generation == last_generation[f]) begin
          if (item_sequence != last_sequence[f] + 1) begin
            fail($sformatf("fifo %0d: item %0d.%0d follows %0d.%0d", f, item_generation, item_sequence,
                   last_generation[f], last_sequence[f]));
          end
        end else if (item_generation < last_generation[f] || item_sequence != 0) begin
          fail($sformatf("fifo %0d: item %0d.%0d follows %0d.%0d", f, item_generation, item_sequence,
                 last_generation[f], last_sequence[f]));
        end
        if (item_generation > generation) begin
          fail($sformatf("fifo %0d: item of generation %0d not yet written", f, item_generation));
        end
        fresh[f] = 1'b0;
        last_generation[f] = item_generation;
        last_sequence[f] = item_sequence;
      end
      pop_wanted[f] <= ($urandom_range(1, 100) <= pop_percent);
    end
  end

  // PROTOCOL CHECKS
  // A pointer clears only while the other side holds the crossing in reset.
  // Each side is in the crossing reset while either domain's reset lasts,
  // once the request has had time to arrive: 2 cycles for its own domain,
  // 4 bf_clk cycles for a bf reset to reach the core side, and 26 core_clk
  // cycles for a core reset to reach the bf side, which may first have to
  // finish a release in progress. Each count runs on its own reset's clock.
  int core_rst_cycles = 0;
  int bf_rst_cycles = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown({core_crossing_rst, core_pointer_clear, full, iq_space, bw_space})) begin
        fail("unknown value on the core side after reset");
      end
      if (core_pointer_clear && !bf_crossing_rst) begin
        fail("write pointer cleared while the bf side is out of the crossing reset");
      end
      if (!core_crossing_rst && (core_rst_cycles >= 2 || bf_rst_cycles >= 4)) begin
        fail("core side out of the crossing reset during a domain reset");
      end
    end
    core_rst_cycles = core_rst ? core_rst_cycles + 1 : 0;
  end

  always @(posedge bf_clk) begin
    if (checking) begin
      if ($isunknown({bf_crossing_rst, bf_pointer_clear, valid})) begin
        fail("unknown value on the bf side after reset");
      end
      if (bf_pointer_clear && !core_crossing_rst) begin
        fail("read pointer cleared while the core side is out of the crossing reset");
      end
      if (!bf_crossing_rst && (bf_rst_cycles >= 2 || core_rst_cycles >= 26)) begin
        fail("bf side out of the crossing reset during a domain reset");
      end
    end
    bf_rst_cycles = bf_rst ? bf_rst_cycles + 1 : 0;
  end

  // RESET STIMULUS
  realtime release_time;
  realtime longest_release = 0;
  int resets_applied = 0;

  task automatic pulse_core(int length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_bf(int length);
    bf_rst_n = 1'b0;
    #(length);
    bf_rst_n = 1'b1;
  endtask

  // Waits until both sides are out of the crossing reset and checks the time
  // from the last release of a reset pin.
  task automatic settle();
    realtime waited;
    release_time = $realtime;
    fork
      begin
        wait (core_rst_n && bf_rst_n);
        #(4 * BF_PERIOD);
        wait (!core_crossing_rst && !bf_crossing_rst && !core_rst && !bf_rst);
      end
      begin
        #(10 * release_bound);
      end
    join_any
    disable fork;
    waited = $realtime - release_time;
    if (core_crossing_rst || bf_crossing_rst) begin
      fail($sformatf("crossing still in reset %0t ps after the reset pins rose", waited));
    end
    resets_applied++;
  endtask

  // Measures the release of both sides from the rise of the last pin.
  realtime last_pin_rise = 0;

  always @(posedge core_rst_n or posedge bf_rst_n) begin
    last_pin_rise = $realtime;
  end

  always @(negedge core_crossing_rst or negedge bf_crossing_rst) begin
    if (!core_crossing_rst && !bf_crossing_rst && $realtime - last_pin_rise > longest_release) begin
      longest_release = $realtime - last_pin_rise;
    end
  end

  task automatic traffic(int cycles);
    repeat (cycles) @(posedge bf_clk);
  endtask

  // With both sides always ready the IQ FIFO passes an item in every bf_clk
  // cycle, since the core side refills a slot well within eight.
  task automatic check_rate();
    int start;
    start = popped[0];
    traffic(200);
    if (popped[0] - start < 199) begin
      fail($sformatf("%0d items in 200 bf_clk cycles", popped[0] - start));
    end
  endtask

  int offset;

  // A power-up of 40 bf_clk cycles gives four-state simulation a known
  // handshake. From a random start both resets may be as short as the
  // minimum (+power_up=short), and checks begin once the crossing is out.
  string power_up = "long";

  initial begin
    void'($value$plusargs("power_up=%s", power_up));
    #1;
    if (power_up == "short") begin
      fork
        pulse_core(MINIMUM_CORE_RESET);
        pulse_bf(MINIMUM_BF_RESET);
      join
      settle();
      checking = 1'b1;
    end else begin
      #(20 * BF_PERIOD);
      checking = 1'b1;
      #(20 * BF_PERIOD);
      core_rst_n = 1'b1;
      bf_rst_n = 1'b1;
      settle();
    end
    traffic(40);
    check_rate();

    if (test_name == "core" || test_name == "bf" || test_name == "both") begin
      // Step the reset across three bf_clk cycles of a running transfer.
      for (offset = 0; offset < 3 * BF_PERIOD; offset += 37) begin
        traffic(20 + offset % 7);
        #(offset % BF_PERIOD);
        if (test_name == "core") begin
          pulse_core(MINIMUM_CORE_RESET);
        end else if (test_name == "bf") begin
          pulse_bf(MINIMUM_BF_RESET);
        end else begin
          fork
            pulse_core(MINIMUM_CORE_RESET);
            begin
              #(offset % (2 * CORE_PERIOD + 1));
              pulse_bf(MINIMUM_BF_RESET);
            end
          join
        end
        settle();
      end
    end else begin
      // Random pulses, lengths and gaps, with short ones below the minimum and
      // resets that land inside a crossing reset still in progress.
      for (int step = 0; step < 1000; step++) begin
        push_percent = $urandom_range(20, 100);
        pop_percent = $urandom_range(20, 100);
        traffic($urandom_range(0, 30));
        #($urandom_range(0, BF_PERIOD));
        case ($urandom_range(0, 5))
          0: pulse_core($urandom_range(1, 12) * CORE_PERIOD + $urandom_range(0, CORE_PERIOD));
          1: pulse_bf($urandom_range(1, 8) * BF_PERIOD + $urandom_range(0, BF_PERIOD));
          2: fork
               pulse_core($urandom_range(4, 12) * CORE_PERIOD);
               begin
                 #($urandom_range(0, 8 * CORE_PERIOD));
                 pulse_bf($urandom_range(4, 8) * BF_PERIOD);
               end
             join
          3: begin
               pulse_bf($urandom_range(4, 6) * BF_PERIOD);
               #($urandom_range(0, 20 * CORE_PERIOD));
               pulse_core($urandom_range(4, 6) * CORE_PERIOD);
             end
          4: begin
               pulse_core($urandom_range(4, 6) * CORE_PERIOD);
               #($urandom_range(0, 30 * CORE_PERIOD));
               pulse_core($urandom_range(4, 6) * CORE_PERIOD);
             end
          default: begin
               pulse_bf($urandom_range(4, 6) * BF_PERIOD);
               #($urandom_range(0, 16 * BF_PERIOD));
               pulse_bf($urandom_range(4, 6) * BF_PERIOD);
             end
        endcase
        if ($urandom_range(0, 3) == 0) begin
          settle();
        end
      end
      settle();
    end

    // Drain: every item written after the last reset arrives.
    push_percent = 0;
    pop_percent = 100;
    traffic(40);
    for (int f = 0; f < 2; f++) begin
      if (sequence_number[f] > 0
          && (last_generation[f] != generation || last_sequence[f] != sequence_number[f] - 1)) begin
        fail($sformatf("fifo %0d: last item %0d.%0d, last written %0d.%0d", f, last_generation[f], last_sequence[f],
               generation, sequence_number[f] - 1));
      end
    end

    $display("prbx_crossing_tb %s: %0d resets, %0d and %0d items through, longest release %0t ps", test_name,
             resets_applied, popped[0], popped[1], longest_release);
    if (longest_release > release_bound) begin
      fail($sformatf("crossing left reset %0t ps after the last pin rose, bound %0d ps", longest_release, release_bound));
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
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
