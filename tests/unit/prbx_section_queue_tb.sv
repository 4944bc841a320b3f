// Testbench of the section table's entries around a full insert queue.
`timescale 1ns / 1ps

module prbx_section_queue_tb;
  import prbx_pkg::*;

  localparam int SECTIONS = 48;
  localparam int OFFER_CYCLES = 56;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.47 clk = ~clk;

  // DUT
  logic [1:0]            record_valid = '0;
  section_record_t       record [2];
  logic                  position_valid = 1'b1;
  position_t             position = '0;
  logic                  buffer_clear = 1'b0;
  logic                  drain_done = 1'b0;
  position_t             drained_position = '0;
  logic                  lookup_valid = 1'b0;
  logic [1:0]            lookup_layer = '0;
  logic [5:0]            lookup_slot = '0;
  logic [3:0]            lookup_symbol = '0;
  logic [11:0]           lookup_section_id = '0;
  logic                  result_hit;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [7:0]            result_start_prb;
  logic [7:0]            result_end_prb;
  logic [7:0]            result_beam;
  logic [7:0]            result_fill_prb [2];
  logic [3:0]            result_fill_symbol [2];
  logic [1:0]            cplane_full;
  logic [1:0]            cplane_late;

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
    .writeback_enable      (1'b0),
    .writeback_fill_prb    (8'd0),
    .writeback_fill_symbol (4'd0),
    .cplane_full           (cplane_full),
    .cplane_late           (cplane_late)
  );

  // RECORD BOOKKEEPING
  // Section ID n is record n of the scenario, and its symbol decides which drain frees it. cplane_full
  // counts the records registered two edges before, and a refused pair loses its second record first.
  localparam int RECORDS = 4096;

  logic [3:0] record_symbol [RECORDS];
  bit         record_live [RECORDS];
  int         live = 0;
  int         last_refused = 0;
  int         queue_refusals = 0;
  int         errors = 0;
  logic [1:0] offered [1:2] = '{2'b00, 2'b00};
  int         offered_id [1:2][2];

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $error("prbx_section_queue_tb: %s at %0t ps", text, $realtime);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (cplane_late != 2'd0) fail($sformatf("%0d records counted late", cplane_late));
      last_refused = int'(cplane_full);
      if (offered[2] == 2'b00 && cplane_full != 2'd0) begin
        fail($sformatf("%0d records refused with none offered", cplane_full));
      end
      for (int r = 0; r < 2; r++) begin
        if (offered[2][r]) begin
          bit stored;
          stored = (r == 0) ? (int'(cplane_full) < int'(offered[2][1]) + 1) : (cplane_full == 2'd0);
          if (stored) begin
            record_live[offered_id[2][r]] = 1'b1;
            live++;
          end else if (live < SECTIONS) begin
            queue_refusals++;
          end
        end
      end
      offered[2] = offered[1];
      offered_id[2] = offered_id[1];
      offered[1] = record_valid;
      offered_id[1][0] = int'(record[0].section_id);
      offered_id[1][1] = int'(record[1].section_id);
    end
  end

  // STIMULUS
  int next_id;

  function automatic section_record_t make_record(input int symbol);
    section_record_t r;
    r.layer = 2'd0;
    r.slot = 6'd0;
    r.start_symbol = 4'(symbol);
    r.symbol_count = 4'd1;
    r.section_id = 12'(next_id);
    r.start_prb = 8'($urandom_range(100));
    r.prb_count = 8'($urandom_range(1, 100));
    r.beam_id = 8'($urandom_range(255));
    record_symbol[next_id] = 4'(symbol);
    record_live[next_id] = 1'b0;
    next_id++;
    return r;
  endfunction

  task automatic look_up(input int id);
    lookup_valid = 1'b1;
    lookup_layer = 2'd0;
    lookup_slot = 6'd0;
    lookup_symbol = record_symbol[id];
    lookup_section_id = 12'(id);
  endtask

  // A drain of symbol s frees every entry whose record ends in s.
  task automatic retire(input int symbol);
    drain_done = 1'b1;
    drained_position = '{slot: 6'd0, symbol: 4'(symbol)};
    for (int id = 0; id < next_id; id++) begin
      if (record_live[id] && record_symbol[id] == 4'(symbol)) begin
        record_live[id] = 1'b0;
        live--;
      end
    end
  endtask

  // Entry free_entry holds symbol 1 and entry held_entry symbol 3, every other entry symbol 2. Symbol 2 is
  // drained, and the queue is then filled with new records while lookups of held_entry's record hold every
  // second pop, so it stays full while the freed entries last. Entry free_entry is freed retire_cycle cycles
  // into that. Once the queue has emptied, the table must take records until it holds SECTIONS, and each
  // must be found in an entry of its own.
  int scenarios = 0;

  task automatic scenario(input int free_entry, input int retire_cycle);
    int held_entry;
    int held_id;
    int stored_after;
    bit used [SECTIONS];

    held_entry = (free_entry == SECTIONS - 1) ? SECTIONS - 2 : SECTIONS - 1;
    buffer_clear = 1'b1;
    @(negedge clk);
    buffer_clear = 1'b0;
    repeat (2) @(negedge clk);
    next_id = 0;
    live = 0;

    // FILL EVERY ENTRY
    for (int pair = 0; pair < SECTIONS / 2; pair++) begin
      for (int r = 0; r < 2; r++) begin
        int entry;
        entry = 2 * pair + r;
        record[r] = make_record(entry == free_entry ? 1 : entry == held_entry ? 3 : 2);
      end
      record_valid = 2'b11;
      @(negedge clk);
    end
    record_valid = 2'b00;
    repeat (30) @(negedge clk);
    if (live != SECTIONS) fail($sformatf("%0d of %0d records stored in an empty table", live, SECTIONS));
    held_id = held_entry;

    // FREE ALL BUT TWO
    retire(2);
    @(negedge clk);
    drain_done = 1'b0;
    repeat (3) @(negedge clk);

    // FULL QUEUE
    for (int c = 0; c < OFFER_CYCLES; c++) begin
      if (c % 2 == 0) look_up(held_id);
      else lookup_valid = 1'b0;
      record[0] = make_record(3);
      record[1] = make_record(3);
      record_valid = 2'b11;
      if (c == retire_cycle) retire(1);
      else drain_done = 1'b0;
      @(negedge clk);
      if (c >= 4 && c % 2 == 0 && !result_hit) fail($sformatf("record of entry %0d not found", held_entry));
    end
    record_valid = 2'b00;
    lookup_valid = 1'b0;
    drain_done = 1'b0;
    repeat (40) @(negedge clk);

    // FILL THE REST
    stored_after = 0;
    for (int single = 0; single <= SECTIONS; single++) begin
      record[0] = make_record(3);
      record_valid = 2'b01;
      @(negedge clk);
      record_valid = 2'b00;
      repeat (2) @(negedge clk);
      if (last_refused != 0) break;
      stored_after++;
    end
    if (live != SECTIONS) begin
      fail($sformatf("entry %0d freed in cycle %0d of a full queue: the table refuses records with %0d stored (%0d after the queue emptied)",
        free_entry, retire_cycle, live, stored_after));
    end

    // EVERY RECORD IN AN ENTRY OF ITS OWN
    foreach (used[entry]) used[entry] = 1'b0;
    for (int id = 0; id < next_id; id++) begin
      if (record_live[id]) begin
        look_up(id);
        @(negedge clk);
        lookup_valid = 1'b0;
        repeat (2) @(negedge clk);
        if (!result_hit) begin
          fail($sformatf("stored record %0d not found", id));
        end else if (used[result_entry]) begin
          fail($sformatf("record %0d found in entry %0d, which another record holds", id, result_entry));
        end else begin
          used[result_entry] = 1'b1;
        end
      end
    end
    scenarios++;
  endtask

  initial begin
    void'($urandom(5));
    record[0] = '0;
    record[1] = '0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int entry = 0; entry < SECTIONS; entry++) begin
      for (int cycle = 0; cycle < OFFER_CYCLES; cycle++) begin
        scenario(entry, cycle);
      end
    end

    $display("prbx_section_queue_tb: %0d scenarios, %0d records refused by a full queue with entries free",
      scenarios, queue_refusals);
    if (errors == 0 && scenarios == SECTIONS * OFFER_CYCLES && queue_refusals > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("prbx_section_queue_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
