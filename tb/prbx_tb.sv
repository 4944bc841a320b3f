`timescale 1ns/1ps

module prbx_tb;

  // SIZES
  localparam int PROGRAM_WORDS = 16384;
  localparam int FH_BEATS = 65536;
  localparam int IQ_ENTRIES = 16384;
  localparam int BW_ENTRIES = 4096;
  localparam int RSP_ENTRIES = 2048;
  localparam int DRAIN_ENTRIES = 512;
  localparam int TRANSFERS = 868;
  localparam int MAX_ERRORS = 10;

  // OPERATIONS
  localparam logic [7:0] OP_SEND = 1;
  localparam logic [7:0] OP_IDLE = 2;
  localparam logic [7:0] OP_IDLE_BF = 3;
  localparam logic [7:0] OP_DELAY_PS = 4;
  localparam logic [7:0] OP_STROBE = 5;
  localparam logic [7:0] OP_WAIT_IQ = 6;
  localparam logic [7:0] OP_WAIT_RSP = 7;
  localparam logic [7:0] OP_RESET = 8;
  localparam logic [7:0] OP_READY = 9;
  localparam logic [7:0] OP_MODE = 10;
  localparam logic [7:0] OP_WAIT_FH = 11;
  localparam logic [7:0] OP_END = 12;
  localparam logic [7:0] OP_INFO = 13;
  localparam logic [7:0] OP_REPEAT = 14;
  localparam logic [7:0] OP_WAIT_RESET = 15;
  localparam logic [7:0] OP_TEST_MODE = 16;
  localparam logic [7:0] OP_SCAN_CLOCK = 17;
  localparam logic [7:0] OP_SCAN_ENABLE = 18;
  localparam logic [7:0] OP_EXPECT = 19;
  localparam logic [7:0] OP_SCAN_PROBE = 20;
  localparam logic [7:0] OP_SCAN_PREPARE = 21;
  localparam int UNCHAINED = 7;               // flag bit of an operation that runs only where there are no chains

  localparam int MODE_IGNORE = 0;
  localparam int MODE_COMPARE = 1;
  localparam int MODE_CLOSE = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SPARSE = 3;
  localparam int READY_ALTERNATE = 4;

  localparam int DRAIN_STRICT = 0;
  localparam int DRAIN_CUT = 1;
  localparam int DRAIN_TRUNCATED = 2;

  localparam real SCAN_PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int CHAIN_LIMIT = 2048;          // longest chain that the probe can measure
  localparam int CONTROL_BITS = 4;            // first two stages of each controller's synchronizer

  // CLOCKS
  real core_period = 0.941176;
  real bf_period = 2.034505;
  real core_measured;
  real bf_measured;
  logic core_clk = 1'b0;
  logic bf_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_running = 1'b1;           // a stopped clock finishes its high phase and stays low
  logic bf_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941176;
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #0.377;
    forever begin
      #(bf_period / 2.0);
      if (bf_running || bf_clk)
        bf_clk = ~bf_clk;
    end
  end

  // DUT
  logic core_rst_n = 1'b0;
  logic bf_rst_n = 1'b0;
  logic [127:0] fh_tdata = '0;
  logic [15:0] fh_tkeep = '0;
  logic fh_tlast = 1'b0;
  logic fh_tvalid = 1'b0;
  logic [63:0] rsp_tdata;
  logic [7:0] rsp_tkeep;
  logic rsp_tlast;
  logic rsp_tvalid;
  logic rsp_tready = 1'b1;
  logic [383:0] iq_tdata;
  logic [3:0] iq_tuser;
  logic iq_tlast;
  logic iq_tvalid;
  logic iq_tready = 1'b1;
  logic [255:0] bw_tdata;
  logic [1:0] bw_tuser;
  logic bw_tlast;
  logic bw_tvalid;
  logic bw_tready = 1'b1;
  logic sym_strobe = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  prbx dut (
    .core_clk(core_clk),
    .bf_clk(bf_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .bf_rst_n(bf_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fh_tdata(fh_tdata),
    .fh_tkeep(fh_tkeep),
    .fh_tlast(fh_tlast),
    .fh_tvalid(fh_tvalid),
    .rsp_tdata(rsp_tdata),
    .rsp_tkeep(rsp_tkeep),
    .rsp_tlast(rsp_tlast),
    .rsp_tvalid(rsp_tvalid),
    .rsp_tready(rsp_tready),
    .iq_tdata(iq_tdata),
    .iq_tuser(iq_tuser),
    .iq_tlast(iq_tlast),
    .iq_tvalid(iq_tvalid),
    .iq_tready(iq_tready),
    .bw_tdata(bw_tdata),
    .bw_tuser(bw_tuser),
    .bw_tlast(bw_tlast),
    .bw_tvalid(bw_tvalid),
    .bw_tready(bw_tready),
    .sym_strobe(sym_strobe)
  );

  // CASE FILES
  string test = "workload";
  logic [63:0] program_memory [PROGRAM_WORDS];
  logic [159:0] fh_memory [FH_BEATS];
  logic [415:0] iq_memory [IQ_ENTRIES];
  logic [527:0] bw_memory [BW_ENTRIES];        // flags, layer, vector, vector of a racing weight write
  logic [159:0] rsp_memory [RSP_ENTRIES];
  logic [159:0] drain_memory [DRAIN_ENTRIES];
  int drain_count;
  int bw_count;
  int rsp_count;
  int fh_count;

  // CHECKING STATE
  int errors = 0;
  longint core_cycle = 0;
  longint bf_cycle = 0;
  int output_mode = MODE_COMPARE;
  logic checking = 1'b0;               // outputs are judged after the power-on reset, outside test mode
  string step = "start";

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%s] %0t ps, %s: %s", test, $time, step, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test, errors);
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge bf_clk) bf_cycle <= bf_cycle + 1;

  // READY PATTERNS
  int iq_ready_mode = READY_HIGH;
  int bw_ready_mode = READY_HIGH;
  int rsp_ready_mode = READY_HIGH;
  logic [31:0] bf_random = 32'h1234_5678;
  logic [31:0] core_random = 32'h8765_4321;
  logic readies_held = 1'b1;           // both bf readies high since the drain began

  function automatic logic pattern(input int mode, input logic [31:0] random, input logic previous);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return random[16];
      READY_SPARSE: return random[17] & random[9];
      default: return ~previous;
    endcase
  endfunction

  always @(negedge bf_clk) begin
    bf_random = next_random(bf_random);
    iq_tready = pattern(iq_ready_mode, bf_random, iq_tready);
    bf_random = next_random(bf_random);
    bw_tready = pattern(bw_ready_mode, bf_random, bw_tready);
    if (!iq_tready || !bw_tready)
      readies_held = 1'b0;
  end

  always @(negedge core_clk) begin
    core_random = next_random(core_random);
    rsp_tready = pattern(rsp_ready_mode, core_random, rsp_tready);
  end

  // FRONTHAUL DRIVER
  int fh_next = 0;
  int fh_end = 0;
  int fh_start = 0;
  int fh_repeats = 0;
  int fh_idle_left = 0;
  logic fh_loaded = 1'b0;
  logic fh_burst = 1'b0;
  longint fh_sent_cycle [FH_BEATS];
  longint burst_beats = 0;
  longint burst_cycles = 0;

  always @(negedge core_clk) begin
    fh_tvalid = 1'b0;
    if (fh_next < fh_end) begin
      if (!fh_loaded) begin
        fh_idle_left = int'(fh_memory[fh_next][159:152]);
        fh_loaded = 1'b1;
      end
      if (fh_burst)
        burst_cycles++;
      if (fh_idle_left > 0) begin
        fh_idle_left--;
      end else begin
        fh_tdata = fh_memory[fh_next][127:0];
        fh_tkeep = fh_memory[fh_next][143:128];
        fh_tlast = fh_memory[fh_next][144];
        fh_tvalid = 1'b1;
        fh_sent_cycle[fh_next] = core_cycle;
        if (fh_burst)
          burst_beats++;
        fh_next++;
        fh_loaded = 1'b0;
        if (fh_next == fh_end && fh_repeats > 0) begin
          fh_repeats--;
          fh_next = fh_start;
        end
      end
    end
  end

  // RESET WINDOWS
  int core_low_edges = 0;
  int bf_low_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_low_edges <= core_low_edges + 1;
    else
      core_low_edges <= 0;
  end

  always @(posedge bf_clk) begin
    if (!bf_rst_n)
      bf_low_edges <= bf_low_edges + 1;
    else
      bf_low_edges <= 0;
  end

  // DRAIN STATE
  int drain_index = -1;                // drain under check
  logic drain_open = 1'b0;             // transfers of drain_index may still come
  int drain_mode = DRAIN_STRICT;
  int transfer_index = 0;
  int iq_pointer = 0;
  int iq_end = 0;
  int bw_start = 0;
  int bw_end = 0;
  int bw_pointer [4];
  logic drain_cut = 1'b0;
  logic loose_skip [4];
  int loose_skipped = 0;
  longint first_transfer_cycle = 0;
  longint last_transfer_cycle = 0;
  real slowest_rate = 1.0e9;
  int timed_drains = 0;
  int workload_prbs_wrong = 0;
  int drains_completed = 0;
  int iq_checked = 0;
  int iq_real_checked = 0;
  int bw_checked = 0;
  int abandoned_transfers = 0;
  int resets = 0;

  // ORDER STATE
  int bw_accepted [4];
  int openings_accepted [4];
  logic bw_offered [4];

  task automatic resync_order();
    for (int layer = 0; layer < 4; layer++) begin
      bw_accepted[layer] = 0;
      openings_accepted[layer] = 0;
      bw_offered[layer] = 1'b0;
    end
  endtask

  task automatic open_drain();
    logic [159:0] entry;
    if (drain_open && drain_mode != DRAIN_TRUNCATED)
      fail($sformatf("drain %0d had %0d of %0d transfers when the next drain began", drain_index, transfer_index, TRANSFERS));
    drain_index++;
    if (drain_index >= drain_count) begin
      fail("more drains started than the case expects");
      return;
    end
    entry = drain_memory[drain_index];
    drain_mode = int'(entry[159:128]);
    iq_pointer = int'(entry[127:96]);
    iq_end = int'(entry[95:64]);
    bw_start = int'(entry[63:32]);
    bw_end = int'(entry[31:0]);
    if (bw_end > bw_count)
      fail($sformatf("drain %0d lists vectors beyond the %0d of the case", drain_index, bw_count));
    for (int layer = 0; layer < 4; layer++) begin
      bw_pointer[layer] = bw_start;
      loose_skip[layer] = 1'b0;
    end
    transfer_index = 0;
    drain_cut = 1'b0;
    readies_held = iq_ready_mode == READY_HIGH && bw_ready_mode == READY_HIGH;
    resync_order();
    drain_open = 1'b1;
  endtask

  task automatic close_drain();
    if (drain_open && drain_mode == DRAIN_STRICT && transfer_index != TRANSFERS)
      fail($sformatf("drain %0d closed after %0d transfers", drain_index, transfer_index));
    drain_open = 1'b0;
  endtask

  function automatic logic [387:0] expected_transfer(input int index);
    for (int pointer = iq_pointer; pointer < iq_end; pointer++)
      if (int'(iq_memory[pointer][407:392]) == index)
        return iq_memory[pointer][387:0];
    return {2'b10, 2'(index % 4), 384'b0};
  endfunction

  function automatic logic vector_pending(input int layer);
    for (int index = bw_pointer[layer]; index < bw_end; index++)
      if (bw_memory[index][519:512] == 8'(layer) && !bw_memory[index][520])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic finish_drain();
    real rate;
    if (drain_mode == DRAIN_STRICT)
      for (int layer = 0; layer < 4; layer++)
        if (vector_pending(layer))
          fail($sformatf("drain %0d ended with a vector of layer %0d not sent", drain_index, layer));
    if (readies_held && drain_mode != DRAIN_TRUNCATED) begin
      rate = 1000.0 * TRANSFERS / real'(last_transfer_cycle - first_transfer_cycle + 1);
      if (rate < slowest_rate)
        slowest_rate = rate;
      timed_drains++;
    end
    drains_completed++;
    drain_open = 1'b0;
  endtask

  // IQ CHECK
  task automatic check_iq(input logic [383:0] data, input logic [3:0] user, input logic last);
    logic [415:0] entry;
    logic expect_real;
    logic loose;
    logic [383:0] want_data;
    logic [3:0] want_user;
    logic [3:0] zero_user;
    logic is_zero;
    int layer;
    if (!drain_open) begin
      fail($sformatf("IQ transfer outside a drain (tuser %h)", user));
      return;
    end
    layer = transfer_index % 4;
    zero_user = {2'b10, 2'(layer)};
    is_zero = data == '0 && user == zero_user;
    expect_real = iq_pointer < iq_end && int'(iq_memory[iq_pointer][407:392]) == transfer_index;
    entry = expect_real ? iq_memory[iq_pointer] : '0;
    want_data = entry[383:0];
    want_user = entry[387:384];
    loose = expect_real && entry[408];
    if (expect_real && loose) begin
      if (entry[409]) begin
        loose_skip[layer] = is_zero;
        if (is_zero)
          loose_skipped++;
      end
      if (loose_skip[layer])
        expect_real = 1'b0;
    end
    if (expect_real && drain_mode == DRAIN_CUT && (drain_cut || is_zero)) begin
      drain_cut = 1'b1;
      expect_real = 1'b0;
    end
    if (transfer_index == 0)
      first_transfer_cycle = bf_cycle;
    else if (bf_cycle != last_transfer_cycle + 1 && readies_held && drain_mode != DRAIN_TRUNCATED)
      fail($sformatf("drain %0d: gap of %0d bf_clk cycles before transfer %0d with both readies high",
                     drain_index, bf_cycle - last_transfer_cycle - 1, transfer_index));
    last_transfer_cycle = bf_cycle;
    if (expect_real) begin
      if (data != want_data || user != want_user) begin
        if (test == "workload")
          workload_prbs_wrong++;
        fail($sformatf("drain %0d transfer %0d (PRB %0d layer %0d): tuser %h, expected %h; tdata %s",
                       drain_index, transfer_index, transfer_index / 4, layer, user, want_user,
                       data == want_data ? "equal" : $sformatf("%h, expected %h", data[63:0], want_data[63:0])));
      end
    end else if (!is_zero) begin
      fail($sformatf("drain %0d transfer %0d (PRB %0d layer %0d): tuser %h, expected a zero-filled PRB (tuser %h)",
                     drain_index, transfer_index, transfer_index / 4, layer, user, zero_user));
    end
    if (last != (transfer_index == TRANSFERS - 1))
      fail($sformatf("drain %0d transfer %0d: iq_tlast is %b", drain_index, transfer_index, last));
    if (iq_pointer < iq_end && int'(iq_memory[iq_pointer][407:392]) == transfer_index)
      iq_pointer++;
    iq_checked++;
    if (expect_real)
      iq_real_checked++;
    if (drain_mode == DRAIN_TRUNCATED)
      abandoned_transfers++;
    transfer_index++;
    if (transfer_index == TRANSFERS)
      finish_drain();
  endtask

  // BW CHECK
  task automatic check_bw(input logic [255:0] vector, input logic [1:0] layer);
    int index;
    if (!drain_open) begin
      fail($sformatf("weight vector for layer %0d outside a drain", layer));
      return;
    end
    index = bw_pointer[layer];
    while (index < bw_end) begin
      if (bw_memory[index][519:512] == 8'(layer)) begin
        if (bw_memory[index][511:256] == vector || (bw_memory[index][521] && bw_memory[index][255:0] == vector))
          break;
        if (!bw_memory[index][520]) begin
          fail($sformatf("drain %0d layer %0d: vector ...%h, expected ...%h", drain_index, layer, vector[63:0],
                         bw_memory[index][319:256]));
          bw_pointer[layer] = index + 1;
          return;
        end
      end
      index++;
    end
    if (index >= bw_end)
      fail($sformatf("drain %0d layer %0d: unexpected vector ...%h", drain_index, layer, vector[63:0]));
    bw_pointer[layer] = index + 1;
    bw_checked++;
  endtask

  // BF OUTPUT MONITOR
  logic iq_stalled = 1'b0;
  logic bw_stalled = 1'b0;
  logic [388:0] iq_held;
  logic [258:0] bw_held;

  always @(posedge bf_clk) if (checking) begin
    int layer;
    // output stages held in reset
    if (bf_low_edges >= 4 && (iq_tvalid || bw_tvalid))
      fail($sformatf("iq_tvalid %b bw_tvalid %b during a bf reset", iq_tvalid, bw_tvalid));

    // stream rules
    if (bf_rst_n && iq_stalled && (!iq_tvalid || {iq_tlast, iq_tuser, iq_tdata} != iq_held))
      fail("IQ transfer changed or withdrawn before iq_tready");
    if (bf_rst_n && bw_stalled && (!bw_tvalid || {bw_tlast, bw_tuser, bw_tdata} != bw_held))
      fail("weight transfer changed or withdrawn before bw_tready");
    iq_stalled = iq_tvalid && !iq_tready;
    bw_stalled = bw_tvalid && !bw_tready;
    iq_held = {iq_tlast, iq_tuser, iq_tdata};
    bw_held = {bw_tlast, bw_tuser, bw_tdata};
    if (bw_tvalid && !bw_tlast)
      fail("bw_tlast is 0 on a vector");

    // vector order against each layer's IQ
    if (output_mode != MODE_IGNORE && drain_open) begin
      if (bw_tvalid) begin
        if (bw_accepted[bw_tuser] != openings_accepted[bw_tuser])
          fail($sformatf("second vector for layer %0d offered before its opening transfer", bw_tuser));
        bw_offered[bw_tuser] = 1'b1;
      end
      if (iq_tvalid && iq_tuser[2]) begin
        layer = int'(iq_tuser[1:0]);
        if (bw_accepted[layer] != openings_accepted[layer] + 1)
          fail($sformatf("opening transfer of layer %0d offered before its vector was accepted", layer));
      end
      if (iq_tvalid && iq_tready && !iq_tuser[2] && bw_offered[iq_tuser[1:0]])
        fail($sformatf("vector for layer %0d offered before the previous IQ transfer of the layer", iq_tuser[1:0]));
    end

    // transfers
    if (bw_tvalid && bw_tready) begin
      if (output_mode != MODE_IGNORE) begin
        check_bw(bw_tdata, bw_tuser);
        bw_accepted[bw_tuser]++;
      end
    end
    if (iq_tvalid && iq_tready) begin
      if (output_mode != MODE_IGNORE) begin
        if (iq_tuser[2]) begin
          openings_accepted[iq_tuser[1:0]]++;
          bw_offered[iq_tuser[1:0]] = 1'b0;
        end
        check_iq(iq_tdata, iq_tuser, iq_tlast);
      end
    end
  end

  // RESPONSE MONITOR
  int rsp_pointer = 0;
  logic rsp_stalled = 1'b0;
  logic [63:0] rsp_held;

  always @(posedge core_clk) if (checking) begin
    logic [159:0] entry;
    logic [63:0] want;
    logic [63:0] mask;
    longint latency;
    if (core_low_edges >= 4 && rsp_tvalid)
      fail("rsp_tvalid during a core reset");
    if (core_rst_n && rsp_stalled && (!rsp_tvalid || rsp_tdata != rsp_held))
      fail("response changed or withdrawn before rsp_tready");
    rsp_stalled = rsp_tvalid && !rsp_tready;
    rsp_held = rsp_tdata;
    if (rsp_tvalid && (rsp_tkeep != 8'hFF || !rsp_tlast))
      fail($sformatf("response with tkeep %h tlast %b", rsp_tkeep, rsp_tlast));
    if (rsp_tvalid && rsp_tready && output_mode != MODE_IGNORE) begin
      if (rsp_pointer >= rsp_count) begin
        fail($sformatf("unexpected response %h", rsp_tdata));
      end else begin
        entry = rsp_memory[rsp_pointer];
        want = entry[63:0];
        mask = entry[127:64];
        if (entry[153])
          want[47:32] = 16'(loose_skipped);
        if ((rsp_tdata & mask) != (want & mask))
          fail($sformatf("response %0d is %h, expected %h (mask %h)", rsp_pointer, rsp_tdata, want, mask));
        latency = core_cycle - fh_sent_cycle[int'(entry[151:128])];
        if (entry[152] && latency > 8)
          fail($sformatf("response %0d left %0d core_clk cycles after its command", rsp_pointer, latency));
        rsp_pointer++;
      end
    end
  end

  // SCAN CHAINS
  // The RTL and the synthesized netlist have no chains, so scan_clk with scan_en high clocks their flops
  // as a functional edge. The routed netlist shifts instead, and a capture there must find both stages of
  // each controller's synchronizer at 0 after the shift. The probe tells the two cases apart and, where the
  // chains exist, finds those four flops.
  logic chains_found = 1'b0;
  int chain_length [CHAINS];
  int longest_chain = 0;
  int control_chain [CONTROL_BITS];
  int control_position [CONTROL_BITS];
  logic chain_data [CHAINS][CHAIN_LIMIT];      // unloaded values by position, 0 next to scan_in

  task automatic shift_chains(input logic [CHAINS-1:0] data);
    scan_in = data;
    #(SCAN_PERIOD / 4.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0);
  endtask

  function automatic logic is_control(input int chain, input int position);
    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++)
      if (control_chain[bit_index] == chain && control_position[bit_index] == position)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every chain is unloaded and loaded back in one pass of the longest chain's length. Each stage inverts,
  // so the value of flop k leaves at scan_out inverted k + 1 times relative to the flop next to scan_in, and
  // an input reaches flop k inverted k times. With clear_control the controller stages are loaded with 0.
  task automatic rotate_chains(input logic clear_control);
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] data;
    int unloaded;
    int position;
    for (int step = 0; step < longest_chain; step++) begin
      seen = scan_out;
      data = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < chain_length[chain])
          chain_data[chain][chain_length[chain] - 1 - step] = ~seen[chain] ^ step[0];
        unloaded = step - (longest_chain - chain_length[chain]);
        if (unloaded >= 0) begin
          position = chain_length[chain] - 1 - unloaded;
          data[chain] = chain_data[chain][position] ^ position[0];
          if (clear_control && is_control(chain, position))
            data[chain] = position[0];
        end
      end
      shift_chains(data);
    end
  endtask

  task automatic probe_chains();
    logic uniform;                               // value of every flop once the chains are flushed
    logic [CHAINS-1:0] present;
    logic [CHAINS-1:0] found;
    int shortest;
    int ones;

    // flush
    // An alternating input leaves every flop of an inverting chain at the last input.
    uniform = 1'b0;
    present = '1;
    for (int step = 0; step < CHAIN_LIMIT; step++) begin
      if (step >= CHAIN_LIMIT - 2)
        present &= ~(scan_out ^ {CHAINS{~uniform}});
      uniform = ~uniform;
      shift_chains({CHAINS{uniform}});
    end

    // marker
    // One flop that differs from the rest reaches scan_out after as many shifts as the chain has flops.
    shift_chains({CHAINS{uniform}});
    uniform = ~uniform;
    found = '0;
    for (int step = 1; step <= CHAIN_LIMIT && found != present; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (present[chain] && !found[chain] && scan_out[chain] !== ~uniform) begin
          found[chain] = 1'b1;
          chain_length[chain] = step;
          if (step > longest_chain)
            longest_chain = step;
        end
      uniform = ~uniform;
      shift_chains({CHAINS{uniform}});
    end
    if (present == '0) begin
      $display("%s: no scan chains at scan_out", test);
      return;
    end
    if (present != '1 || found != present) begin
      fail($sformatf("scan chains %b of %b seen, %b of them measured", present, {CHAINS{1'b1}}, found));
      return;
    end
    chains_found = 1'b1;
    shortest = longest_chain;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length[chain] < shortest)
        shortest = chain_length[chain];
    $display("%s: %0d scan chains of %0d to %0d flops", test, CHAINS, shortest, longest_chain);

    // all flops to 0
    if (uniform) begin
      uniform = 1'b0;
      shift_chains('0);
    end

    // synchronizer stages
    // With every flop at 0 the controllers are idle. Two edges of one source clock, with scan_en low and the
    // other clock stopped, set that controller's two synchronizer stages and clock no other flop.
    bf_running = 1'b0;
    wait (bf_clk == 1'b0);
    @(negedge core_clk);
    #0.010;
    scan_en = 1'b0;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    #0.010;
    scan_en = 1'b1;
    core_running = 1'b0;
    wait (core_clk == 1'b0);
    bf_running = 1'b1;
    @(negedge bf_clk);
    #0.010;
    scan_en = 1'b0;
    repeat (2) @(posedge bf_clk);
    @(negedge bf_clk);
    #0.010;
    scan_en = 1'b1;
    core_running = 1'b1;

    rotate_chains(1'b0);
    ones = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < chain_length[chain]; position++)
        if (chain_data[chain][position] !== 1'b0) begin
          if (ones < CONTROL_BITS) begin
            control_chain[ones] = chain;
            control_position[ones] = position;
          end
          ones++;
        end
    if (ones != CONTROL_BITS)
      fail($sformatf("%0d flops changed with two edges of each source clock, expected the %0d synchronizer stages",
                     ones, CONTROL_BITS));
    else
      $display("%s: synchronizer stages at chain %0d flop %0d, %0d %0d, %0d %0d, %0d %0d", test,
               control_chain[0], control_position[0], control_chain[1], control_position[1],
               control_chain[2], control_position[2], control_chain[3], control_position[3]);
  endtask

  // Loads the controllers' idle state. Without chains scan_clk clocks it in. With chains every flop keeps
  // its value but the synchronizer stages, which were 1 since the last capture.
  task automatic prepare_capture(input int pulses);
    if (!chains_found) begin
      repeat (pulses) begin
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
      end
      return;
    end
    rotate_chains(1'b1);
    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++)
      if (chain_data[control_chain[bit_index]][control_position[bit_index]] !== 1'b1)
        fail($sformatf("synchronizer stage at chain %0d flop %0d held %b before the capture",
                       control_chain[bit_index], control_position[bit_index],
                       chain_data[control_chain[bit_index]][control_position[bit_index]]));
  endtask

  // PROGRAM
  logic [63:0] word;
  logic [7:0] code;
  logic [7:0] flags;
  int a;
  int b;
  int pc = 0;
  longint waited;
  logic [159:0] expected_response;
  logic [387:0] expected_iq;

  task automatic run_reset(input logic [7:0] which, input int lengths, input int rises);
    real core_hold;
    real bf_hold;
    core_hold = real'(lengths >> 12) * core_measured + real'(rises & 12'hFFF) / 1000.0 + 0.001;
    bf_hold = real'(lengths & 12'hFFF) * bf_measured + real'(rises >> 12) / 1000.0 + 0.001;
    fork
      begin
        if (which[0]) begin
          core_rst_n = 1'b0;
          #(core_hold);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (which[1]) begin
          bf_rst_n = 1'b0;
          #(bf_hold);
          bf_rst_n = 1'b1;
        end
      end
    join
  endtask

  // The arguments are the task's own copies, so the next operation cannot change them.
  task automatic start_reset(input logic [7:0] which, input int lengths, input int rises);
    fork
      run_reset(which, lengths, rises);
    join_none
  endtask

  task automatic to_core_edge();
    @(negedge core_clk);
    #0.010;
  endtask

  // A bf_clk low phase is longer than a core_clk period, so both clocks are low here.
  task automatic to_low_clocks();
    @(negedge bf_clk);
    @(negedge core_clk);
    #0.010;
  endtask

  initial begin
    realtime mark;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh({"tests/cases/", test, ".prog.hex"}, program_memory);
    $readmemh({"tests/cases/", test, ".fh.hex"}, fh_memory);
    $readmemh({"tests/cases/", test, ".iq.hex"}, iq_memory);
    $readmemh({"tests/cases/", test, ".bw.hex"}, bw_memory);
    $readmemh({"tests/cases/", test, ".rsp.hex"}, rsp_memory);
    $readmemh({"tests/cases/", test, ".drain.hex"}, drain_memory);
    resync_order();

    // clock periods as built
    @(posedge core_clk);
    mark = $realtime;
    @(posedge core_clk);
    core_measured = $realtime - mark;
    @(posedge bf_clk);
    mark = $realtime;
    @(posedge bf_clk);
    bf_measured = $realtime - mark;

    // power-on reset, both domains
    repeat (6) @(negedge bf_clk);
    checking = 1'b1;
    repeat (2) @(negedge bf_clk);
    bf_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (48) @(negedge bf_clk);
    to_core_edge();

    forever begin
      word = program_memory[pc];
      pc++;
      code = word[63:56];
      flags = word[55:48];
      a = int'(word[47:24]);
      b = int'(word[23:0]);
      step = $sformatf("step %0d", pc - 1);

      // Without chains a shift edge is a functional edge and scan_en selects nothing, which some steps rely on.
      if (flags[UNCHAINED] && chains_found)
        continue;

      case (code)
        OP_INFO: begin
          case (a)
            0: drain_count = b;
            1: bw_count = b;
            2: rsp_count = b;
            default: fh_count = b;
          endcase
        end
        OP_SEND: begin
          while (fh_next < fh_end)
            to_core_edge();
          fh_next = a;
          fh_end = a + b;
          fh_burst = flags[1];
          if (!flags[0])
            while (fh_next < fh_end)
              to_core_edge();
        end
        OP_REPEAT: begin
          while (fh_next < fh_end)
            to_core_edge();
          fh_start = a;
          fh_repeats = (b >> 12) - 1;
          fh_next = a;
          fh_end = a + (b & 12'hFFF);
          fh_burst = 1'b0;
          while (fh_next < fh_end)
            to_core_edge();
        end
        OP_WAIT_FH: begin
          while (fh_next < fh_end)
            to_core_edge();
        end
        OP_IDLE: begin
          repeat (a) @(negedge core_clk);
          #0.010;
        end
        OP_IDLE_BF: begin
          repeat (a) @(negedge bf_clk);
          #0.010;
        end
        OP_DELAY_PS: begin
          #(real'(a) / 1000.0);
        end
        OP_STROBE: begin
          @(negedge bf_clk);
          if (flags[0])
            open_drain();
          sym_strobe = 1'b1;
          repeat (a > 0 ? a : 1) @(negedge bf_clk);
          sym_strobe = 1'b0;
          @(negedge bf_clk);
          to_core_edge();
        end
        OP_WAIT_IQ: begin
          waited = 0;
          while (drain_open && waited < 8000) begin
            to_core_edge();
            waited++;
          end
          if (drain_open)
            fail($sformatf("drain %0d gave %0d of %0d transfers", drain_index, transfer_index, TRANSFERS));
          repeat (a) to_core_edge();
        end
        OP_WAIT_RSP: begin
          waited = 0;
          while (rsp_pointer < a && waited < 20000) begin
            to_core_edge();
            waited++;
          end
          if (rsp_pointer < a)
            fail($sformatf("%0d of %0d responses", rsp_pointer, a));
          repeat (b) to_core_edge();
        end
        OP_RESET: begin
          resets++;
          if (flags[2])
            start_reset(flags, a, b);
          else
            run_reset(flags, a, b);
        end
        OP_WAIT_RESET: begin
          while (!core_rst_n || !bf_rst_n)
            to_core_edge();
        end
        OP_READY: begin
          iq_ready_mode = a & 15;
          bw_ready_mode = (a >> 4) & 15;
          rsp_ready_mode = (a >> 8) & 15;
          bf_random = 32'(b) ^ 32'h9E37_79B9;
          core_random = 32'(b) ^ 32'h7F4A_7C15;
        end
        OP_TEST_MODE: begin
          to_low_clocks();
          if (a != 0) begin
            checking = 1'b0;
            test_mode = 1'b1;
            scan_en = 1'b1;
          end else begin
            test_mode = 1'b0;
            scan_en = 1'b0;
            rsp_stalled = 1'b0;
            iq_stalled = 1'b0;
            bw_stalled = 1'b0;
            checking = 1'b1;
          end
        end
        OP_SCAN_CLOCK: begin
          repeat (a) begin
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
          end
          to_core_edge();
        end
        OP_SCAN_PROBE: begin
          probe_chains();
          to_core_edge();
        end
        OP_SCAN_PREPARE: begin
          prepare_capture(a);
          to_core_edge();
        end
        OP_SCAN_ENABLE: begin
          to_low_clocks();
          scan_en = a[0];
        end
        OP_EXPECT: begin
          // Transfers made on test-mode clocks are not seen by the monitors, so the held outputs are compared here
          // and the transfers in between are counted as taken. Unknown values fail.
          if (flags[0]) begin
            if (rsp_pointer + a >= rsp_count) begin
              fail($sformatf("response %0d is beyond the case", rsp_pointer + a));
            end else begin
              expected_response = rsp_memory[rsp_pointer + a];
              if (rsp_tvalid !== 1'b1 || ((rsp_tdata ^ expected_response[63:0]) & expected_response[127:64]) !== '0)
                fail($sformatf("rsp_tvalid %b, rsp_tdata %h, expected response %0d (%h) after %0d left in test mode",
                               rsp_tvalid, rsp_tdata, rsp_pointer + a, expected_response[63:0], a));
              rsp_pointer += a;
            end
          end
          if (flags[1]) begin
            expected_iq = expected_transfer(transfer_index + b);
            if (!drain_open || transfer_index + b >= TRANSFERS)
              fail($sformatf("IQ transfer %0d is outside the drain", transfer_index + b));
            else if (iq_tvalid !== 1'b1 || iq_tuser !== expected_iq[387:384] || iq_tdata !== expected_iq[383:0])
              fail($sformatf("iq_tvalid %b, iq_tuser %h, expected transfer %0d (tuser %h) after %0d left in test mode",
                             iq_tvalid, iq_tuser, transfer_index + b, expected_iq[387:384], b));
            transfer_index += b;
            while (iq_pointer < iq_end && int'(iq_memory[iq_pointer][407:392]) < transfer_index)
              iq_pointer++;
          end
        end
        OP_MODE: begin
          if (a == MODE_CLOSE)
            close_drain();
          else
            output_mode = a;
        end
        OP_END: begin
          while (fh_next < fh_end)
            to_core_edge();
          repeat (64) to_core_edge();
          if (drain_open)
            close_drain();
          if (drain_index + 1 != drain_count)
            fail($sformatf("%0d drains started, the case expects %0d", drain_index + 1, drain_count));
          if (rsp_pointer != rsp_count)
            fail($sformatf("%0d responses, the case expects %0d", rsp_pointer, rsp_count));
          if (test == "workload") begin
            $display("FIGURE fh_beats_per_kcycle %0.1f", burst_cycles > 0 ? 1000.0 * real'(burst_beats) / real'(burst_cycles) : 0.0);
            $display("FIGURE fh_prbs_dropped %0d", workload_prbs_wrong);
            $display("FIGURE iq_prbs_per_kcycle %0.1f", timed_drains > 0 ? slowest_rate : 0.0);
          end
          $display("%s: %0d drains (%0d whole), %0d IQ transfers (%0d with data, %0d in abandoned drains), %0d vectors, %0d responses, %0d resets, %0d beats, %0d core_clk cycles, %0d sections missed in a race",
                   test, drain_index + 1, drains_completed, iq_checked, iq_real_checked, abandoned_transfers, bw_checked,
                   rsp_pointer, resets, fh_count, core_cycle, loose_skipped);
          if (errors == 0)
            $display("BENCH PASS");
          else
            $display("BENCH FAIL [%s] %0d errors", test, errors);
          $finish;
        end
        default: begin
          fail($sformatf("unknown operation %h", code));
          $finish;
        end
      endcase
    end
  end

  // WATCHDOG
  initial begin
    #400000;
    $display("BENCH FAIL [%s] watchdog at %0t ps, %s", test, $time, step);
    $finish;
  end

endmodule
