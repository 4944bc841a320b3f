// Unit testbench of the section table and the gather, driven at the parser, register and reader interfaces.
`timescale 1ns / 1ps

module prbx_gather_tb;
  import prbx_pkg::*;

  localparam int SECTIONS = 64;
  localparam int LATENCY_LIMIT = SECTIONS / 2 + 8;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   now = 0;

  always #0.47 clk = ~clk;

  always @(posedge clk) begin
    now <= now + 1;
  end

  // DUT SIGNALS
  logic [1:0]            record_valid;
  section_record_t       record [2];
  logic                  header_valid;
  uplane_header_t        header;
  logic                  prb_valid;
  logic [PRB_BITS-1:0]   prb_data;
  logic                  position_valid;
  position_t             position;
  position_t             next_position;
  logic                  drain_running;
  logic                  buffer_clear;
  logic                  drain_done;
  position_t             drained_position;
  logic                  read_request;
  logic                  read_half;
  logic [7:0]            read_prb;
  logic                  read_valid;
  logic [3:0][255:0]     read_word;
  logic [3:0]            read_present;
  logic                  uplane_no_match;
  logic                  uplane_range;
  logic                  uplane_window;
  logic                  uplane_unaligned;
  logic [1:0]            cplane_full;
  logic [1:0]            cplane_late;

  logic                  lookup_valid;
  logic [1:0]            lookup_layer;
  logic [5:0]            lookup_slot;
  logic [3:0]            lookup_symbol;
  logic [11:0]           lookup_section_id;
  logic                  result_hit;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [7:0]            result_start_prb;
  logic [7:0]            result_end_prb;
  logic [7:0]            result_beam;
  logic [7:0]            result_fill_prb [2];
  logic [3:0]            result_fill_symbol [2];
  logic                  writeback_enable;
  logic [7:0]            writeback_fill_prb;
  logic [3:0]            writeback_fill_symbol;

  prbx_section_table #(.SECTIONS(SECTIONS)) u_section_table (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .record_valid          (record_valid),
    .record                (record),
    .position_valid        (position_valid),
    .position              (position),
    .buffer_clear          (buffer_clear),
    .drain_done            (drain_done),
    .drained_position      (drained_position),
    .lookup_valid          (lookup_valid),
    .lookup_layer          (lookup_layer),
    .lookup_slot           (lookup_slot),
    .lookup_symbol         (lookup_symbol),
    .lookup_section_id     (lookup_section_id),
    .result_hit            (result_hit),
    .result_entry          (result_entry),
    .result_start_prb      (result_start_prb),
    .result_end_prb        (result_end_prb),
    .result_beam           (result_beam),
    .result_fill_prb       (result_fill_prb),
    .result_fill_symbol    (result_fill_symbol),
    .writeback_enable      (writeback_enable),
    .writeback_fill_prb    (writeback_fill_prb),
    .writeback_fill_symbol (writeback_fill_symbol),
    .cplane_full           (cplane_full),
    .cplane_late           (cplane_late)
  );

  prbx_gather u_gather (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .header_valid          (header_valid),
    .header                (header),
    .prb_valid             (prb_valid),
    .prb_data              (prb_data),
    .position_valid        (position_valid),
    .position              (position),
    .next_position         (next_position),
    .drain_running         (drain_running),
    .buffer_clear          (buffer_clear),
    .lookup_valid          (lookup_valid),
    .lookup_layer          (lookup_layer),
    .lookup_slot           (lookup_slot),
    .lookup_symbol         (lookup_symbol),
    .lookup_section_id     (lookup_section_id),
    .result_hit            (result_hit),
    .result_entry          (result_entry),
    .result_start_prb      (result_start_prb),
    .result_end_prb        (result_end_prb),
    .result_beam           (result_beam),
    .result_fill_prb       (result_fill_prb),
    .result_fill_symbol    (result_fill_symbol),
    .writeback_enable      (writeback_enable),
    .writeback_fill_prb    (writeback_fill_prb),
    .writeback_fill_symbol (writeback_fill_symbol),
    .read_request          (read_request),
    .read_half             (read_half),
    .read_prb              (read_prb),
    .read_valid            (read_valid),
    .read_word             (read_word),
    .read_present          (read_present),
    .uplane_no_match       (uplane_no_match),
    .uplane_range          (uplane_range),
    .uplane_window         (uplane_window),
    .uplane_unaligned      (uplane_unaligned)
  );

  // POSITIONS
  function automatic position_t advance(input position_t p);
    position_t n;
    n = p;
    if (p.symbol != 4'd13) begin
      n.symbol = p.symbol + 4'd1;
    end else begin
      n.symbol = 4'd0;
      if (p.slot[1:0] == 2'd0) begin
        n.slot = {p.slot[5:2], 2'd1};
      end else if (p.slot[5:2] == 4'd9) begin
        n.slot = 6'd0;
      end else begin
        n.slot = {p.slot[5:2] + 4'd1, 2'd0};
      end
    end
    return n;
  endfunction

  assign next_position = advance(position);

  // STIMULUS SCHEDULE
  // Events are keyed by the cycle in which the parser presents them: a header one cycle after the beat that
  // completes it, a PRB two cycles after, records as the test places them.
  uplane_header_t  header_at [int];
  int              header_section_at [int];
  logic [223:0]    prb_at [int];
  section_record_t record0_at [int];
  section_record_t record1_at [int];
  int              stream_beat = 0;

  typedef struct {
    logic [1:0] layer;
    logic [5:0] slot;
    logic [3:0] symbol;
    logic [11:0] id;
    int         start;
    int         count;
    int         first_prb_cycle;
    int         prb_seed;
    bit         unsure;                       // outcome depends on insert timing
  } section_t;

  section_t sections [int];
  int       section_count = 0;
  int       prb_cycle_of [int];

  function automatic logic [223:0] prb_value(input int seed, input int index);
    logic [223:0] v;
    for (int w = 0; w < 7; w++) begin
      v[32 * w +: 32] = 32'(seed * 7919 + index * 104729 + w * 15485863) ^ 32'hA5C3_0F1E;
    end
    return v;
  endfunction

  // One U-plane packet from the next free beat, or from `beat` when later; returns the beat after it.
  task automatic uplane_packet(input logic [1:0] layer, input position_t p, input int count_sections,
                               input int starts [$], input int counts [$], input int ids [$],
                               input bit unsure);
    int offset;
    int beat;
    offset = 12;
    beat = stream_beat;
    for (int s = 0; s < count_sections; s++) begin
      section_t sec;
      int hcycle;
      sec.layer = layer;
      sec.slot = p.slot;
      sec.symbol = p.symbol;
      sec.id = 12'(ids[s]);
      sec.start = starts[s];
      sec.count = counts[s];
      sec.prb_seed = section_count;
      sec.unsure = unsure;
      hcycle = beat + (offset + 3) / 16 + 1;
      if (header_at.exists(hcycle)) begin
        $error("schedule clash at cycle %0d", hcycle);
      end
      header_at[hcycle].layer = layer;
      header_at[hcycle].slot = p.slot;
      header_at[hcycle].symbol = p.symbol;
      header_at[hcycle].section_id = 12'(ids[s]);
      header_at[hcycle].start_prb = 8'(starts[s]);
      header_at[hcycle].prb_count = 8'(counts[s]);
      header_section_at[hcycle] = section_count;
      for (int i = 0; i < counts[s]; i++) begin
        int pcycle;
        pcycle = beat + (offset + 4 + 28 * i + 27) / 16 + 2;
        if (i == 0) begin
          sec.first_prb_cycle = pcycle;
        end
        prb_at[pcycle] = prb_value(section_count, i);
        prb_cycle_of[section_count * 256 + i] = pcycle;
      end
      sections[section_count] = sec;
      section_count++;
      offset += 4 + 28 * counts[s];
    end
    stream_beat = beat + (offset + 15) / 16;
  endtask

  // C-plane records two a beat, after a one-beat common header.
  task automatic cplane_packet(input section_record_t records [], input int count_records);
    int beat;
    beat = stream_beat + 1;
    for (int r = 0; r < count_records; r++) begin
      int rcycle;
      rcycle = beat + r / 2 + 1;
      if (r % 2 == 0) begin
        record0_at[rcycle] = records[r];
      end else begin
        record1_at[rcycle] = records[r];
      end
    end
    stream_beat = beat + (count_records + 1) / 2;
  endtask

  task automatic stream_from_now(input int gap);
    if (stream_beat < now + gap) begin
      stream_beat = now + gap;
    end
  endtask

  task automatic wait_stream(input int extra);
    while (now < stream_beat + 4 + extra) begin
      @(posedge clk);
    end
  endtask

  // REFERENCE MODEL
  typedef struct {
    bit         valid;
    bit         visible;
    logic [1:0] layer;
    logic [5:0] slot;
    int         first;
    int         last;
    logic [11:0] id;
    int         start;
    int         end_prb;
    int         beam;
    int         fill [14];
    int         arrival;
  } entry_t;

  entry_t        model_entry [SECTIONS];
  logic [238:0]  model_word [4][2][PRBS];
  int            model_present [4][2][PRBS];   // 0 absent, 1 present, 2 or 3 either (2 counts a delivery)
  int            expect_no_match = 0;
  int            expect_range = 0;
  int            expect_window = 0;
  int            expect_unaligned = 0;
  int            expect_full = 0;
  int            expect_late = 0;
  int            unsure_accepts = 0;
  int            close_cycle = 1 << 30;         // planned closure of a half under a running section
  int            close_half = 0;
  int            closure_drops = 0;
  int            seen_no_match = 0;
  int            seen_range = 0;
  int            seen_window = 0;
  int            seen_unaligned = 0;
  int            seen_full = 0;
  int            seen_late = 0;
  int            errors = 0;

  function automatic int position_index(input position_t p);
    return (int'(p.slot[5:2]) * 2 + int'(p.slot[1:0])) * 14 + int'(p.symbol);
  endfunction

  function automatic bit record_in_window(input section_record_t r);
    position_t last;
    int distance;
    if (!position_valid) begin
      return 1'b0;
    end
    last.slot = r.slot;
    last.symbol = r.start_symbol + r.symbol_count - 4'd1;
    distance = (position_index(last) - position_index(position) + 280) % 280;
    return distance < 28;
  endfunction

  function automatic void model_record(input section_record_t r);
    int free_entry;
    if (!record_in_window(r)) begin
      expect_late++;
      return;
    end
    free_entry = -1;
    for (int e = SECTIONS - 1; e >= 0; e--) begin
      if (!model_entry[e].valid) begin
        free_entry = e;
      end
    end
    if (free_entry < 0) begin
      expect_full++;
      return;
    end
    model_entry[free_entry].valid = 1'b1;
    model_entry[free_entry].visible = 1'b0;
    model_entry[free_entry].layer = r.layer;
    model_entry[free_entry].slot = r.slot;
    model_entry[free_entry].first = r.start_symbol;
    model_entry[free_entry].last = r.start_symbol + r.symbol_count - 1;
    model_entry[free_entry].id = r.section_id;
    model_entry[free_entry].start = r.start_prb;
    model_entry[free_entry].end_prb = r.start_prb + r.prb_count;
    model_entry[free_entry].beam = r.beam_id;
    model_entry[free_entry].arrival = now;
    for (int s = 0; s < 14; s++) begin
      model_entry[free_entry].fill[s] = r.start_prb;
    end
  endfunction

  function automatic void settle_records();
    for (int e = 0; e < SECTIONS; e++) begin
      if (model_entry[e].valid) begin
        model_entry[e].visible = 1'b1;
      end
    end
  endfunction

  function automatic void model_header(input int number);
    section_t sec;
    position_t p;
    int found;
    int half;
    int fill;
    sec = sections[number];
    p.slot = sec.slot;
    p.symbol = sec.symbol;
    if (!position_valid) begin
      expect_unaligned++;
      return;
    end
    if (!(p == position || (p == next_position && !drain_running))) begin
      expect_window++;
      return;
    end
    found = -1;
    for (int e = SECTIONS - 1; e >= 0; e--) begin
      if (model_entry[e].valid && (model_entry[e].visible || sec.unsure) && model_entry[e].layer == sec.layer
          && model_entry[e].slot == sec.slot && model_entry[e].id == sec.id
          && model_entry[e].first <= int'(sec.symbol) && int'(sec.symbol) <= model_entry[e].last) begin
        found = e;
      end
    end
    if (found < 0) begin
      expect_no_match++;
      return;
    end
    fill = model_entry[found].fill[sec.symbol];
    if (sec.start + sec.count > model_entry[found].end_prb || sec.start < fill) begin
      expect_range++;
      return;
    end
    model_entry[found].fill[sec.symbol] = sec.start + sec.count;
    half = sec.symbol % 2;
    for (int i = 0; i < sec.count; i++) begin
      int prb;
      int head;
      prb = sec.start + i;
      model_word[sec.layer][half][prb] = {8'(model_entry[found].beam), 7'(found), prb_value(number, i)};
      head = prb_cycle_of[number * 256 + i] + 2;
      if (sec.unsure) begin
        model_present[sec.layer][half][prb] = 2;
      end else if (close_cycle < (1 << 30) && half == close_half && head > close_cycle + 3) begin
        model_present[sec.layer][half][prb] = 0;
        closure_drops++;
      end else if (close_cycle < (1 << 30) && half == close_half && head >= close_cycle - 3) begin
        model_present[sec.layer][half][prb] = 3;
      end else begin
        model_present[sec.layer][half][prb] = 1;
      end
    end
    if (sec.unsure) begin
      expect_no_match++;                       // taken back for each section found delivered
    end
  endfunction

  function automatic void model_retire(input position_t p);
    for (int e = 0; e < SECTIONS; e++) begin
      if (model_entry[e].valid && model_entry[e].slot == p.slot && model_entry[e].last == int'(p.symbol)) begin
        model_entry[e].valid = 1'b0;
      end
    end
  endfunction

  function automatic void model_clear();
    for (int e = 0; e < SECTIONS; e++) begin
      model_entry[e].valid = 1'b0;
    end
    for (int l = 0; l < 4; l++) begin
      for (int h = 0; h < 2; h++) begin
        for (int p = 0; p < PRBS; p++) begin
          model_present[l][h][p] = 0;
        end
      end
    end
  endfunction

  // DRIVER
  // Inputs change just after the clock edge that opens their cycle.
  always @(posedge clk) begin
    int c;
    c = now + 1;
    header_valid <= 1'(header_at.exists(c));
    prb_valid <= 1'(prb_at.exists(c));
    record_valid <= {1'(record1_at.exists(c)), 1'(record0_at.exists(c))};
    if (header_at.exists(c)) begin
      header <= header_at[c];
    end else begin
      header <= 'x;
    end
    if (prb_at.exists(c)) begin
      prb_data <= prb_at[c];
    end else begin
      prb_data <= 'x;
    end
    record[0] <= record0_at.exists(c) ? record0_at[c] : 'x;
    record[1] <= record1_at.exists(c) ? record1_at[c] : 'x;
  end

  // Model decisions are taken in the cycle that the DUT sees, with the positions of that cycle.
  always @(negedge clk) begin
    if (!rst) begin
      if (header_valid) begin
        model_header(header_section_at[now]);
      end
      if (record_valid[0]) begin
        model_record(record[0]);
      end
      if (record_valid[1]) begin
        model_record(record[1]);
      end
    end
  end

  // COUNTER MONITOR
  always @(posedge clk) begin
    if (!rst) begin
      seen_no_match += int'(uplane_no_match);
      seen_range += int'(uplane_range);
      seen_window += int'(uplane_window);
      seen_unaligned += int'(uplane_unaligned);
      seen_full += int'(cplane_full);
      seen_late += int'(cplane_late);
    end
  end

  task automatic check_counters(input string label);
    repeat (10) @(posedge clk);
    if (seen_no_match != expect_no_match - unsure_accepts || seen_range != expect_range
        || seen_window != expect_window || seen_unaligned != expect_unaligned
        || seen_full != expect_full || seen_late != expect_late) begin
      $error("%s: counters no_match %0d/%0d range %0d/%0d window %0d/%0d unaligned %0d/%0d full %0d/%0d late %0d/%0d",
             label, seen_no_match, expect_no_match - unsure_accepts, seen_range, expect_range, seen_window,
             expect_window, seen_unaligned, expect_unaligned, seen_full, expect_full, seen_late, expect_late);
      errors++;
    end else begin
      $display("%s: counters as expected (no_match %0d range %0d window %0d unaligned %0d full %0d late %0d)",
               label, seen_no_match, seen_range, seen_window, seen_unaligned, seen_full, seen_late);
    end
  endtask

  // READER
  int read_queue [$];
  int read_half_queue [$];
  int read_errors_before;

  always @(posedge clk) begin
    if (!rst && read_valid) begin
      int prb;
      int half;
      prb = read_queue.pop_front();
      half = read_half_queue.pop_front();
      for (int l = 0; l < 4; l++) begin
        int expected;
        expected = (prb < PRBS) ? model_present[l][half][prb] : 0;
        if (expected == 0 && read_present[l]) begin
          $error("layer %0d half %0d PRB %0d present, expected absent", l, half, prb);
          errors++;
        end else if (expected == 1 && !read_present[l]) begin
          $error("layer %0d half %0d PRB %0d absent, expected present", l, half, prb);
          errors++;
        end else if (read_present[l] && read_word[l][238:0] !== model_word[l][half][prb]) begin
          $error("layer %0d half %0d PRB %0d word %h, expected %h", l, half, prb, read_word[l][238:0],
                 model_word[l][half][prb]);
          errors++;
        end else if (read_word[l][255:239] !== 17'd0 && read_present[l]) begin
          $error("layer %0d half %0d PRB %0d spare bits set", l, half, prb);
          errors++;
        end
        if (expected == 2 && read_present[l]) begin
          unsure_accepts++;
        end
        if (prb < PRBS) begin
          model_present[l][half][prb] = 0;
        end
      end
    end
  end

  task automatic read_half_prbs(input int half, input int first, input int last);
    for (int p = first; p <= last; p++) begin
      read_request <= 1'b1;
      read_half <= 1'(half);
      read_prb <= 8'(p);
      read_queue.push_back(p);
      read_half_queue.push_back(half);
      @(posedge clk);
      // A pause after every third read, as when the reader waits for a weight vector
      if (p % 3 == 2) begin
        read_request <= 1'b0;
        @(posedge clk);
      end
    end
    read_request <= 1'b0;
    read_half <= 1'bx;
    read_prb <= 'x;
    repeat (3) @(posedge clk);
  endtask

  // Strobe: the drain of SYMBOL starts, SYMBOL advances, the half is read out and the entries retire.
  task automatic drain_symbol();
    position_t drained;
    drained = position;
    drain_running <= 1'b1;
    position <= advance(position);
    @(posedge clk);
    read_half_prbs(drained.symbol[0], 0, PRBS - 1);
    drain_done <= 1'b1;
    drained_position <= drained;
    drain_running <= 1'b0;
    @(posedge clk);
    drain_done <= 1'b0;
    model_retire(drained);
    close_cycle = 1 << 30;
  endtask

  task automatic write_symbol(input position_t p);
    position <= p;
    position_valid <= 1'b1;
    buffer_clear <= 1'b1;
    @(posedge clk);
    buffer_clear <= 1'b0;
    model_clear();
  endtask

  // RECORD HELPERS
  function automatic section_record_t make_record(input int layer, input int slot, input int first,
                                                  input int count_symbols, input int id, input int start,
                                                  input int count_prbs, input int beam);
    section_record_t r;
    r.layer = 2'(layer);
    r.slot = 6'(slot);
    r.start_symbol = 4'(first);
    r.symbol_count = 4'(count_symbols);
    r.section_id = 12'(id);
    r.start_prb = 8'(start);
    r.prb_count = 8'(count_prbs);
    r.beam_id = 8'(beam);
    return r;
  endfunction

  function automatic int headers_between(input int first, input int last);
    int n;
    n = 0;
    for (int c = first; c <= last; c++) begin
      n += int'(header_at.exists(c));
    end
    return n;
  endfunction

  // Peek at when each entry turns valid, for the insert latency bound.
  int valid_since [SECTIONS];
  always @(posedge clk) begin
    for (int e = 0; e < SECTIONS; e++) begin
      if (!u_section_table.entry_valid_q[e]) begin
        valid_since[e] = -1;
      end else if (valid_since[e] < 0) begin
        valid_since[e] = now;
      end
    end
  end

  // TESTS
  section_record_t records [];
  int starts [$];
  int counts [$];
  int ids [$];

  initial begin
    position_t p;
    record_valid = '0;
    header_valid = 1'b0;
    prb_valid = 1'b0;
    position_valid = 1'b0;
    position = '0;
    drain_running = 1'b0;
    buffer_clear = 1'b0;
    drain_done = 1'b0;
    drained_position = '0;
    read_request = 1'b0;
    read_half = 1'b0;
    read_prb = '0;
    model_clear();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Unaligned: SYMBOL not yet written
    stream_from_now(2);
    uplane_packet(0, '{slot: 6'd0, symbol: 4'd0}, 1, {0}, {4}, {12'd1}, 0);
    records = new[2];
    records[0] = make_record(0, 0, 0, 14, 1, 0, 10, 1);
    records[1] = make_record(1, 0, 0, 14, 2, 0, 10, 2);
    cplane_packet(records, 2);
    wait_stream(2);
    check_counters("unaligned");

    // Full table, one lookup every second beat over all 64 entries
    write_symbol('{slot: 6'd4, symbol: 4'd0});
    records = new[66];
    for (int i = 0; i < 66; i++) begin
      records[i] = make_record(i % 4, 4, 0, 14, 100 + i, (i / 4) * 12, 12, 10 + i);
    end
    stream_from_now(2);
    cplane_packet(records, 66);
    wait_stream(SECTIONS);
    settle_records();
    stream_from_now(2);
    for (int l = 0; l < 4; l++) begin
      starts = {};
      counts = {};
      ids = {};
      for (int k = 0; k < 16; k++) begin
        starts.push_back(k * 12 + (k % 3));
        counts.push_back(1 + (k % 2));
        ids.push_back(100 + 4 * k + l);
      end
      uplane_packet(2'(l), position, 16, starts, counts, ids, 0);
    end
    wait_stream(4);
    check_counters("full table");
    drain_symbol();
    check_counters("full table drain");

    // Fill offset: back-to-back headers of one record, interleaved symbols, range faults
    p = position;
    stream_from_now(2);
    uplane_packet(0, p, 4, {0, 1, 1, 2}, {1, 1, 1, 3}, {12'd100, 12'd100, 12'd100, 12'd100}, 0);
    uplane_packet(0, next_position, 2, {0, 5}, {5, 2}, {12'd100, 12'd100}, 0);
    uplane_packet(0, p, 3, {5, 6, 10}, {1, 6, 3}, {12'd100, 12'd100, 12'd100}, 0);
    uplane_packet(1, p, 2, {12, 14}, {2, 2}, {12'd101, 12'd999}, 0);
    wait_stream(4);
    check_counters("fill offset");
    drain_symbol();
    drain_symbol();
    check_counters("fill offset drains");

    // Whole carrier and its remainder
    write_symbol('{slot: 6'd9, symbol: 4'd12});
    records = new[2];
    records[0] = make_record(2, 9, 12, 2, 7, 0, 217, 77);
    records[1] = make_record(3, 9, 13, 1, 8, 100, 117, 78);
    stream_from_now(2);
    cplane_packet(records, 2);
    wait_stream(SECTIONS);
    settle_records();
    stream_from_now(2);
    uplane_packet(2, position, 1, {0}, {217}, {12'd7}, 0);
    uplane_packet(3, next_position, 1, {100}, {117}, {12'd8}, 0);
    uplane_packet(2, next_position, 1, {0}, {217}, {12'd7}, 0);
    wait_stream(4);
    check_counters("whole carrier");
    drain_symbol();
    drain_symbol();
    check_counters("whole carrier drains");

    // Window, closed half and drain beside writes
    write_symbol('{slot: 6'd17, symbol: 4'd5});
    records = new[4];
    records[0] = make_record(0, 17, 0, 14, 30, 0, 217, 30);
    records[1] = make_record(1, 17, 0, 14, 31, 0, 217, 31);
    records[2] = make_record(2, 16, 0, 14, 32, 0, 217, 32);
    records[3] = make_record(3, 20, 0, 14, 33, 0, 217, 33);
    stream_from_now(2);
    cplane_packet(records, 4);
    wait_stream(SECTIONS);
    settle_records();
    p = position;
    stream_from_now(2);
    uplane_packet(0, '{slot: 6'd17, symbol: 4'd4}, 1, {0}, {3}, {12'd30}, 0);
    uplane_packet(0, '{slot: 6'd17, symbol: 4'd7}, 1, {0}, {3}, {12'd30}, 0);
    uplane_packet(0, p, 1, {0}, {40}, {12'd30}, 0);
    uplane_packet(1, next_position, 1, {0}, {40}, {12'd31}, 0);
    wait_stream(4);
    check_counters("window between drains");
    // The drain of SYMBOL starts while U-plane for both open positions streams in.
    close_cycle = now + 30;
    close_half = position.symbol[0];
    stream_from_now(8);
    uplane_packet(0, position, 1, {50}, {20}, {12'd30}, 0);
    uplane_packet(1, next_position, 1, {50}, {100}, {12'd31}, 0);
    fork
      begin
        while (now < close_cycle) begin
          @(posedge clk);
        end
        drain_symbol();
      end
      begin
        while (now < close_cycle + 10) begin
          @(posedge clk);
        end
        uplane_packet(1, next_position, 1, {150}, {2}, {31}, 0);
        uplane_packet(1, position, 1, {160}, {2}, {31}, 0);
        wait_stream(4);
      end
    join
    check_counters("closed half");
    if (seen_window != 3) begin
      $error("closed half: early section during the drain not refused");
      errors++;
    end
    if (closure_drops < 4) begin
      $error("closed half: only %0d PRBs fall after the closure", closure_drops);
      errors++;
    end
    drain_symbol();
    check_counters("after closure");

    // Late and far C-plane records
    write_symbol('{slot: 6'd21, symbol: 4'd3});
    records = new[5];
    records[0] = make_record(0, 21, 0, 3, 40, 0, 4, 1);
    records[1] = make_record(0, 21, 0, 4, 41, 0, 4, 1);
    records[2] = make_record(0, 24, 0, 14, 42, 0, 4, 1);
    records[3] = make_record(0, 25, 0, 3, 43, 0, 4, 1);
    records[4] = make_record(0, 25, 3, 1, 44, 0, 4, 1);
    stream_from_now(2);
    cplane_packet(records, 5);
    wait_stream(SECTIONS);
    check_counters("late records");

    // Duplicate keys: the lowest entry wins, also when its range refuses the section
    write_symbol('{slot: 6'd8, symbol: 4'd2});
    records = new[19];
    records[0] = make_record(1, 8, 0, 6, 55, 20, 10, 91);
    records[1] = make_record(1, 8, 2, 6, 55, 100, 10, 92);
    records[2] = make_record(1, 8, 0, 6, 57, 40, 10, 94);
    for (int k = 3; k < 17; k++) begin
      records[k] = make_record(2, 8, 0, 6, 300 + k, 0, 10, 0);
    end
    records[17] = make_record(1, 8, 0, 6, 57, 60, 10, 95);
    records[18] = make_record(1, 8, 0, 14, 56, 0, 30, 93);
    stream_from_now(2);
    cplane_packet(records, 19);
    wait_stream(SECTIONS);
    settle_records();
    stream_from_now(2);
    uplane_packet(1, position, 5, {20, 100, 0, 60, 40}, {4, 4, 5, 4, 4}, {55, 55, 56, 57, 57}, 0);
    wait_stream(4);
    check_counters("duplicate keys");
    drain_symbol();

    // Retire: entries whose last symbol was drained are allocated again, lowest first
    write_symbol('{slot: 6'd12, symbol: 4'd0});
    records = new[8];
    for (int i = 0; i < 8; i++) begin
      records[i] = make_record(i % 4, 12, 0, (i < 4) ? 1 : 5, 60 + i, 10 * i, 10, 60 + i);
    end
    stream_from_now(2);
    cplane_packet(records, 8);
    wait_stream(SECTIONS);
    settle_records();
    drain_symbol();
    records = new[2];
    records[0] = make_record(2, 12, 1, 2, 70, 150, 5, 70);
    records[1] = make_record(3, 12, 1, 2, 71, 160, 5, 71);
    stream_from_now(2);
    cplane_packet(records, 2);
    wait_stream(SECTIONS);
    settle_records();
    if (!(u_section_table.entry_valid_q[0] && u_section_table.entry_valid_q[1] && !u_section_table.entry_valid_q[2])) begin
      $error("retired entries 0 and 1 not allocated again");
      errors++;
    end
    stream_from_now(2);
    uplane_packet(2, position, 1, {150}, {5}, {12'd70}, 0);
    uplane_packet(3, position, 1, {160}, {5}, {12'd71}, 0);
    uplane_packet(0, position, 1, {0}, {5}, {12'd60}, 0);
    uplane_packet(0, position, 1, {40}, {5}, {12'd64}, 0);
    wait_stream(4);
    check_counters("retire");
    drain_symbol();

    // Insert queue: a 64-record burst right behind stale payloads, then its U-plane at once
    write_symbol('{slot: 6'd1, symbol: 4'd0});
    records = new[SECTIONS];
    for (int i = 0; i < SECTIONS; i++) begin
      records[i] = make_record(0, 1, 0, 14, 200 + i, 200, 17, 200);
    end
    stream_from_now(2);
    cplane_packet(records, SECTIONS);
    wait_stream(SECTIONS);
    write_symbol('{slot: 6'd1, symbol: 4'd0});
    for (int i = 0; i < SECTIONS; i++) begin
      records[i] = make_record(0, 1, 0, 14, 200 + i, i * 3, 3, i);
    end
    stream_from_now(2);
    cplane_packet(records, SECTIONS);
    for (int i = SECTIONS - 1; i >= 0; i--) begin
      uplane_packet(0, position, 1, {i * 3 + (i % 3)}, {1}, {200 + i}, 1);
    end
    wait_stream(4);
    for (int e = 0; e < SECTIONS; e++) begin
      if (valid_since[e] < 0
          || valid_since[e] - model_entry[e].arrival > LATENCY_LIMIT + headers_between(model_entry[e].arrival, valid_since[e])) begin
        $error("entry %0d visible at %0d, record at %0d", e, valid_since[e], model_entry[e].arrival);
        errors++;
      end
    end
    drain_symbol();
    $display("insert burst: %0d of %0d sections found their record", unsure_accepts, SECTIONS);
    check_counters("insert burst");
    if (unsure_accepts == 0) begin
      $error("insert burst: no section was delivered");
      errors++;
    end

    // Buffer clear empties the table and the presence bits
    settle_records();
    stream_from_now(2);
    uplane_packet(0, position, 1, {3}, {2}, {12'd201}, 0);
    wait_stream(4);
    write_symbol(position);
    drain_symbol();
    stream_from_now(2);
    uplane_packet(0, position, 1, {6}, {1}, {12'd202}, 0);
    wait_stream(4);
    check_counters("buffer clear");

    // A second read of a PRB finds its presence bit cleared
    write_symbol('{slot: 6'd29, symbol: 4'd0});
    records = new[1];
    records[0] = make_record(3, 29, 0, 1, 90, 30, 4, 9);
    stream_from_now(2);
    cplane_packet(records, 1);
    wait_stream(SECTIONS);
    settle_records();
    stream_from_now(2);
    uplane_packet(3, position, 1, {30}, {4}, {12'd90}, 0);
    wait_stream(4);
    read_half_prbs(0, 30, 33);
    read_half_prbs(0, 30, 33);
    drain_symbol();
    check_counters("read clear");

    if (errors == 0) begin
      $display("PASS prbx_gather_tb");
    end else begin
      $error("FAIL prbx_gather_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("time-out");
    $finish;
  end

endmodule
