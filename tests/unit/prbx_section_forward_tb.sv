// Testbench of the section table's payload forwarding around regfile writes.
`timescale 1ns / 1ps

module prbx_section_forward_tb;
  import prbx_pkg::*;

  localparam int SECTIONS = 64;
  localparam int INSERT_RECORDS = 200;
  localparam int WRITEBACK_LOOKUPS = 600;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.47 clk = ~clk;

  // DUT
  logic [1:0]            record_valid;
  section_record_t       record [2];
  logic                  position_valid;
  position_t             position;
  logic                  buffer_clear;
  logic                  drain_done;
  position_t             drained_position;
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
    .writeback_enable      (writeback_enable),
    .writeback_fill_prb    (writeback_fill_prb),
    .writeback_fill_symbol (writeback_fill_symbol),
    .cplane_full           (cplane_full),
    .cplane_late           (cplane_late)
  );

  // WRITE-BACK
  // The gather writes back in the result cycle, three cycles after its lookup.
  logic       writeback_on;
  logic [7:0] fill_prb_line [1:3];
  logic [3:0] fill_symbol_line [1:3];
  logic [7:0] lookup_fill_prb;

  always @(posedge clk) begin
    fill_prb_line[1] <= lookup_fill_prb;
    fill_symbol_line[1] <= lookup_symbol;
    fill_prb_line[2] <= fill_prb_line[1];
    fill_symbol_line[2] <= fill_symbol_line[1];
    fill_prb_line[3] <= fill_prb_line[2];
    fill_symbol_line[3] <= fill_symbol_line[2];
  end

  assign writeback_enable = result_hit && writeback_on;
  assign writeback_fill_prb = fill_prb_line[3];
  assign writeback_fill_symbol = fill_symbol_line[3];

  // PAYLOAD
  // A copy of every word at the regfile's write port. Each result must show
  // the word as it stands after the edge of its read, that edge's write
  // included.
  logic [63:0] written [SECTIONS];
  logic        written_valid [SECTIONS];
  logic [63:0] result_word;

  int errors = 0;
  int results = 0;
  int insert_collisions = 0;
  int writeback_collisions = 0;
  int forwarded = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $error("prbx_section_forward_tb: %s at %0t ps", text, $realtime);
  endtask

  assign result_word = {16'd0, result_fill_symbol[1], result_fill_prb[1], result_fill_symbol[0], result_fill_prb[0],
                        result_beam, result_end_prb, result_start_prb};

  always @(posedge clk) begin
    if (!rst) begin
      // Result of the read at the last edge
      if (result_hit) begin
        results++;
        if (!written_valid[result_entry]) begin
          fail($sformatf("entry %0d hit before its payload was written", result_entry));
        end else if (result_word !== written[result_entry]) begin
          fail($sformatf("entry %0d looked up as %h, written %h", result_entry, result_word, written[result_entry]));
        end
      end

      // Read and write at this edge
      if (u_section_table.read_enable && u_section_table.write_enable_q
          && u_section_table.read_address == u_section_table.write_address_q) begin
        if (u_section_table.write_insert_q) begin
          insert_collisions++;
        end else begin
          writeback_collisions++;
        end
      end
      if (u_section_table.write_enable_q) begin
        written[u_section_table.write_address_q] = u_section_table.write_data_q;
        written_valid[u_section_table.write_address_q] = 1'b1;
      end
    end
  end

  // Fill offsets of the write-back phase, from the values driven.
  logic       writeback_phase = 1'b0;
  logic [7:0] expected_fill_prb [2] = '{8'd0, 8'd0};
  logic [3:0] expected_fill_symbol [2] = '{4'hF, 4'hF};

  always @(posedge clk) begin
    if (writeback_phase && result_hit) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (result_fill_prb[parity] !== expected_fill_prb[parity]
            || result_fill_symbol[parity] !== expected_fill_symbol[parity]) begin
          fail($sformatf("fill offset %0d of symbol %0d looked up, %0d of symbol %0d written back", result_fill_prb[parity],
            result_fill_symbol[parity], expected_fill_prb[parity], expected_fill_symbol[parity]));
        end
      end
      if (writeback_enable) begin
        expected_fill_prb[writeback_fill_symbol[0]] = writeback_fill_prb;
        expected_fill_symbol[writeback_fill_symbol[0]] = writeback_fill_symbol;
      end
    end
  end

  always @(posedge clk) begin
    if (result_hit && u_section_table.forward_valid_q
        && u_section_table.forward_address_q == u_section_table.result_index_q) begin
      forwarded++;
    end
  end

  // STIMULUS
  function automatic section_record_t make_record(input int layer, input int first, input int count_symbols,
                                                  input int id, input int start, input int count_prbs,
                                                  input int beam);
    section_record_t r;
    r.layer = 2'(layer);
    r.slot = 6'd0;
    r.start_symbol = 4'(first);
    r.symbol_count = 4'(count_symbols);
    r.section_id = 12'(id);
    r.start_prb = 8'(start);
    r.prb_count = 8'(count_prbs);
    r.beam_id = 8'(beam);
    return r;
  endfunction

  task automatic look_up(input section_record_t r, input int symbol);
    lookup_valid = 1'b1;
    lookup_layer = r.layer;
    lookup_slot = r.slot;
    lookup_symbol = 4'(symbol);
    lookup_section_id = r.section_id;
    lookup_fill_prb = 8'($urandom);
  endtask

  initial begin
    section_record_t inserted;
    section_record_t kept;
    int start;
    int hits;
    int gap;
    int insert_hits;

    record_valid = '0;
    record[0] = '0;
    record[1] = '0;
    position_valid = 1'b1;
    position = '{slot: 6'd0, symbol: 4'd0};
    buffer_clear = 1'b0;
    drain_done = 1'b0;
    drained_position = '0;
    lookup_valid = 1'b0;
    lookup_layer = '0;
    lookup_slot = '0;
    lookup_symbol = '0;
    lookup_section_id = '0;
    lookup_fill_prb = '0;
    writeback_on = 1'b0;
    insert_hits = 0;
    foreach (written_valid[e]) written_valid[e] = 1'b0;
    void'($urandom(7));
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // INSERT AGAINST LOOKUP
    // A record arrives while its key is looked up in every cycle and every
    // hit may write back, so the insert meets the lookup reads at each
    // offset. The entry is then retired and the next record takes it again.
    for (int k = 0; k < INSERT_RECORDS; k++) begin
      start = $urandom_range(0, 200);
      inserted = make_record(k % 4, 0, 1, 1 + k, start, $urandom_range(1, 216 - start), $urandom_range(0, 255));
      record_valid = 2'b01;
      record[0] = inserted;
      writeback_on = ($urandom_range(0, 1) == 1);
      hits = 0;
      for (int c = 0; c < 12; c++) begin
        look_up(inserted, 0);
        @(negedge clk);
        record_valid = 2'b00;
        if (result_hit) begin
          hits++;
          if (result_start_prb !== inserted.start_prb || result_end_prb !== inserted.start_prb + inserted.prb_count
              || result_beam !== inserted.beam_id) begin
            fail($sformatf("record %0d looked up with start %0d end %0d beam %0d", k, result_start_prb, result_end_prb,
              result_beam));
          end
        end
      end
      lookup_valid = 1'b0;
      repeat (4) @(negedge clk);
      if (hits == 0) fail($sformatf("record %0d never hit", k));
      insert_hits += hits;
      drain_done = 1'b1;
      drained_position = '{slot: 6'd0, symbol: 4'd0};
      @(negedge clk);
      drain_done = 1'b0;
      repeat (3) @(negedge clk);
    end

    // WRITE-BACK AGAINST LOOKUP
    // Headers of one record two to four cycles apart. At two cycles the read
    // meets the write-back of the header before on the same edge.
    kept = make_record(1, 0, 14, 77, 0, 217, 9);
    record_valid = 2'b01;
    record[0] = kept;
    @(negedge clk);
    record_valid = 2'b00;
    repeat (8) @(negedge clk);
    writeback_on = 1'b1;
    writeback_phase = 1'b1;
    for (int j = 0; j < WRITEBACK_LOOKUPS; j++) begin
      look_up(kept, $urandom_range(0, 13));
      @(negedge clk);
      lookup_valid = 1'b0;
      gap = ($urandom_range(0, 3) == 0) ? $urandom_range(3, 4) : 2;
      repeat (gap - 1) @(negedge clk);
    end
    writeback_on = 1'b0;
    repeat (8) @(negedge clk);

    $display("prbx_section_forward_tb: %0d results, %0d in the insert phase, reads of the written entry on one edge: %0d inserts, %0d write-backs, %0d results forwarded",
      results, insert_hits, insert_collisions, writeback_collisions, forwarded);
    if (errors == 0 && writeback_collisions > 300 && forwarded == insert_collisions + writeback_collisions
        && insert_hits > 5 * INSERT_RECORDS) begin
      $display("BENCH PASS");
    end else begin
      $error("prbx_section_forward_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
