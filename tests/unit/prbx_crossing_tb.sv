// Testbench of the two CDC FIFOs and the crossing reset under resets of either domain, alone and together, in every phase of a transfer.
`timescale 1ps/1ps

module prbx_crossing_tb;
  import prbx_crossing_sizes::*;

  // SETTINGS
  localparam int CORE_PERIOD = 941;
  localparam int BF_PERIOD = 2035;
  localparam int MINIMUM_CORE_RESET = 4 * CORE_PERIOD;
  localparam int MINIMUM_BF_RESET = 4 * BF_PERIOD;

  string test_name = "random";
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
    if (test_name == "random") begin
      jitter = 60;
    end
    // A bf reset's request stays up 8 bf_clk cycles after the reset, so both
    // sides leave the crossing reset within 15 bf_clk and 6 core_clk cycles
    // of the last reset pin's rise, sampling phases included. After a long
    // core reset, hold's 16 further cycles give 4 bf_clk and 23 core_clk.
    release_bound = 15 * (BF_PERIOD + 2 * jitter) + 6 * (CORE_PERIOD + 2 * jitter);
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

  // FIFOs with the widths and depths of the top's instances: IQ items and
  // weight vectors. Every item is its 32-bit tag repeated across the width.
  logic [1:0] push_wanted;
  logic [1:0] push;
  logic [1:0] full;
  logic [31:0] push_tag [2];
  logic [1:0] pop_wanted;
  logic [1:0] pop;
  logic [1:0] valid;
  logic [31:0] data [2];
  logic [1:0] data_whole;                  // every copy of the tag matches
  logic [$clog2(IQ_DEPTH):0] iq_space;
  logic [$clog2(BW_DEPTH):0] bw_space;
  logic [IQ_WIDTH-1:0] iq_push_data;
  logic [IQ_WIDTH-1:0] iq_data;
  logic [BW_WIDTH-1:0] bw_push_data;
  logic [BW_WIDTH-1:0] bw_data;

  assign iq_push_data = IQ_WIDTH'({(IQ_WIDTH + 31) / 32{push_tag[0]}});
  assign bw_push_data = BW_WIDTH'({(BW_WIDTH + 31) / 32{push_tag[1]}});
  assign data[0] = iq_data[31:0];
  assign data[1] = bw_data[31:0];
  assign data_whole[0] = iq_data === IQ_WIDTH'({(IQ_WIDTH + 31) / 32{data[0]}});
  assign data_whole[1] = bw_data === BW_WIDTH'({(BW_WIDTH + 31) / 32{data[1]}});

  prbx_cdc_fifo #(
    .WIDTH (IQ_WIDTH),
    .DEPTH (IQ_DEPTH)
  ) u_iq_fifo (
    .write_clk   (core_clk),
    .write_clear (core_pointer_clear),
    .push        (push[0]),
    .push_data   (iq_push_data),
    .full        (full[0]),
    .space       (iq_space),
    .read_clk    (bf_clk),
    .read_clear  (bf_pointer_clear),
    .valid       (valid[0]),
    .data        (iq_data),
    .pop         (pop[0])
  );

  prbx_cdc_fifo #(
    .WIDTH (BW_WIDTH),
    .DEPTH (BW_DEPTH)
  ) u_bw_fifo (
    .write_clk   (core_clk),
    .write_clear (core_pointer_clear),
    .push        (push[1]),
    .push_data   (bw_push_data),
    .full        (full[1]),
    .space       (bw_space),
    .read_clk    (bf_clk),
    .read_clear  (bf_pointer_clear),
    .valid       (valid[1]),
    .data        (bw_data),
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
      push_tag[f] = {generation[15:0], sequence_number[f][15:0]};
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
        if (!data_whole[f]) begin
          fail($sformatf("fifo %0d: item %0d.%0d differs from its tag in the upper bits", f, item_generation,
                 item_sequence));
        end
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
  // cycle.
  task automatic check_rate();
    int start;
    start = popped[0];
    traffic(200);
    if (popped[0] - start < 199) begin
      fail($sformatf("%0d items in 200 bf_clk cycles", popped[0] - start));
    end
  endtask

  // With pops stopped each FIFO fills to its depth, and then returns exactly
  // that many items.
  task automatic check_depth();
    int start [2];
    pop_percent = 0;
    traffic(4 * IQ_DEPTH);
    if (!full[0] || iq_space != 0 || !full[1] || bw_space != 0) begin
      fail($sformatf("full %b, space %0d and %0d with pops stopped", full, iq_space, bw_space));
    end
    push_percent = 0;
    traffic(4);
    start = popped;
    pop_percent = 100;
    traffic(4 * IQ_DEPTH);
    if (popped[0] - start[0] != IQ_DEPTH || popped[1] - start[1] != BW_DEPTH) begin
      fail($sformatf("%0d and %0d items from full FIFOs of depth %0d and %0d", popped[0] - start[0],
             popped[1] - start[1], IQ_DEPTH, BW_DEPTH));
    end
    if (iq_space != IQ_DEPTH || bw_space != BW_DEPTH) begin
      fail($sformatf("space %0d and %0d in empty FIFOs", iq_space, bw_space));
    end
    push_percent = 100;
  endtask

  // RANDOM START
  // Two-state values in every flop of the crossing, its FIFOs and the reset
  // synchronizers, in place of the unknown start of four-state simulation.
  function automatic logic [1023:0] noise();
    for (int word = 0; word < 32; word++) begin
      noise[word * 32 +: 32] = $urandom;
    end
  endfunction

  task automatic scramble();
    u_core_reset.u_sync.stage1 = noise();
    u_core_reset.u_sync.stage2 = noise();
    u_bf_reset.u_sync.stage1 = noise();
    u_bf_reset.u_sync.stage2 = noise();

    u_crossing_reset.reset_history = noise();
    u_crossing_reset.pending = noise();
    u_crossing_reset.held = noise();
    u_crossing_reset.hold_extend = noise();
    u_crossing_reset.hold = noise();
    u_crossing_reset.core_crossing_rst = noise();
    u_crossing_reset.core_pointer_clear = noise();
    u_crossing_reset.u_core_sync.stage1 = noise();
    u_crossing_reset.u_core_sync.stage2 = noise();
    u_crossing_reset.bf_request = noise();
    u_crossing_reset.bf_extend = noise();
    u_crossing_reset.acknowledge = noise();
    u_crossing_reset.bf_crossing_rst = noise();
    u_crossing_reset.bf_pointer_clear = noise();
    u_crossing_reset.u_bf_sync.stage1 = noise();
    u_crossing_reset.u_bf_sync.stage2 = noise();

    u_iq_fifo.write_pointer = noise();
    u_iq_fifo.write_gray = noise();
    u_iq_fifo.read_pointer = noise();
    u_iq_fifo.read_gray = noise();
    u_iq_fifo.u_read_gray_sync.stage1 = noise();
    u_iq_fifo.u_read_gray_sync.stage2 = noise();
    u_iq_fifo.u_write_gray_sync.stage1 = noise();
    u_iq_fifo.u_write_gray_sync.stage2 = noise();
    for (int word = 0; word < IQ_DEPTH; word++) begin
      u_iq_fifo.storage[word] = noise();
    end

    u_bw_fifo.write_pointer = noise();
    u_bw_fifo.write_gray = noise();
    u_bw_fifo.read_pointer = noise();
    u_bw_fifo.read_gray = noise();
    u_bw_fifo.u_read_gray_sync.stage1 = noise();
    u_bw_fifo.u_read_gray_sync.stage2 = noise();
    u_bw_fifo.u_write_gray_sync.stage1 = noise();
    u_bw_fifo.u_write_gray_sync.stage2 = noise();
    for (int word = 0; word < BW_DEPTH; word++) begin
      u_bw_fifo.storage[word] = noise();
    end
  endtask

  int offset;

  // POWER-UP
  // +power_up=short asserts both resets together for the power-up minimum,
  // core_rst_n for +power_up_core_cycles core_clk cycles and bf_rst_n for
  // +power_up_bf_cycles bf_clk cycles, and checks begin once the crossing is
  // out. +power_up=long holds both for 40 bf_clk cycles with checks from the
  // 20th. +start=random scrambles every flop first, and +start=unknown leaves
  // them unknown.
  string power_up = "long";
  string start_state = "unknown";
  int power_up_core_cycles;
  int power_up_bf_cycles;

  initial begin
    void'($value$plusargs("power_up=%s", power_up));
    void'($value$plusargs("start=%s", start_state));
    if (start_state == "random") begin
      scramble();
    end
    #1;
    if (power_up == "short") begin
      if (!$value$plusargs("power_up_core_cycles=%d", power_up_core_cycles)
          || !$value$plusargs("power_up_bf_cycles=%d", power_up_bf_cycles)) begin
        $fatal(1, "BENCH FAIL: a short power-up needs +power_up_core_cycles and +power_up_bf_cycles");
      end
      $display("prbx_crossing_tb power-up: core_rst_n low for %0d core_clk cycles, bf_rst_n for %0d bf_clk cycles",
               power_up_core_cycles, power_up_bf_cycles);
      fork
        pulse_core(power_up_core_cycles * CORE_PERIOD);
        pulse_bf(power_up_bf_cycles * BF_PERIOD);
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
    check_depth();
    traffic(40);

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

    $display("prbx_crossing_tb %s, power-up %s from %s start, depths %0d and %0d: %0d resets, %0d and %0d items through, longest release %0t ps",
             test_name, power_up, start_state, IQ_DEPTH, BW_DEPTH, resets_applied, popped[0], popped[1], longest_release);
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
