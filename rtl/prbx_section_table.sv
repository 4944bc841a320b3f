// Section table: C-plane records keyed in flops, payload and fill offsets in the regfile.
module prbx_section_table
  import prbx_pkg::*;
#(
  parameter int SECTIONS = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en, // opens the macro clock gates in scan shift

  // C-plane records
  input  logic [1:0]            record_valid,
  input  section_record_t       record [2],

  // Position and drains
  input  logic                  position_valid,
  input  position_t             position,
  input  logic                  buffer_clear,
  input  logic                  drain_done,
  input  position_t             drained_position,

  // Lookup key, cycle 1
  input  logic                  lookup_valid,
  input  logic [1:0]            lookup_layer,
  input  logic [5:0]            lookup_slot,
  input  logic [3:0]            lookup_symbol,
  input  logic [11:0]           lookup_section_id,

  // Lookup result, cycle 4
  output logic                  result_hit,
  output logic [ENTRY_BITS-1:0] result_entry,
  output logic [7:0]            result_start_prb,
  output logic [7:0]            result_end_prb,
  output logic [7:0]            result_beam,
  output logic [7:0]            result_fill_prb [2],      // by symbol parity
  output logic [3:0]            result_fill_symbol [2],

  // Fill offset write-back, cycle 4
  input  logic                  writeback_enable,
  input  logic [7:0]            writeback_fill_prb,
  input  logic [3:0]            writeback_fill_symbol,

  // Counter pulses
  output logic [1:0]            cplane_full,
  output logic [1:0]            cplane_late
);

  localparam int QUARTER = (SECTIONS + 3) / 4;
  localparam int INDEX_BITS = $clog2(SECTIONS);
  localparam int QUEUE = SECTIONS / 2 + 2;
  localparam int QUEUE_BITS = $clog2(QUEUE + 1);
  localparam logic [3:0] NO_SYMBOL = 4'hF;

  // The payload regfile has 64 words; a larger table (prbx96, PRBX96 defined) takes the 128-word regfile.
`ifdef PRBX96
  localparam int PAYLOAD_WORDS = 128;
`else
  localparam int PAYLOAD_WORDS = 64;
`endif
  if (SECTIONS < 48 || SECTIONS > 96 || SECTIONS > PAYLOAD_WORDS) begin : g_sections_check
    $error("prbx_section_table: SECTIONS must lie in 48..96 and fit the payload regfile");
  end

  // KEYS
  logic [SECTIONS-1:0] entry_valid_q;        // key and payload visible to lookups
  logic [SECTIONS-1:0] entry_pending_q;      // key written, payload still queued
  logic [1:0]          key_layer_q [SECTIONS];
  logic [5:0]          key_slot_q [SECTIONS];
  logic [3:0]          key_first_q [SECTIONS];
  logic [3:0]          key_last_q [SECTIONS];
  logic [11:0]         key_id_q [SECTIONS];

  // RECORD ACCEPTANCE
  // A record is kept when its last symbol lies less than 28 positions at or after SYMBOL, that is in SYMBOL's
  // slot at or after its symbol, anywhere in the next slot, or before SYMBOL's symbol two slots on.
  function automatic logic [5:0] next_slot(input logic [5:0] slot);
    if (slot[1:0] == 2'd0) begin
      next_slot = {slot[5:2], 2'd1};
    end else if (slot[5:2] == 4'd9) begin
      next_slot = 6'd0;
    end else begin
      next_slot = {slot[5:2] + 4'd1, 2'd0};
    end
  endfunction

  logic [5:0] slot_plus_one;
  logic [5:0] slot_plus_two;
  logic [3:0] record_last [2];
  logic [1:0] record_in_window;
  logic [1:0] record_late;

  // The window check and the allocation take a cycle each, so records are
  // registered between them. A clear or a disabled SYMBOL in the second
  // cycle still refuses them.
  section_record_t record_q [2];
  logic [1:0]      record_valid_q;
  logic [1:0]      record_in_window_q;
  logic [3:0]      record_last_q [2];
  logic [7:0]      record_end_q [2];

  assign slot_plus_one = next_slot(position.slot);
  assign slot_plus_two = next_slot(slot_plus_one);

  for (genvar r = 0; r < 2; r++) begin : g_record_check
    logic this_slot;
    logic next_slots;
    logic far_slot;

    assign record_last[r] = record[r].start_symbol + record[r].symbol_count - 4'd1;
    assign this_slot = (record[r].slot == position.slot) && (record_last[r] >= position.symbol);
    assign next_slots = (record[r].slot == slot_plus_one);
    assign far_slot = (record[r].slot == slot_plus_two) && (record_last[r] < position.symbol);
    assign record_in_window[r] = position_valid && !buffer_clear && (this_slot || next_slots || far_slot);
    assign record_late[r] = record_valid_q[r] && !(record_in_window_q[r] && position_valid && !buffer_clear);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_q <= '0;
    end else begin
      record_valid_q <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_q <= record;
    record_in_window_q <= record_in_window;
    record_last_q <= record_last;
    record_end_q[0] <= record[0].start_prb + record[0].prb_count;
    record_end_q[1] <= record[1].start_prb + record[1].prb_count;
  end

  // ALLOCATION
  // Free entries are ranked by a parallel prefix that counts up to two free entries below each position, so
  // the lowest and second lowest free entries come out in log depth.
  logic [SECTIONS-1:0] entry_free;
  logic [SECTIONS-1:0] free_one;
  logic [SECTIONS-1:0] free_two;
  logic [SECTIONS-1:0] first_free;
  logic [SECTIONS-1:0] second_free;

  assign entry_free = ~entry_valid_q & ~entry_pending_q;

  always_comb begin
    free_one = entry_free;
    free_two = '0;
    for (int span = 1; span < SECTIONS; span = span * 2) begin
      for (int i = SECTIONS - 1; i >= span; i--) begin
        free_two[i] = free_two[i] | free_two[i - span] | (free_one[i] & free_one[i - span]);
        free_one[i] = free_one[i] | free_one[i - span];
      end
    end
  end

  assign first_free[0] = entry_free[0];
  assign second_free[0] = 1'b0;
  for (genvar e = 1; e < SECTIONS; e++) begin : g_rank
    assign first_free[e] = entry_free[e] && !free_one[e - 1];
    assign second_free[e] = entry_free[e] && free_one[e - 1] && !free_two[e - 1];
  end

  function automatic logic [INDEX_BITS-1:0] onehot_index(input logic [SECTIONS-1:0] onehot);
    onehot_index = '0;
    for (int i = 0; i < SECTIONS; i++) begin
      if (onehot[i]) begin
        onehot_index = onehot_index | INDEX_BITS'(i);
      end
    end
  endfunction

  // INSERT QUEUE
  logic [7:0]             queue_start_q [QUEUE];
  logic [7:0]             queue_end_q [QUEUE];
  logic [7:0]             queue_beam_q [QUEUE];
  logic [INDEX_BITS-1:0]  queue_entry_q [QUEUE];
  logic [QUEUE_BITS-1:0]  queue_count_q;
  logic [QUEUE_BITS-1:0]  queue_write_q;
  logic [QUEUE_BITS-1:0]  queue_read_q;
  logic [QUEUE_BITS-1:0]  queue_write_next;
  logic [QUEUE_BITS-1:0]  queue_left;
  logic                   queue_pop;
  logic                   queue_room_one;
  logic                   queue_room_two;
  logic                   writeback_slot;    // a lookup holds this cycle's write

  assign queue_pop = (queue_count_q != '0) && !writeback_slot && !buffer_clear;
  assign queue_left = queue_count_q - QUEUE_BITS'(queue_pop);
  assign queue_room_one = (queue_left < QUEUE_BITS'(QUEUE));
  assign queue_room_two = (queue_left < QUEUE_BITS'(QUEUE - 1));
  assign queue_write_next = (queue_write_q == QUEUE_BITS'(QUEUE - 1)) ? '0 : queue_write_q + 1'b1;

  logic [1:0]            record_ok;
  logic                  allocate_first;
  logic                  allocate_second;
  logic [1:0]            record_full;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] second_index;

  // A lone record, or the second when the first is refused, takes the lowest free entry.
  assign record_ok = record_valid_q & ~record_late;
  assign allocate_first = record_ok[0] && free_one[SECTIONS - 1] && queue_room_one;
  assign allocate_second = record_ok[1] && (allocate_first ? (free_two[SECTIONS - 1] && queue_room_two)
                                                          : (free_one[SECTIONS - 1] && queue_room_one));
  assign record_full[0] = record_ok[0] && !allocate_first;
  assign record_full[1] = record_ok[1] && !allocate_second;
  assign first_index = onehot_index(first_free);
  assign second_index = onehot_index(second_free);

  logic                  push_a;             // first queue slot written this cycle
  logic                  push_b;             // second queue slot written this cycle
  logic [7:0]            push_a_start;
  logic [7:0]            push_a_end;
  logic [7:0]            push_a_beam;
  logic [INDEX_BITS-1:0] push_a_entry;
  logic [INDEX_BITS-1:0] push_b_entry;

  assign push_a = allocate_first || allocate_second;
  assign push_b = allocate_first && allocate_second;
  assign push_a_start = allocate_first ? record_q[0].start_prb : record_q[1].start_prb;
  assign push_a_end = allocate_first ? record_end_q[0] : record_end_q[1];
  assign push_a_beam = allocate_first ? record_q[0].beam_id : record_q[1].beam_id;
  assign push_a_entry = first_index;
  assign push_b_entry = second_index;

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (push_a && (queue_write_q == QUEUE_BITS'(k))) begin
        queue_start_q[k] <= push_a_start;
        queue_end_q[k] <= push_a_end;
        queue_beam_q[k] <= push_a_beam;
        queue_entry_q[k] <= push_a_entry;
      end else if (push_b && (queue_write_next == QUEUE_BITS'(k))) begin
        queue_start_q[k] <= record_q[1].start_prb;
        queue_end_q[k] <= record_end_q[1];
        queue_beam_q[k] <= record_q[1].beam_id;
        queue_entry_q[k] <= push_b_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      queue_count_q <= '0;
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      queue_count_q <= queue_left + QUEUE_BITS'(push_a) + QUEUE_BITS'(push_b);
      if (push_b) begin
        queue_write_q <= (queue_write_next == QUEUE_BITS'(QUEUE - 1)) ? '0 : queue_write_next + 1'b1;
      end else if (push_a) begin
        queue_write_q <= queue_write_next;
      end
      if (queue_pop) begin
        queue_read_q <= (queue_read_q == QUEUE_BITS'(QUEUE - 1)) ? '0 : queue_read_q + 1'b1;
      end
    end
  end

  // LOOKUP KEY
  // One copy of the key for each quarter of the table, to split the fan-out into the comparators.
  logic        lookup_valid_q [4];
  logic [1:0]  lookup_layer_q [4];
  logic [5:0]  lookup_slot_q [4];
  logic [3:0]  lookup_symbol_q [4];
  logic [11:0] lookup_id_q [4];

  for (genvar q = 0; q < 4; q++) begin : g_key
    always_ff @(posedge clk) begin
      if (rst) begin
        lookup_valid_q[q] <= 1'b0;
      end else begin
        lookup_valid_q[q] <= lookup_valid && !buffer_clear;
      end
      lookup_layer_q[q] <= lookup_layer;
      lookup_slot_q[q] <= lookup_slot;
      lookup_symbol_q[q] <= lookup_symbol;
      lookup_id_q[q] <= lookup_section_id;
    end
  end

  // COMPARE
  logic [SECTIONS-1:0] hit;
  logic [SECTIONS-1:0] hit_q;

  for (genvar e = 0; e < SECTIONS; e++) begin : g_compare
    localparam int Q = e / QUARTER;

    assign hit[e] = entry_valid_q[e]
                 && lookup_valid_q[Q]
                 && (key_layer_q[e] == lookup_layer_q[Q])
                 && (key_slot_q[e] == lookup_slot_q[Q])
                 && (key_id_q[e] == lookup_id_q[Q])
                 && (key_first_q[e] <= lookup_symbol_q[Q])
                 && (lookup_symbol_q[Q] <= key_last_q[e]);
  end

  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit;
    end
  end

  // ENCODE
  // Lowest entry first, by quarters. The regfile registers the read address.
  logic [3:0]            quarter_any;
  logic [INDEX_BITS-1:0] quarter_index [4];
  logic                  read_enable;
  logic [INDEX_BITS-1:0] read_address;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    always_comb begin
      quarter_any[q] = 1'b0;
      quarter_index[q] = '0;
      for (int i = QUARTER - 1; i >= 0; i--) begin
        if ((q * QUARTER + i < SECTIONS) && hit_q[(q * QUARTER + i) % SECTIONS]) begin
          quarter_any[q] = 1'b1;
          quarter_index[q] = INDEX_BITS'(q * QUARTER + i);
        end
      end
    end
  end

  always_comb begin
    read_address = quarter_index[3];
    for (int q = 2; q >= 0; q--) begin
      if (quarter_any[q]) begin
        read_address = quarter_index[q];
      end
    end
  end

  assign read_enable = |quarter_any;

  logic                  result_hit_q;
  logic [INDEX_BITS-1:0] result_index_q;

  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      result_hit_q <= 1'b0;
    end else begin
      result_hit_q <= read_enable;
    end
    result_index_q <= read_address;
  end

  // PAYLOAD REGFILE
  // Word: start PRB [7:0], end PRB [15:8], beam [23:16], then the fill offset and its symbol for even symbols
  // [31:24] [35:32] and odd symbols [43:36] [47:44].
  logic                  write_enable_q;
  logic                  write_insert_q;
  logic [INDEX_BITS-1:0] write_address_q;
  logic [63:0]           write_data_q;
  logic [63:0]           read_data;

`ifdef PRBX96
  prbx_regfile_128x64 u_payload (
`else
  prbx_regfile_64x64 u_payload (
`endif
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  // FORWARDING
  // A lookup whose read met a write to its entry at the same edge takes the written word instead.
  logic                  forward_valid_q;
  logic [INDEX_BITS-1:0] forward_address_q;
  logic [63:0]           forward_data_q;
  logic [63:0]           payload;

  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      forward_valid_q <= 1'b0;
    end else begin
      forward_valid_q <= write_enable_q;
    end
    forward_address_q <= write_address_q;
    forward_data_q <= write_data_q;
  end

  assign payload = (forward_valid_q && (forward_address_q == result_index_q)) ? forward_data_q : read_data;

  assign result_hit = result_hit_q;
  assign result_entry = ENTRY_BITS'(result_index_q);
  assign result_start_prb = payload[7:0];
  assign result_end_prb = payload[15:8];
  assign result_beam = payload[23:16];
  assign result_fill_prb[0] = payload[31:24];
  assign result_fill_symbol[0] = payload[35:32];
  assign result_fill_prb[1] = payload[43:36];
  assign result_fill_symbol[1] = payload[47:44];

  // REGFILE WRITE
  // A lookup that hit holds the write port in its result cycle, whether or not it writes back.
  logic [63:0] writeback_data;
  logic [63:0] insert_data;

  assign writeback_slot = result_hit_q;

  always_comb begin
    writeback_data = payload;
    if (writeback_fill_symbol[0]) begin
      writeback_data[43:36] = writeback_fill_prb;
      writeback_data[47:44] = writeback_fill_symbol;
    end else begin
      writeback_data[31:24] = writeback_fill_prb;
      writeback_data[35:32] = writeback_fill_symbol;
    end
  end

  assign insert_data = {16'd0, NO_SYMBOL, 8'd0, NO_SYMBOL, 8'd0,
                        queue_beam_q[queue_read_q], queue_end_q[queue_read_q], queue_start_q[queue_read_q]};

  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      write_enable_q <= 1'b0;
      write_insert_q <= 1'b0;
    end else if (writeback_slot) begin
      write_enable_q <= writeback_enable;
      write_insert_q <= 1'b0;
    end else begin
      write_enable_q <= queue_pop;
      write_insert_q <= queue_pop;
    end

    if (writeback_slot) begin
      write_address_q <= result_index_q;
      write_data_q <= writeback_data;
    end else begin
      write_address_q <= queue_entry_q[queue_read_q];
      write_data_q <= insert_data;
    end
  end

  // RETIRE
  // Drain ends are registered once per quarter, to split their fan-out.
  logic      retire_q [4];
  position_t retire_position_q [4];

  for (genvar q = 0; q < 4; q++) begin : g_retire
    always_ff @(posedge clk) begin
      if (rst) begin
        retire_q[q] <= 1'b0;
      end else begin
        retire_q[q] <= drain_done;
      end
      retire_position_q[q] <= drained_position;
    end
  end

  // ENTRY STATE
  // A one-hot rank implies that a free entry exists, so the key writes skip the totals of the prefix.
  logic take_any_first;

  assign take_any_first = record_ok[0] && queue_room_one;

  // The key becomes valid at the edge that writes its payload, so no lookup sees it with an older payload.
  for (genvar e = 0; e < SECTIONS; e++) begin : g_entry
    localparam int Q = e / QUARTER;
    logic take_first;
    logic take_second;
    logic insert_done;
    logic retire;

    assign take_first = record_ok[0] && queue_room_one && first_free[e];
    assign take_second = record_ok[1] && (take_any_first ? (second_free[e] && queue_room_two)
                                                         : (first_free[e] && queue_room_one));
    assign insert_done = write_enable_q && write_insert_q && (write_address_q == INDEX_BITS'(e));
    assign retire = retire_q[Q]
                 && (key_slot_q[e] == retire_position_q[Q].slot)
                 && (key_last_q[e] == retire_position_q[Q].symbol);

    always_ff @(posedge clk) begin
      if (rst || buffer_clear) begin
        entry_valid_q[e] <= 1'b0;
        entry_pending_q[e] <= 1'b0;
      end else begin
        if (entry_valid_q[e]) begin
          entry_valid_q[e] <= !retire;
        end else begin
          entry_valid_q[e] <= insert_done;
        end
        if (take_first || take_second) begin
          entry_pending_q[e] <= 1'b1;
        end else if (insert_done) begin
          entry_pending_q[e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_first) begin
        key_layer_q[e] <= record_q[0].layer;
        key_slot_q[e] <= record_q[0].slot;
        key_first_q[e] <= record_q[0].start_symbol;
        key_last_q[e] <= record_last_q[0];
        key_id_q[e] <= record_q[0].section_id;
      end else if (take_second) begin
        key_layer_q[e] <= record_q[1].layer;
        key_slot_q[e] <= record_q[1].slot;
        key_first_q[e] <= record_q[1].start_symbol;
        key_last_q[e] <= record_last_q[1];
        key_id_q[e] <= record_q[1].section_id;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cplane_full <= 2'd0;
      cplane_late <= 2'd0;
    end else begin
      cplane_full <= 2'(record_full[0]) + 2'(record_full[1]);
      cplane_late <= 2'(record_late[0]) + 2'(record_late[1]);
    end
  end

endmodule
