// Read side of the block: reader, weight loader, crossing FIFOs, expander and east outputs.
`timescale 1ps/1fs
module prbx_readside_tb;
  import prbx_pkg::*;

  parameter int IQ_DEPTH = 16;
  parameter int BW_DEPTH = 8;
  localparam int DRAIN_ITEMS = 4 * PRBS;

  // CLOCKS AND RESETS
  logic    core_clk = 1'b0;
  logic    bf_clk = 1'b0;
  realtime core_period = 940.0;
  realtime bf_period = 2034.0;
  realtime bf_delay = 0.0;                   // bf_clk starts this much after core_clk
  bit      clocks_on = 1'b1;
  bit      core_stopped;
  bit      bf_stopped;

  // Each clock stops low at the end of a period and both start again together, so that every weight write
  // case begins with a known phase between them.
  initial forever begin
    core_stopped = 1'b1;
    wait (clocks_on);
    core_stopped = 1'b0;
    while (clocks_on) begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period / 2) core_clk = 1'b0;
    end
  end

  initial forever begin
    bf_stopped = 1'b1;
    wait (clocks_on);
    bf_stopped = 1'b0;
    #(bf_delay);
    while (clocks_on) begin
      #(bf_period / 2) bf_clk = 1'b1;
      #(bf_period / 2) bf_clk = 1'b0;
    end
  end

  logic core_rst = 1'b1;
  logic bf_rst = 1'b1;
  logic core_crossing_rst;
  logic core_pointer_clear;
  logic bf_crossing_rst;
  logic bf_pointer_clear;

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

  // STROBE AND POSITION
  logic      sym_strobe = 1'b0;
  logic      strobe;
  logic      position_valid = 1'b0;
  position_t position = '0;
  logic      drain_start;
  logic      strobe_dropped;
  logic      drain_running;
  logic      drain_done;
  position_t drained_position;

  prbx_strobe_sync u_strobe_sync (
    .bf_clk            (bf_clk),
    .bf_rst            (bf_rst),
    .bf_crossing_rst   (bf_crossing_rst),
    .bf_pointer_clear  (bf_pointer_clear),
    .sym_strobe        (sym_strobe),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_crossing_rst (core_crossing_rst),
    .strobe            (strobe)
  );

  // GATHER MODEL
  logic [255:0]      buffer_word [2][4][PRBS];
  logic              buffer_present [2][4][PRBS];
  logic              read_request;
  logic              read_half;
  logic [7:0]        read_prb;
  logic              read_valid = 1'b0;
  logic [3:0][255:0] read_word;
  logic [3:0]        read_present;
  logic              stage_valid = 1'b0;
  logic [3:0][255:0] stage_word;
  logic [3:0]        stage_present;
  int                reads_issued;

  always @(posedge core_clk) begin
    stage_valid <= read_request;
    if (read_request) begin
      reads_issued++;
      for (int layer = 0; layer < 4; layer++) begin
        stage_word[layer] <= buffer_word[read_half][layer][read_prb];
        stage_present[layer] <= buffer_present[read_half][layer][read_prb];
        buffer_present[read_half][layer][read_prb] = 1'b0;
      end
    end
    read_valid <= stage_valid;
    read_word <= stage_valid ? stage_word : 'x;
    read_present <= stage_valid ? stage_present : 'x;
  end

  // READER AND WEIGHT LOADER
  logic         vector_request;
  logic [1:0]   vector_layer;
  logic [7:0]   vector_beam;
  logic         vector_done;
  logic         iq_push;
  iq_item_t     iq_item;
  logic         iq_full;
  logic         weight_write_valid = 1'b0;
  logic [7:0]   weight_write_beam;
  logic [255:0] weight_write_vector;
  logic         weight_push;
  weight_item_t weight_item;
  logic         weight_full;

  prbx_reader u_reader (
    .clk              (core_clk),
    .rst              (core_rst),
    .crossing_rst     (core_crossing_rst),
    .strobe           (strobe),
    .position_valid   (position_valid),
    .position         (position),
    .drain_start      (drain_start),
    .strobe_dropped   (strobe_dropped),
    .drain_running    (drain_running),
    .drain_done       (drain_done),
    .drained_position (drained_position),
    .read_request     (read_request),
    .read_half        (read_half),
    .read_prb         (read_prb),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_present     (read_present),
    .vector_request   (vector_request),
    .vector_layer     (vector_layer),
    .vector_beam      (vector_beam),
    .vector_done      (vector_done),
    .iq_push          (iq_push),
    .iq_item          (iq_item),
    .iq_full          (iq_full)
  );

  prbx_weight_loader u_weight_loader (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (1'b0),
    .crossing_rst        (core_crossing_rst),
    .weight_write_valid  (weight_write_valid),
    .weight_write_beam   (weight_write_beam),
    .weight_write_vector (weight_write_vector),
    .vector_request      (vector_request),
    .vector_layer        (vector_layer),
    .vector_beam         (vector_beam),
    .vector_done         (vector_done),
    .weight_push         (weight_push),
    .weight_item         (weight_item),
    .weight_full         (weight_full)
  );

  // CROSSING FIFOS
  logic         iq_fifo_valid;
  iq_item_t     iq_fifo_data;
  logic         iq_fifo_pop;
  logic         bw_fifo_valid;
  weight_item_t bw_fifo_data;
  logic         bw_fifo_pop;

  prbx_cdc_fifo #(.WIDTH($bits(iq_item_t)), .DEPTH(IQ_DEPTH)) u_iq_fifo (
    .write_clk          (core_clk),
    .write_clear        (core_pointer_clear),
    .push               (iq_push),
    .push_data          (iq_item),
    .full               (iq_full),
    .space              (),
    .read_clk           (bf_clk),
    .read_clear         (bf_pointer_clear),
    .valid              (iq_fifo_valid),
    .data               (iq_fifo_data),
    .pop                (iq_fifo_pop)
  );

  prbx_cdc_fifo #(.WIDTH($bits(weight_item_t)), .DEPTH(BW_DEPTH)) u_bw_fifo (
    .write_clk          (core_clk),
    .write_clear        (core_pointer_clear),
    .push               (weight_push),
    .push_data          (weight_item),
    .full               (weight_full),
    .space              (),
    .read_clk           (bf_clk),
    .read_clear         (bf_pointer_clear),
    .valid              (bw_fifo_valid),
    .data               (bw_fifo_data),
    .pop                (bw_fifo_pop)
  );

  // EXPANDER AND EAST OUTPUTS
  logic         expanded_valid;
  logic [383:0] expanded_data;
  logic [3:0]   expanded_user;
  logic         expanded_last;
  logic         expanded_ready;
  logic         head_opens;
  logic         head_pop;
  logic [383:0] iq_tdata;
  logic [3:0]   iq_tuser;
  logic         iq_tlast;
  logic         iq_tvalid;
  logic         iq_tready = 1'b1;
  logic [255:0] bw_tdata;
  logic [1:0]   bw_tuser;
  logic         bw_tlast;
  logic         bw_tvalid;
  logic         bw_tready = 1'b1;

  prbx_expander u_expander (
    .clk          (bf_clk),
    .rst          (bf_rst),
    .crossing_rst (bf_crossing_rst),
    .fifo_valid   (iq_fifo_valid),
    .fifo_data    (iq_fifo_data),
    .fifo_pop     (iq_fifo_pop),
    .head_opens   (head_opens),
    .head_pop     (head_pop),
    .out_valid    (expanded_valid),
    .out_data     (expanded_data),
    .out_user     (expanded_user),
    .out_last     (expanded_last),
    .out_ready    (expanded_ready)
  );

  prbx_east_out u_east_out (
    .clk          (bf_clk),
    .rst          (bf_rst),
    .crossing_rst (bf_crossing_rst),
    .in_valid     (expanded_valid),
    .in_data      (expanded_data),
    .in_user      (expanded_user),
    .in_last      (expanded_last),
    .in_ready     (expanded_ready),
    .head_opens   (head_opens),
    .head_pop     (head_pop),
    .weight_valid (bw_fifo_valid),
    .weight_data  (bw_fifo_data),
    .weight_pop   (bw_fifo_pop),
    .iq_tdata     (iq_tdata),
    .iq_tuser     (iq_tuser),
    .iq_tlast     (iq_tlast),
    .iq_tvalid    (iq_tvalid),
    .iq_tready    (iq_tready),
    .bw_tdata     (bw_tdata),
    .bw_tuser     (bw_tuser),
    .bw_tlast     (bw_tlast),
    .bw_tvalid    (bw_tvalid),
    .bw_tready    (bw_tready)
  );

  // REFERENCE MODEL
  typedef struct {
    logic [383:0] data;
    logic [3:0]   user;
    logic         last;
  } iq_expect_t;

  typedef struct {
    logic [255:0] vector;
    logic [1:0]   layer;
    int           opener;                    // index of its opening transfer in this epoch
    int           required;                  // IQ transfers accepted before it may be offered
  } bw_expect_t;

  logic [255:0] weight_model [256];
  iq_expect_t   iq_expected [$];
  bw_expect_t   bw_expected [$];
  int           epoch_items;                 // IQ transfers expected since the last crossing reset
  int           errors;

  function automatic logic [15:0] expand_reference(input int mantissa, input int exponent);
    longint value;
    value = longint'(mantissa) * (longint'(1) << exponent);
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  function automatic logic [383:0] expand_prb(input logic [255:0] word);
    logic [383:0] result;
    int exponent;
    exponent = int'(word[3:0]);
    for (int k = 0; k < 24; k++) begin
      int mantissa;
      mantissa = 0;
      for (int j = 0; j < 9; j++) begin
        int bit_index;
        bit_index = 9 * k + j;
        mantissa = (mantissa << 1) | int'(word[8 * (1 + bit_index / 8) + 7 - bit_index % 8]);
      end
      if (mantissa >= 256) mantissa -= 512;
      result[16*k +: 16] = expand_reference(mantissa, exponent);
    end
    return result;
  endfunction

  // Builds the transfers of one drain from the buffer half as the strobe found it.
  task automatic expect_drain(input int half);
    logic [6:0] previous [4];
    for (int layer = 0; layer < 4; layer++) previous[layer] = NO_ENTRY;
    for (int prb = 0; prb < PRBS; prb++) begin
      for (int layer = 0; layer < 4; layer++) begin
        iq_expect_t item;
        logic [255:0] word;
        logic opens;
        word = buffer_word[half][layer][prb];
        opens = 1'b0;
        if (buffer_present[half][layer][prb]) begin
          opens = (word[230:224] != previous[layer]);
          previous[layer] = word[230:224];
          item.data = expand_prb(word);
          item.user = {1'b0, opens, 2'(layer)};
        end else begin
          item.data = '0;
          item.user = {1'b1, 1'b0, 2'(layer)};
        end
        item.last = (prb == PRBS - 1) && (layer == 3);
        if (opens) begin
          bw_expect_t vector;
          vector.vector = weight_model[word[238:231]];
          vector.layer = 2'(layer);
          vector.opener = epoch_items;
          vector.required = (prb == 0) ? 0 : epoch_items - 3;
          bw_expected.push_back(vector);
        end
        iq_expected.push_back(item);
        epoch_items++;
      end
    end
  endtask

  // PORT CHECKS
  // A transfer offered before a crossing reset completes after it and is not compared.
  bit stale_iq_pending;
  bit stale_bw_pending;

  function automatic bit iq_stale_now();
    return stale_iq_pending;
  endfunction

  function automatic bit bw_stale_now();
    return stale_bw_pending;
  endfunction

  int  bf_cycle;
  int  iq_accepted;                          // in this epoch
  int  bw_accepted;
  int  openers_accepted;
  int  stale_iq;
  int  stale_bw;
  bit  discard;                              // between a crossing reset and the next drain
  int  first_transfer_cycle;
  int  last_transfer_cycle;
  int  drain_transfers;
  int  idle_cycles;                          // with both readys high and transfers left
  int  first_idle_after;                     // transfers before the first of them
  bit           report_gaps;
  logic         previous_iq_valid;
  logic         previous_iq_ready;
  logic [388:0] previous_iq;
  logic         previous_bw_valid;
  logic         previous_bw_ready;
  logic [258:0] previous_bw;

  always @(posedge bf_clk) begin
    bf_cycle++;
    if (bf_crossing_rst) begin
      iq_expected.delete();
      bw_expected.delete();
      epoch_items = 0;
      iq_accepted = 0;
      bw_accepted = 0;
      openers_accepted = 0;
      discard = 1'b1;
    end
    if (!bf_rst) begin
      // held data
      if (previous_iq_valid && !previous_iq_ready
          && !(iq_tvalid && {iq_tdata, iq_tuser, iq_tlast} === previous_iq)) begin
        $error("iq transfer withdrawn or changed before its handshake");
        errors++;
      end
      if (previous_bw_valid && !previous_bw_ready
          && !(bw_tvalid && {bw_tdata, bw_tuser, bw_tlast} === previous_bw)) begin
        $error("bw transfer withdrawn or changed before its handshake (valid %b user %h was %h)", bw_tvalid, bw_tuser, previous_bw[2:1]);
        errors++;
      end

      // order rule on offers
      if (!discard && bw_tvalid && !bw_stale_now()) begin
        if (bw_expected.size() == 0) begin
          $error("bw offered with no vector expected");
          errors++;
        end else if (iq_accepted < bw_expected[0].required) begin
          $error("bw vector for transfer %0d offered after only %0d IQ transfers", bw_expected[0].opener,
                 iq_accepted);
          errors++;
        end
      end
      if (!discard && iq_tvalid && iq_tuser[2] && !iq_stale_now() && bw_accepted <= openers_accepted) begin
        $error("opening IQ transfer %0d offered before its vector was accepted", iq_accepted);
        errors++;
      end

      // consecutive transfers
      if (report_gaps && !discard && drain_transfers > 0 && drain_transfers < DRAIN_ITEMS && iq_tready && bw_tready
          && !(iq_tvalid && iq_tready)) begin
        if (idle_cycles == 0) first_idle_after = drain_transfers;
        idle_cycles++;
      end

      // transfers
      if (bw_tvalid && bw_tready) begin
        if (discard || bw_stale_now()) begin
          stale_bw++;
        end else if (bw_expected.size() == 0) begin
          $error("unexpected bw transfer");
          errors++;
        end else begin
          bw_expect_t vector;
          vector = bw_expected.pop_front();
          if (bw_tdata !== vector.vector || bw_tuser !== vector.layer || bw_tlast !== 1'b1) begin
            $error("bw transfer for IQ transfer %0d: layer %0d, expected %0d, or vector differs",
                   vector.opener, bw_tuser, vector.layer);
            errors++;
          end
          bw_accepted++;
        end
      end
      if (iq_tvalid && iq_tready) begin
        if (discard || iq_stale_now()) begin
          stale_iq++;
        end else if (iq_expected.size() == 0) begin
          $error("unexpected IQ transfer");
          errors++;
        end else begin
          iq_expect_t item;
          item = iq_expected.pop_front();
          if (iq_tdata !== item.data || iq_tuser !== item.user || iq_tlast !== item.last) begin
            $error("IQ transfer %0d (PRB %0d layer %0d): user %h last %b, expected user %h last %b%s",
                   iq_accepted, (iq_accepted % DRAIN_ITEMS) / 4, iq_accepted % 4, iq_tuser, iq_tlast,
                   item.user, item.last, (iq_tdata !== item.data) ? ", data differs" : "");
            errors++;
          end
          if (iq_tuser[2]) openers_accepted++;
          iq_accepted++;
          if (drain_transfers == 0) first_transfer_cycle = bf_cycle;
          last_transfer_cycle = bf_cycle;
          drain_transfers++;
        end
      end
    end
    previous_iq_valid <= iq_tvalid && !bf_rst;
    previous_iq_ready <= iq_tready;
    previous_iq <= {iq_tdata, iq_tuser, iq_tlast};
    previous_bw_valid <= bw_tvalid && !bf_rst;
    previous_bw_ready <= bw_tready;
    previous_bw <= {bw_tdata, bw_tuser, bw_tlast};
  end

  always @(posedge bf_clk) begin
    if (bf_rst) begin
      stale_iq_pending <= 1'b0;
      stale_bw_pending <= 1'b0;
    end else begin
      if (bf_crossing_rst && iq_tvalid && !iq_tready) stale_iq_pending <= 1'b1;
      else if (iq_tready) stale_iq_pending <= 1'b0;
      if (bf_crossing_rst && bw_tvalid && !bw_tready) stale_bw_pending <= 1'b1;
      else if (bw_tready) stale_bw_pending <= 1'b0;
    end
  end

  // CORE SIDE MONITORS
  int strobes_seen;
  int drains_started;
  int pushes;
  int push_cycles;

  always @(posedge core_clk) begin
    if (strobe) strobes_seen++;
    if (drain_start) begin
      drains_started++;
      position <= (position.symbol == 4'd13) ? position_t'{slot: position.slot + 1'b1, symbol: 4'd0}
                                             : position_t'{slot: position.slot, symbol: position.symbol + 1'b1};
      expect_drain(int'(position.symbol[0]));
      discard = 1'b0;
      drain_transfers = 0;
      idle_cycles = 0;
    end
    if (drain_running && !iq_full) push_cycles++;
    if (drain_running && iq_push) pushes++;
    if (weight_write_valid) weight_model[weight_write_beam] = weight_write_vector;
  end

  // STIMULUS

  function automatic logic [255:0] random_vector();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  task automatic clear_half(input int half);
    for (int layer = 0; layer < 4; layer++) begin
      for (int prb = 0; prb < PRBS; prb++) begin
        buffer_present[half][layer][prb] = 1'b0;
        buffer_word[half][layer][prb] = random_vector();
      end
    end
  endtask

  task automatic place_section(input int half, input int layer, input int start, input int count,
                               input int entry, input int beam);
    for (int prb = start; prb < start + count && prb < PRBS; prb++) begin
      logic [255:0] word;
      word = random_vector();
      word[230:224] = 7'(entry);
      word[238:231] = 8'(beam);
      buffer_word[half][layer][prb] = word;
      buffer_present[half][layer][prb] = 1'b1;
    end
  endtask

  task automatic random_half(input int half, input int sections);
    clear_half(half);
    for (int layer = 0; layer < 4; layer++) begin
      for (int section = 0; section < sections; section++) begin
        int start;
        start = $urandom_range(PRBS - 1);
        place_section(half, layer, start, $urandom_range(40, 1), $urandom_range(63), $urandom_range(254));
      end
    end
  endtask

  task automatic write_weight(input int beam, input logic [255:0] vector);
    @(posedge core_clk);
    weight_write_valid <= 1'b1;
    weight_write_beam <= 8'(beam);
    weight_write_vector <= vector;
    @(posedge core_clk);
    weight_write_valid <= 1'b0;
  endtask

  task automatic pulse_strobe();
    @(posedge bf_clk);
    sym_strobe <= 1'b1;
    @(posedge bf_clk);
    @(posedge bf_clk);
    sym_strobe <= 1'b0;
    @(posedge bf_clk);
    @(posedge bf_clk);
  endtask

  task automatic wait_drain_end(input int limit);
    int cycles;
    cycles = 0;
    while ((drain_running || iq_expected.size() != 0 || bw_expected.size() != 0) && cycles < limit) begin
      @(posedge bf_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $error("drain did not finish: %0d IQ and %0d bw transfers still expected", iq_expected.size(),
             bw_expected.size());
      errors++;
    end
    repeat (4) @(posedge bf_clk);
  endtask

  int drain_span;                            // bf cycles from the first to the last transfer
  int drain_reads;

  task automatic drain_once(input bit check_consecutive);
    int started;
    started = drains_started;
    report_gaps = check_consecutive;
    pushes = 0;
    push_cycles = 0;
    pulse_strobe();
    while (drains_started == started) @(posedge core_clk);
    wait_drain_end(20000);
    drain_span = last_transfer_cycle - first_transfer_cycle + 1;
    drain_reads = reads_issued;
    reads_issued = 0;
  endtask

  // Returns 1 if the drain failed.
  function automatic bit judge_drain(input string name, input bit check_consecutive);
    bit failed;
    failed = 1'b0;
    $display("%s: %0d IQ transfers in %0d bf cycles, %0d reads, %0d pushes in %0d core cycles with room",
             name, drain_transfers, drain_span, drain_reads, pushes, push_cycles);
    if (drain_transfers != DRAIN_ITEMS) begin
      $error("%s: %0d IQ transfers", name, drain_transfers);
      errors++;
      failed = 1'b1;
    end
    if (check_consecutive && (drain_span != DRAIN_ITEMS || idle_cycles != 0)) begin
      $error("%s: transfers not in consecutive bf cycles, %0d in %0d, %0d cycles without one after transfer %0d",
             name, drain_transfers, drain_span, idle_cycles, first_idle_after);
      errors++;
      failed = 1'b1;
    end
    return failed;
  endfunction

  task automatic run_drain(input string name, input bit check_consecutive);
    drain_once(check_consecutive);
    void'(judge_drain(name, check_consecutive));
  endtask

  task automatic reset_domains(input bit core, input bit bf, input int cycles);
    if (core) core_rst <= 1'b1;
    if (bf) bf_rst <= 1'b1;
    repeat (cycles) @(posedge bf_clk);
    core_rst <= 1'b0;
    bf_rst <= 1'b0;
    repeat (40) @(posedge bf_clk);
  endtask

  // Strobes are dropped while SYMBOL is invalid until the toggle has the wanted value, then the
  // domains are reset with SYMBOL valid, so that a false strobe would start a drain.
  task automatic check_reset_makes_no_strobe(input bit toggle_value, input bit core, input bit bf);
    int strobes_before;
    string name;
    name = core ? (bf ? "core and bf" : "core") : "bf";
    position_valid <= 1'b0;
    pulse_strobe();
    while (u_strobe_sync.toggle != toggle_value) pulse_strobe();
    repeat (20) @(posedge bf_clk);
    position_valid <= 1'b1;
    strobes_before = strobes_seen;
    reset_domains(core, bf, 6);
    if (strobes_seen != strobes_before || drain_running) begin
      $error("a %s reset with the strobe toggle at %0d made a strobe", name, toggle_value);
      errors++;
    end
    position_valid <= 1'b0;
    strobes_before = strobes_seen;
    pulse_strobe();
    repeat (12) @(posedge core_clk);
    if (strobes_seen != strobes_before + 1) begin
      $error("the first strobe after a %s reset was not seen", name);
      errors++;
    end
  endtask

  // WEIGHT WRITE SWEEP
  // Writes go to beam 255, which no drain reads, because the order of a write and a read of one beam is free.

  // Phase 0 keeps the clocks of the other drains, the rest take the specified periods with bf_clk starting in
  // each eighth of a core_clk period.
  localparam int RELATIONS = 9;
  localparam real RELATION_CORE [RELATIONS] = '{940.0, 941.176, 941.176, 941.176, 941.176, 941.176, 941.176,
                                               941.176, 941.176};
  localparam real RELATION_BF [RELATIONS] = '{2034.0, 2034.505, 2034.505, 2034.505, 2034.505, 2034.505, 2034.505,
                                             2034.505, 2034.505};
  localparam real RELATION_DELAY [RELATIONS] = '{0.0, 0.0, 117.647, 235.294, 352.941, 470.588, 588.235, 705.882,
                                                823.529};

  // Section length on each layer: 0 is one section over the carrier, -1 random lengths of 1 to 4 with gaps
  localparam int PATTERNS = 12;
  localparam int SECTION_LENGTH [PATTERNS][4] = '{
    '{1, 1, 1, 0}, '{1, 1, 0, 1}, '{1, 0, 1, 1}, '{0, 1, 1, 1}, '{1, 1, 1, 1}, '{1, 1, 1, 2},
    '{2, 2, 2, 2}, '{2, 2, 2, 2}, '{3, 3, 3, 3}, '{4, 4, 4, 4}, '{2, 3, 4, 6}, '{-1, -1, -1, -1}};
  localparam bit STAGGERED [PATTERNS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 0};

  // A configuration packet carries a weight write in every third beat after its header beat, so the last write
  // of one packet and the first of the next are at least four cycles apart. Packets of the first two sizes with
  // the first four spacings start at every offset of their period, the others at one drawn offset.
  localparam int FIRST_INTERVAL = 3;
  localparam int LAST_INTERVAL = 16;
  localparam int INTERVALS = LAST_INTERVAL - FIRST_INTERVAL + 1;
  localparam int PACKET_SIZES [4] = '{2, 4, 8, 16};
  localparam int PACKET_SPACINGS [6] = '{4, 5, 7, 10, 16, 28};
  localparam int SWEPT_SIZES = 2;
  localparam int SWEPT_SPACINGS = 4;
  localparam int RANDOM_PACKET_CASES = 6;
  localparam int CLASSES = INTERVALS + $size(PACKET_SIZES) + 1;
  localparam int PLAN_CYCLES = 6000;

  bit write_plan [PLAN_CYCLES];              // packets of random size and spacing
  int sweep_cases;
  int sweep_failing;
  int class_cases [CLASSES];
  int class_failing [CLASSES];
  int class_worst [CLASSES];                 // longest drain in bf cycles
  int pattern_cases [PATTERNS];
  int pattern_failing [PATTERNS];
  int pattern_worst [PATTERNS];
  int relation_cases [RELATIONS];
  int relation_failing [RELATIONS];
  int relation_worst [RELATIONS];

  function automatic string pattern_name(input int pattern);
    case (pattern)
      0, 1, 2, 3, 4: begin
        logic [3:0] mask;
        for (int layer = 0; layer < 4; layer++) mask[layer] = (SECTION_LENGTH[pattern][layer] == 1);
        return $sformatf("layers %b open in every PRB", mask);
      end
      5: return "layers 0111 open in every PRB, layer 3 in every second";
      6: return "sections of 2 PRBs on every layer, aligned";
      7: return "sections of 2 PRBs on every layer, staggered";
      8: return "sections of 3 PRBs on every layer, staggered";
      9: return "sections of 4 PRBs on every layer, staggered";
      10: return "sections of 2, 3, 4 and 6 PRBs";
      default: return "random sections of 1 to 4 PRBs with gaps";
    endcase
  endfunction

  function automatic string class_name(input int index);
    if (index == 0) return "weight writes every 3 core cycles (back to back)";
    if (index < INTERVALS) return $sformatf("weight writes every %0d core cycles", index + FIRST_INTERVAL);
    if (index < CLASSES - 1) return $sformatf("weight writes in packets of %0d", PACKET_SIZES[index - INTERVALS]);
    return "weight writes in packets of random size and spacing";
  endfunction

  task automatic fill_pattern(input int half, input int pattern);
    clear_half(half);
    for (int layer = 0; layer < 4; layer++) begin
      int length;
      int section;
      int prb;
      length = SECTION_LENGTH[pattern][layer];
      section = 0;
      prb = 0;
      if (length == 0) begin
        place_section(half, layer, 0, PRBS, 8 + layer, 40 + layer);
      end else if (length > 0) begin
        if (STAGGERED[pattern] && layer % length != 0) begin
          place_section(half, layer, 0, layer % length, 2 * layer + 1, $urandom_range(254));
          prb = layer % length;
        end
        while (prb < PRBS) begin
          place_section(half, layer, prb, length, 2 * layer + section % 2, $urandom_range(254));
          section++;
          prb += length;
        end
      end else begin
        while (prb < PRBS) begin
          int run;
          run = $urandom_range(4, 1);
          if ($urandom_range(7) != 0) begin
            place_section(half, layer, prb, run, 2 * layer + section % 2, $urandom_range(254));
            section++;
          end
          prb += run;
        end
      end
    end
  endtask

  task automatic plan_random_packets();
    int cycle;
    foreach (write_plan[index]) write_plan[index] = 1'b0;
    cycle = $urandom_range(63);
    while (cycle < PLAN_CYCLES) begin
      int writes;
      writes = $urandom_range(16, 1);
      for (int write = 0; write < writes && cycle < PLAN_CYCLES; write++) begin
        write_plan[cycle] = 1'b1;
        cycle += 3;
      end
      cycle += $urandom_range(64, 4) - 3;
    end
  endtask

  // Packets of size writes, one every third cycle, repeat every period cycles from residue. Size 1 gives
  // writes at a fixed interval, size 0 the random plan.
  function automatic bit write_due(input int cycle, input int size, input int period, input int residue);
    int position;
    if (size == 0) return cycle < PLAN_CYCLES && write_plan[cycle];
    position = ((cycle - residue) % period + period) % period;
    return position % 3 == 0 && position / 3 < size;
  endfunction

  task automatic restart_clocks(input int relation);
    repeat (8) @(posedge core_clk);
    clocks_on = 1'b0;
    wait (core_stopped && bf_stopped);
    core_period = RELATION_CORE[relation];
    bf_period = RELATION_BF[relation];
    bf_delay = RELATION_DELAY[relation];
    clocks_on = 1'b1;
    wait (!core_stopped && !bf_stopped);
  endtask

  // A write in core cycle k of the case is sampled at its k-th rising edge. The offset counts the cycles from
  // the one that starts the drain to the next packet, or to the next write of a random plan.
  task automatic weight_write_case(input int relation, input int pattern, input int size, input int period,
                                   input int residue, input string schedule, input int class_index);
    int start_cycle;
    int offset;
    bit drain_over;
    bit failed;

    restart_clocks(relation);
    fill_pattern(int'(position.symbol[0]), pattern);
    repeat (4) @(posedge bf_clk);
    start_cycle = -1;
    drain_over = 1'b0;
    fork
      begin
        drain_once(1'b1);
        drain_over = 1'b1;
      end
      begin
        int cycle;
        cycle = 0;
        while (!drain_over) begin
          @(posedge core_clk);
          cycle++;
          if (drain_start && start_cycle < 0) start_cycle = cycle;
          weight_write_valid <= write_due(cycle + 1, size, period, residue);
          weight_write_beam <= 8'd255;
          weight_write_vector <= random_vector();
        end
        weight_write_valid <= 1'b0;
      end
    join

    if (size != 0) begin
      offset = ((residue - start_cycle) % period + period) % period;
    end else begin
      offset = 0;
      while (start_cycle + offset < PLAN_CYCLES && !write_plan[start_cycle + offset]) offset++;
    end
    failed = judge_drain($sformatf("%s, phase %0d, offset %0d, %s", pattern_name(pattern), relation, offset,
                                   schedule), 1'b1);

    sweep_cases++;
    class_cases[class_index]++;
    pattern_cases[pattern]++;
    relation_cases[relation]++;
    if (failed) begin
      sweep_failing++;
      class_failing[class_index]++;
      pattern_failing[pattern]++;
      relation_failing[relation]++;
    end
    if (drain_span > class_worst[class_index]) class_worst[class_index] = drain_span;
    if (drain_span > pattern_worst[pattern]) pattern_worst[pattern] = drain_span;
    if (drain_span > relation_worst[relation]) relation_worst[relation] = drain_span;
  endtask

  task automatic weight_write_sweep();
    int expected;
    for (int relation = 0; relation < RELATIONS; relation++) begin
      $display("prbx_readside_tb: phase %0d: core_clk %.3f ps, bf_clk %.3f ps, starting %.3f ps after core_clk",
               relation, RELATION_CORE[relation], RELATION_BF[relation], RELATION_DELAY[relation]);
    end

    for (int relation = 0; relation < RELATIONS; relation++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        for (int interval = FIRST_INTERVAL; interval <= LAST_INTERVAL; interval++) begin
          for (int residue = 0; residue < interval; residue++) begin
            weight_write_case(relation, pattern, 1, interval, residue,
                              (interval == 3) ? "weight writes back to back"
                                              : $sformatf("weight writes every %0d cycles", interval),
                              interval - FIRST_INTERVAL);
          end
        end

        foreach (PACKET_SIZES[size]) begin
          foreach (PACKET_SPACINGS[spacing]) begin
            int period;
            period = 3 * (PACKET_SIZES[size] - 1) + PACKET_SPACINGS[spacing];
            for (int residue = 0; residue < period; residue++) begin
              if (size < SWEPT_SIZES && spacing < SWEPT_SPACINGS || residue == 0) begin
                weight_write_case(relation, pattern, PACKET_SIZES[size], period,
                                  (size < SWEPT_SIZES && spacing < SWEPT_SPACINGS) ? residue
                                                                                   : $urandom_range(period - 1),
                                  $sformatf("weight writes in packets of %0d, %0d cycles apart", PACKET_SIZES[size],
                                            PACKET_SPACINGS[spacing]),
                                  INTERVALS + size);
              end
            end
          end
        end

        for (int draw = 0; draw < RANDOM_PACKET_CASES; draw++) begin
          plan_random_packets();
          weight_write_case(relation, pattern, 0, 0, 0, "weight writes in packets of random size and spacing",
                            CLASSES - 1);
        end
      end
    end
    restart_clocks(0);

    // summary
    for (int index = 0; index < CLASSES; index++) begin
      $display("prbx_readside_tb: %s: %0d of %0d cases failing, longest drain %0d bf cycles", class_name(index),
               class_failing[index], class_cases[index], class_worst[index]);
    end
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      $display("prbx_readside_tb: %s: %0d of %0d cases failing, longest drain %0d bf cycles", pattern_name(pattern),
               pattern_failing[pattern], pattern_cases[pattern], pattern_worst[pattern]);
    end
    for (int relation = 0; relation < RELATIONS; relation++) begin
      $display("prbx_readside_tb: phase %0d: %0d of %0d cases failing, longest drain %0d bf cycles", relation,
               relation_failing[relation], relation_cases[relation], relation_worst[relation]);
    end
    $display("prbx_readside_tb: weight writes: %0d of %0d cases failing", sweep_failing, sweep_cases);

    // case count
    expected = RANDOM_PACKET_CASES;
    for (int interval = FIRST_INTERVAL; interval <= LAST_INTERVAL; interval++) expected += interval;
    foreach (PACKET_SIZES[size]) begin
      foreach (PACKET_SPACINGS[spacing]) begin
        expected += (size < SWEPT_SIZES && spacing < SWEPT_SPACINGS)
                    ? 3 * (PACKET_SIZES[size] - 1) + PACKET_SPACINGS[spacing] : 1;
      end
    end
    expected *= RELATIONS * PATTERNS;
    if (sweep_cases != expected) begin
      $error("weight write sweep ran %0d cases, expected %0d", sweep_cases, expected);
      errors++;
    end
  endtask

  bit random_done;

  initial begin
    errors = 0;
    for (int beam = 0; beam < 256; beam++) weight_model[beam] = '0;
    clear_half(0);
    clear_half(1);
    repeat (10) @(posedge bf_clk);
    core_rst <= 1'b0;
    bf_rst <= 1'b0;
    repeat (40) @(posedge bf_clk);

    // weight table
    for (int beam = 0; beam < 256; beam++) write_weight(beam, random_vector());

    // full drain with both readys high
    position_valid <= 1'b1;
    position <= '{slot: 6'd0, symbol: 4'd0};
    repeat (4) @(posedge core_clk);
    random_half(0, 3);
    run_drain("drain with few sections, readys high", 1);

    // reused entry indices with new beams (R2)
    for (int drain = 0; drain < 3; drain++) begin
      int half;
      half = (drain + 1) % 2;
      clear_half(half);
      for (int layer = 0; layer < 4; layer++) begin
        place_section(half, layer, 0, 100, 5, 17 * drain + layer);
        place_section(half, layer, 120, 97, 6, 100 + 17 * drain + layer);
      end
      run_drain($sformatf("reused entries, drain %0d", drain), 1);
    end

    // every delivered PRB opens a section
    for (int half = 0; half < 2; half++) begin
      clear_half(int'(position.symbol[0]));
      for (int layer = 0; layer < 4; layer++) begin
        for (int prb = 0; prb < PRBS; prb++) begin
          place_section(int'(position.symbol[0]), layer, prb, 1, prb % 2, $urandom_range(255));
        end
      end
      run_drain("every PRB opens, readys high", 1);
    end

    // random readys
    random_done = 1'b0;
    fork
      begin
        for (int drain = 0; drain < 3; drain++) begin
          random_half(int'(position.symbol[0]), 8);
          run_drain("random readys", 0);
        end
        random_done = 1'b1;
      end
      begin
        while (!random_done) begin
          @(posedge bf_clk);
          iq_tready <= ($urandom_range(99) < 60);
          bw_tready <= ($urandom_range(99) < 40);
        end
      end
    join
    iq_tready <= 1'b1;
    bw_tready <= 1'b1;

    // weight writes compete for the table port
    fork
      begin
        random_half(int'(position.symbol[0]), 10);
        run_drain("weight writes during the drain", 0);
      end
      begin
        // beam 255 is never used by the drain, because the order of a write and a read of one beam is free
        repeat (200) begin
          int beam;
          beam = 255;
          write_weight(beam, random_vector());
          @(posedge core_clk);
        end
      end
    join

    // weight writes at every interval and offset, and in packets
    weight_write_sweep();

    // expansion corners
    clear_half(int'(position.symbol[0]));
    for (int layer = 0; layer < 4; layer++) begin
      for (int prb = 0; prb < 64; prb++) begin
        logic [255:0] word;
        logic [215:0] stream;
        int corner [8];
        corner = '{-256, -255, -129, -1, 0, 1, 128, 255};
        place_section(int'(position.symbol[0]), layer, 16 * layer + prb, 1, 9, 3);
        word = buffer_word[position.symbol[0]][layer][16 * layer + prb];
        word[3:0] = 4'(prb % 16);
        for (int k = 0; k < 24; k++) stream[215 - 9 * k -: 9] = 9'(corner[(k + prb / 16) % 8]);
        for (int byte_index = 1; byte_index < 28; byte_index++) begin
          word[8 * byte_index +: 8] = stream[215 - 8 * (byte_index - 1) -: 8];
        end
        buffer_word[position.symbol[0]][layer][16 * layer + prb] = word;
      end
    end
    run_drain("expansion corners", 1);

    // strobe and reset cases
    for (int toggle_value = 0; toggle_value < 2; toggle_value++) begin
      check_reset_makes_no_strobe(toggle_value[0], 0, 1);
      check_reset_makes_no_strobe(toggle_value[0], 1, 0);
      check_reset_makes_no_strobe(toggle_value[0], 1, 1);
    end
    begin
      int strobes_before;
      strobes_before = strobes_seen;
      bf_rst <= 1'b1;
      repeat (2) @(posedge bf_clk);
      pulse_strobe();
      repeat (2) @(posedge bf_clk);
      bf_rst <= 1'b0;
      repeat (40) @(posedge bf_clk);
      if (strobes_seen != strobes_before) begin
        $error("a strobe during a bf reset was seen");
        errors++;
      end
    end

    // core reset in mid-drain with an IQ transfer waiting for its handshake
    position_valid <= 1'b1;
    random_half(int'(position.symbol[0]), 4);
    iq_tready <= 1'b0;
    pulse_strobe();
    while (!iq_tvalid) @(posedge bf_clk);
    stale_iq = 0;
    stale_bw = 0;
    core_rst <= 1'b1;
    repeat (8) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (20) @(posedge bf_clk);
    if (!iq_tvalid) begin
      $error("a core reset withdrew an offered IQ transfer");
      errors++;
    end
    iq_tready <= 1'b1;
    repeat (40) @(posedge bf_clk);
    if (stale_iq != 1 || stale_bw > 1 || iq_tvalid) begin
      $error("after a core reset: %0d IQ and %0d bw transfers completed", stale_iq, stale_bw);
      errors++;
    end
    random_half(int'(position.symbol[0]), 4);
    run_drain("first drain after a core reset", 1);

    // bf reset in mid-drain
    random_half(int'(position.symbol[0]), 4);
    pulse_strobe();
    repeat (100) @(posedge bf_clk);
    bf_rst <= 1'b1;
    @(posedge bf_clk);
    @(posedge bf_clk);
    if (iq_tvalid || bw_tvalid) begin
      $error("tvalid did not drop at a bf reset");
      errors++;
    end
    repeat (6) @(posedge bf_clk);
    bf_rst <= 1'b0;
    repeat (60) @(posedge bf_clk);
    if (iq_tvalid || bw_tvalid || drain_running) begin
      $error("transfers offered or drain running after a bf reset");
      errors++;
    end
    random_half(int'(position.symbol[0]), 4);
    run_drain("first drain after a bf reset", 1);

    // resets of the shortest length at every offset into a drain, each followed by a clean drain
    for (int offset = 0; offset < 48; offset++) begin
      bit core;
      core = offset[0];
      position_valid <= 1'b1;
      random_half(int'(position.symbol[0]), 12);
      report_gaps = 1'b0;
      pulse_strobe();
      fork
        begin
          repeat (offset) @(posedge bf_clk);
        end
        begin
          repeat (offset) begin
            @(posedge bf_clk);
            iq_tready <= ($urandom_range(99) < 70);
            bw_tready <= ($urandom_range(99) < 50);
          end
        end
      join
      if (core) begin
        @(posedge core_clk);
        core_rst <= 1'b1;
        repeat (4) @(posedge core_clk);
        core_rst <= 1'b0;
      end else begin
        bf_rst <= 1'b1;
        repeat (4) @(posedge bf_clk);
        bf_rst <= 1'b0;
      end
      repeat (30) @(posedge bf_clk);
      iq_tready <= 1'b1;
      bw_tready <= 1'b1;
      repeat (30) @(posedge bf_clk);
      if (drain_running || iq_tvalid || bw_tvalid) begin
        $error("drain or transfers left %0d bf cycles after a %s reset", 60, core ? "core" : "bf");
        errors++;
      end
      random_half(int'(position.symbol[0]), 6);
      run_drain($sformatf("after a %s reset at offset %0d", core ? "core" : "bf", offset), 1);
    end

    $display("prbx_readside_tb: %0d drains, %0d errors", drains_started, errors);
    if (errors == 0) $display("BENCH PASS");
    else $error("prbx_readside_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $error("timeout");
    $finish;
  end

endmodule
