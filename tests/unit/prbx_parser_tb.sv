// Self-checking testbench of the fronthaul parser against a byte-level packet model.
module prbx_parser_tb;
  import prbx_pkg::*;

  localparam int EVENT_HEADER = 0;
  localparam int EVENT_PRB = 1;
  localparam int EVENT_RECORD = 2;
  localparam int EVENT_COMMAND = 3;
  localparam int EVENT_MALFORMED = 4;

  typedef struct {
    int           kind;
    int           beat;                      // beat of the packet that completes it
    logic [255:0] value;
    logic         weight;
    logic [7:0]   beam;
    logic [255:0] vector;
  } event_t;

  typedef struct {
    int           edge_number;               // monitor edge at which it must show
    logic [255:0] value;
    logic         weight;
    logic [7:0]   beam;
    logic [255:0] vector;
  } expect_t;

  // DUT
  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic [127:0]        fh_tdata = '0;
  logic [15:0]         fh_tkeep = '0;
  logic                fh_tlast = 1'b0;
  logic                fh_tvalid = 1'b0;
  logic [1:0]          record_valid;
  section_record_t     record [2];
  logic                header_valid;
  uplane_header_t      header;
  logic                prb_valid;
  logic [PRB_BITS-1:0] prb_data;
  logic                command_valid;
  command_t            command;
  logic                weight_write_valid;
  logic [7:0]          weight_write_beam;
  logic [255:0]        weight_write_vector;
  logic                malformed;

  prbx_parser dut (
    .clk                 (clk),
    .rst                 (rst),
    .fh_tdata            (fh_tdata),
    .fh_tkeep            (fh_tkeep),
    .fh_tlast            (fh_tlast),
    .fh_tvalid           (fh_tvalid),
    .record_valid        (record_valid),
    .record              (record),
    .header_valid        (header_valid),
    .header              (header),
    .prb_valid           (prb_valid),
    .prb_data            (prb_data),
    .command_valid       (command_valid),
    .command             (command),
    .weight_write_valid  (weight_write_valid),
    .weight_write_beam   (weight_write_beam),
    .weight_write_vector (weight_write_vector),
    .malformed           (malformed)
  );

  always #1 clk = ~clk;

  // PACKET STORE
  logic [7:0] pool [$];
  int         packet_start [$];
  int         packet_length [$];
  int         event_first [$];
  int         event_count [$];
  event_t     events [$];
  logic [7:0] build [$];                     // packet under construction

  // SCHEDULE, ONE ENTRY PER DRIVE EDGE
  logic         schedule_valid [$];
  logic [127:0] schedule_data [$];
  logic [15:0]  schedule_keep [$];
  logic         schedule_last [$];
  logic         schedule_reset [$];
  int           schedule_packet [$];
  int           schedule_beat [$];

  // EXPECTED OUTPUTS
  expect_t expect_header [$];
  expect_t expect_prb [$];
  expect_t expect_record [$];
  expect_t expect_command [$];
  expect_t expect_malformed [$];

  int errors = 0;
  int seen_header = 0;
  int seen_prb = 0;
  int seen_record = 0;
  int seen_command = 0;
  int seen_weight = 0;
  int seen_malformed = 0;
  int pair_records = 0;

  // Coverage of the model's own placements
  int header_lane_count [4];
  int prb_lane_count [4];
  int prb_and_header = 0;
  int headers_two_apart = 0;
  int malformed_packets = 0;

  // BYTE HELPERS
  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void put8(int value);
    build.push_back(8'(value));
  endfunction

  function automatic void put16(int value);
    build.push_back(8'(value >> 8));
    build.push_back(8'(value));
  endfunction

  function automatic void put_random(int count);
    for (int i = 0; i < count; i++) begin
      build.push_back(8'($urandom));
    end
  endfunction

  function automatic void set_size();
    int size;
    size = build.size() - 4;
    build[2] = 8'(size >> 8);
    build[3] = 8'(size);
  endfunction

  function automatic void common_header(int message_type, int eaxc);
    build.delete();
    put8(32'h10 | ($urandom & 32'h0E));
    put8(message_type);
    put16(0);
    put16(eaxc);
    put16($urandom);
  endfunction

  function automatic void timing_header(int subframe, int slot_id, int symbol_id);
    put8(32'h90 | ($urandom & 32'h0F));
    put8($urandom);
    put16((subframe << 12) | (slot_id << 6) | symbol_id);
  endfunction

  function automatic void section_word(int section_id, int start, int count);
    put8(section_id >> 4);
    put8(((section_id & 15) << 4) | ((start >> 8) & 3));
    put8(start);
    put8(count);
  endfunction

  function automatic int random_eaxc();
    int eaxc;
    eaxc = int'($urandom & 32'hFFFF);
    if (eaxc == 32'hFFFF) begin
      eaxc = 32'hFFFE;
    end
    return eaxc;
  endfunction

  // A range of a section: mostly short, sometimes to the end of the carrier.
  function automatic void random_range_of_section(output int start, output int count);
    int pick;
    pick = random_range(0, 9);
    if (pick < 6) begin
      start = random_range(0, 210);
      count = random_range(1, 6);
    end else if (pick < 8) begin
      start = random_range(205, 216);
      count = 0;
    end else if (pick < 9) begin
      start = random_range(200, 216);
      count = 217 - start;
    end else begin
      start = random_range(0, 216);
      count = random_range(1, 217 - start);
      if (count > 8) begin
        count = random_range(1, 8);
      end
    end
  endfunction

  // PACKET BUILDERS
  function automatic void build_uplane(int sections, int fixed_count);
    int start;
    int count;
    int prbs;
    common_header(0, random_eaxc());
    timing_header(random_range(0, 9), random_range(0, 1), random_range(0, 13));
    for (int s = 0; s < sections; s++) begin
      if (fixed_count > 0) begin
        start = random_range(0, 217 - fixed_count);
        count = fixed_count;
      end else begin
        random_range_of_section(start, count);
      end
      section_word(int'($urandom & 32'hFFF), start, count);
      prbs = (count == 0) ? 217 - start : count;
      put_random(28 * prbs);
    end
    set_size();
  endfunction

  function automatic void build_cplane(int records);
    int start;
    int count;
    int start_symbol;
    start_symbol = random_range(0, 13);
    common_header(2, random_eaxc());
    timing_header(random_range(0, 9), random_range(0, 1), start_symbol);
    put8(records);
    put8(1);
    put_random(2);
    for (int r = 0; r < records; r++) begin
      random_range_of_section(start, count);
      section_word(int'($urandom & 32'hFFF), start, count);
      put16(int'((($urandom & 32'hFFF) << 4) | 32'(random_range(1, 14 - start_symbol))));
      put16(int'($urandom & 32'h7FFF));
    end
    set_size();
  endfunction

  // One section or record with the fields given, for the range limits.
  function automatic void build_limit(logic cplane, int subframe, int slot_id, int symbol_id, int start,
                                      int count, int symbol_count);
    int prbs;
    common_header(cplane ? 2 : 0, random_eaxc());
    timing_header(subframe, slot_id, symbol_id);
    if (cplane) begin
      put8(1);
      put8(1);
      put_random(2);
      section_word(int'($urandom & 32'hFFF), start, count);
      put16(symbol_count);
      put16(int'($urandom & 32'hFF));
    end else begin
      section_word(int'($urandom & 32'hFFF), start, count);
      prbs = (count == 0) ? 217 - start : count;
      if (prbs < 1 || prbs > 8) begin
        prbs = 1;
      end
      put_random(28 * prbs);
    end
    set_size();
  endfunction

  function automatic void put_command(int opcode);
    put8(opcode);
    put8($urandom);
    put16($urandom);
    put_random(12);
    if (opcode == 3) begin
      put_random(32);
    end
  endfunction

  function automatic void build_config(int commands);
    int pick;
    common_header(2, 32'hFFFF);
    put_random(8);
    for (int c = 0; c < commands; c++) begin
      pick = random_range(0, 9);
      if (pick < 3) begin
        put_command(1);
      end else if (pick < 6) begin
        put_command(2);
      end else if (pick < 9) begin
        put_command(3);
      end else begin
        put_command(random_range(4, 255));
      end
    end
    set_size();
  endfunction

  // One field of a built packet is pushed outside its range.
  function automatic void corrupt(int kind_of_packet);
    int pick;
    int at;
    pick = random_range(0, 12);
    case (pick)
      0: build[0] = 8'h20 | (build[0] & 8'h0F);
      1: build[0] = build[0] | 8'h01;
      2: build[1] = 8'(random_range(3, 255));
      3: build[2] = build[2] ^ 8'(1 << random_range(0, 7));
      4: build[3] = build[3] + 8'(random_range(1, 255));
      5: build[8] = build[8] & 8'h7F;
      6: build[8] = (build[8] & 8'h8F) | 8'(random_range(2, 7) << 4);
      7: build[10] = (build[10] & 8'h0F) | 8'(random_range(10, 15) << 4);
      8: begin
        if (random_range(0, 1) == 1) begin
          build[11] = build[11] | 8'h80;
        end else begin
          build[10] = build[10] | 8'(1 << random_range(0, 3));
        end
      end
      9: build[11] = (build[11] & 8'hC0) | 8'(random_range(14, 63));
      10: begin
        if (kind_of_packet == 1) begin
          build[13] = 8'(random_range(2, 255));
        end else begin
          build[4] = 8'hFF;
          build[5] = 8'hFF;
        end
      end
      11: begin
        // Declare one record more or one fewer than the packet holds
        if (kind_of_packet == 1 && build[12] != 8'd0 && random_range(0, 1) == 1) begin
          build[12] = build[12] - 8'd1;
        end else if (kind_of_packet == 1) begin
          build[12] = build[12] + 8'd1;
        end else begin
          build[2] = build[2] + 8'd1;
        end
      end
      default: begin
        // A section word or record field deep in the packet
        if (kind_of_packet == 1 && build.size() >= 24) begin
          at = 16 + 8 * random_range(0, (build.size() - 16) / 8 - 1);
          case (random_range(0, 6))
            0: build[at+1] = build[at+1] | 8'h08;
            1: build[at+1] = build[at+1] | 8'h04;
            2: begin
              build[at+1] = (build[at+1] & 8'hFC) | 8'd0;
              build[at+2] = 8'(random_range(217, 255));
            end
            3: begin
              build[at+2] = 8'(random_range(100, 216));
              build[at+3] = 8'(random_range(218 - int'(build[at+2]), 255));
            end
            4: build[at+5] = build[at+5] & 8'hF0;
            5: build[at+5] = (build[at+5] & 8'hF0) | 8'd15;
            default: build[at+6] = build[at+6] | 8'h80;
          endcase
        end else if (kind_of_packet == 1) begin
          build[12] = build[12] + 8'd1;
        end else begin
          build[13] = build[13] | 8'h08;
        end
      end
    endcase
  endfunction

  // MODEL
  function automatic void add_event(int kind, int beat, logic [255:0] value);
    event_t item;
    item.kind = kind;
    item.beat = beat;
    item.value = value;
    item.weight = 1'b0;
    item.beam = '0;
    item.vector = '0;
    events.push_back(item);
  endfunction

  // Parses one packet by the rules of the interface note, event by event in stream order.
  function automatic void model_packet(int packet);
    logic [7:0]      p [$];
    int              length;
    int              last_beat;
    int              offset;
    int              size;
    int              section_start;
    int              section_count;
    int              real_count;
    int              index;
    int              records;
    int              previous_prb_beat;
    int              previous_header_beat;
    logic            revision_ok;
    logic            is_config;
    logic            is_cplane;
    logic            is_uplane;
    logic            in_range;
    logic            struct_ok;
    logic            truncated;
    logic [15:0]     eaxc;
    logic [3:0]      subframe;
    logic [5:0]      slot_id;
    logic [5:0]      symbol_id;
    uplane_header_t  header_value;
    section_record_t record_value;
    command_t        command_value;
    event_t          item;
    logic [255:0]    vector;

    event_first.push_back(events.size());
    for (int i = 0; i < packet_length[packet]; i++) begin
      p.push_back(pool[packet_start[packet] + i]);
    end
    length = p.size();
    last_beat = (length - 1) / 16;
    struct_ok = 1'b0;
    truncated = 1'b0;
    previous_prb_beat = -1;
    previous_header_beat = -10;

    begin : parse
      if (length < 16) begin
        add_event(EVENT_MALFORMED, last_beat, '0);
        disable parse;
      end
      revision_ok = p[0][7:4] == 4'd1 && !p[0][0];
      eaxc = {p[4], p[5]};
      is_config = eaxc == 16'hFFFF && p[1] == 8'd2;
      is_cplane = eaxc != 16'hFFFF && p[1] == 8'd2;
      is_uplane = eaxc != 16'hFFFF && p[1] == 8'd0;
      subframe = p[10][7:4];
      slot_id = {p[10][3:0], p[11][7:6]};
      symbol_id = p[11][5:0];
      if (!revision_ok || !(is_config || is_cplane || is_uplane)) begin
        add_event(EVENT_MALFORMED, 0, '0);
        disable parse;
      end
      if (!is_config) begin
        if (!p[8][7] || p[8][6:4] != 3'd1 || subframe > 9 || slot_id > 1 || symbol_id > 13) begin
          add_event(EVENT_MALFORMED, 0, '0);
          disable parse;
        end
      end
      if (is_cplane && p[13] != 8'd1) begin
        add_event(EVENT_MALFORMED, 0, '0);
        disable parse;
      end
      size = int'({p[2], p[3]});

      if (is_uplane) begin
        offset = 12;
        forever begin
          if (offset == length) begin
            struct_ok = 1'b1;
            break;
          end
          if (offset + 4 > length) begin
            break;
          end
          section_start = int'({p[offset+1][1:0], p[offset+2]});
          section_count = int'(p[offset+3]);
          in_range = !p[offset+1][3] && !p[offset+1][2] && section_start <= 216
                  && (section_count == 0 || section_start + section_count <= 217);
          if (!in_range) begin
            add_event(EVENT_MALFORMED, offset / 16, '0);
            disable parse;
          end
          real_count = (section_count == 0) ? 217 - section_start : section_count;
          header_value.layer = eaxc[1:0];
          header_value.slot = {subframe, slot_id[1:0]};
          header_value.symbol = symbol_id[3:0];
          header_value.section_id = {p[offset], p[offset+1][7:4]};
          header_value.start_prb = 8'(section_start);
          header_value.prb_count = 8'(real_count);
          add_event(EVENT_HEADER, (offset + 3) / 16, 256'(header_value));
          header_lane_count[(offset % 16) / 4]++;
          if ((offset + 3) / 16 == previous_prb_beat) begin
            prb_and_header++;
          end
          if ((offset + 3) / 16 == previous_header_beat + 2) begin
            headers_two_apart++;
          end
          previous_header_beat = (offset + 3) / 16;
          offset += 4;
          for (int n = 0; n < real_count; n++) begin
            if (offset + 28 > length) begin
              truncated = 1'b1;
              break;
            end
            vector = '0;
            for (int b = 0; b < 28; b++) begin
              vector[8*b +: 8] = p[offset + b];
            end
            add_event(EVENT_PRB, (offset + 27) / 16, vector);
            prb_lane_count[((offset + 27) % 16) / 4]++;
            previous_prb_beat = (offset + 27) / 16;
            offset += 28;
          end
          if (truncated) begin
            break;
          end
        end
      end

      if (is_cplane) begin
        records = int'(p[12]);
        offset = 16;
        index = 0;
        while (offset + 8 <= length) begin
          section_start = int'({p[offset+1][1:0], p[offset+2]});
          section_count = int'(p[offset+3]);
          in_range = !p[offset+1][3] && !p[offset+1][2] && section_start <= 216
                  && (section_count == 0 || section_start + section_count <= 217)
                  && p[offset+5][3:0] != 4'd0
                  && int'(symbol_id) + int'(p[offset+5][3:0]) <= 14
                  && !p[offset+6][7];
          if (index >= records || !in_range) begin
            add_event(EVENT_MALFORMED, offset / 16, '0);
            disable parse;
          end
          real_count = (section_count == 0) ? 217 - section_start : section_count;
          record_value.layer = eaxc[1:0];
          record_value.slot = {subframe, slot_id[1:0]};
          record_value.start_symbol = symbol_id[3:0];
          record_value.symbol_count = p[offset+5][3:0];
          record_value.section_id = {p[offset], p[offset+1][7:4]};
          record_value.start_prb = 8'(section_start);
          record_value.prb_count = 8'(real_count);
          record_value.beam_id = p[offset+7];
          add_event(EVENT_RECORD, (offset + 7) / 16, 256'(record_value));
          index++;
          offset += 8;
        end
        struct_ok = offset == length && index == records;
      end

      if (is_config) begin
        offset = 16;
        forever begin
          if (offset + 16 > length) begin
            break;
          end
          if (p[offset] == 8'h03) begin
            if (offset + 48 > length) begin
              break;
            end
            command_value.opcode = 8'h03;
            command_value.tag = p[offset+1];
            command_value.address = {8'h00, p[offset+2]};
            command_value.data = '0;
            item.kind = EVENT_COMMAND;
            item.beat = (offset + 47) / 16;
            item.value = 256'(command_value);
            item.weight = 1'b1;
            item.beam = p[offset+2];
            for (int b = 0; b < 32; b++) begin
              item.vector[8*b +: 8] = p[offset + 16 + b];
            end
            events.push_back(item);
            offset += 48;
          end else begin
            command_value.opcode = p[offset];
            command_value.tag = p[offset+1];
            command_value.address = {p[offset+3], p[offset+2]};
            command_value.data = {p[offset+7], p[offset+6], p[offset+5], p[offset+4]};
            add_event(EVENT_COMMAND, offset / 16, 256'(command_value));
            offset += 16;
          end
        end
        struct_ok = offset == length;
      end

      if (!struct_ok || size + 4 != length || null_tail) begin
        add_event(EVENT_MALFORMED, null_tail ? last_beat + 1 : last_beat, '0);
      end
    end

    event_count.push_back(events.size() - event_first[packet]);
    for (int i = event_first[packet]; i < events.size(); i++) begin
      if (events[i].kind == EVENT_MALFORMED) begin
        malformed_packets++;
      end
    end
  endfunction

  // SCHEDULE BUILDERS
  function automatic void schedule_entry(logic valid, logic [127:0] data, logic [15:0] keep, logic last,
                                         logic reset, int packet, int beat);
    schedule_valid.push_back(valid);
    schedule_data.push_back(data);
    schedule_keep.push_back(keep);
    schedule_last.push_back(last);
    schedule_reset.push_back(reset);
    schedule_packet.push_back(packet);
    schedule_beat.push_back(beat);
  endfunction

  function automatic void idle(int cycles, logic reset);
    logic [127:0] junk;
    for (int i = 0; i < cycles; i++) begin
      junk = {$urandom, $urandom, $urandom, $urandom};
      schedule_entry(1'b0, junk, 16'($urandom), 1'($urandom), reset, -1, -1);
    end
  endfunction

  // Stores the packet under construction and queues its beats, with idle gaps at the given percentage.
  function automatic int send(int gap_percent, int reset_at_beat, int reset_cycles);
    int packet;
    int beats;
    int length;
    int reset_left;
    logic [127:0] data;
    logic [15:0] keep;
    reset_left = 0;
    packet = packet_start.size();
    packet_start.push_back(pool.size());
    packet_length.push_back(build.size());
    foreach (build[i]) begin
      pool.push_back(build[i]);
    end
    model_packet(packet);
    length = build.size();
    beats = (length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      data = {$urandom, $urandom, $urandom, $urandom};
      keep = '0;
      for (int lane = 0; lane < 16; lane++) begin
        if (16 * b + lane < length) begin
          data[8*lane +: 8] = build[16 * b + lane];
          keep[lane] = 1'b1;
        end
      end
      if (b == reset_at_beat) begin
        reset_left = reset_cycles;
      end
      while (gap_percent > 0 && reset_left == 0 && random_range(0, 99) < gap_percent) begin
        idle(1, 1'b0);
      end
      schedule_entry(1'b1, data, keep, b == beats - 1, reset_left > 0, packet, b);
      if (reset_left > 0) begin
        reset_left--;
      end
    end
    if (null_tail) begin
      schedule_last[schedule_last.size() - 1] = 1'b0;
      schedule_entry(1'b1, {$urandom, $urandom, $urandom, $urandom}, 16'd0, 1'b1, 1'b0, packet, beats);
    end
    idle(reset_left, 1'b1);
    return packet;
  endfunction

  // A packet can close with a beat that has no byte enables, which the stream rules do not allow.
  logic null_tail = 1'b0;

  // SCHEDULE MODEL
  function automatic void expect_event(int kind, int edge_number, event_t item);
    expect_t entry;
    entry.edge_number = edge_number;
    entry.value = item.value;
    entry.weight = item.weight;
    entry.beam = item.beam;
    entry.vector = item.vector;
    case (kind)
      EVENT_HEADER:    expect_header.push_back(entry);
      EVENT_PRB:       expect_prb.push_back(entry);
      EVENT_RECORD:    expect_record.push_back(entry);
      EVENT_COMMAND:   expect_command.push_back(entry);
      default:         expect_malformed.push_back(entry);
    endcase
  endfunction

  function automatic void cancel_after(ref expect_t queue [$], input int edge_number);
    while (queue.size() > 0 && queue[queue.size() - 1].edge_number > edge_number) begin
      void'(queue.pop_back());
    end
  endfunction

  // A beat driven after edge k is registered at edge k + 1 and decoded into the stage registers at edge k + 2.
  // Outputs of stage one show at the monitor one edge later, PRBs and the malformed pulse two edges later.
  function automatic void model_schedule();
    logic discard;
    logic active;
    int   beat_edge;
    int   packet;
    int   beat;
    int   latency;
    discard = 1'b1;
    active = 1'b0;
    for (int e = 1; e < schedule_valid.size() + 2; e++) begin
      if (e - 1 < schedule_reset.size() && schedule_reset[e-1]) begin
        discard = 1'b1;
        active = 1'b0;
        cancel_after(expect_header, e);
        cancel_after(expect_prb, e);
        cancel_after(expect_record, e);
        cancel_after(expect_command, e);
        cancel_after(expect_malformed, e);
        continue;
      end
      beat_edge = e - 2;
      if (beat_edge < 0 || beat_edge >= schedule_valid.size()) begin
        continue;
      end
      if (!schedule_valid[beat_edge] || schedule_reset[beat_edge]) begin
        continue;
      end
      if (discard) begin
        if (schedule_last[beat_edge]) begin
          discard = 1'b0;
        end
        continue;
      end
      packet = schedule_packet[beat_edge];
      beat = schedule_beat[beat_edge];
      if (beat == 0) begin
        active = 1'b1;
      end
      if (active) begin
        for (int i = event_first[packet]; i < event_first[packet] + event_count[packet]; i++) begin
          if (events[i].beat == beat) begin
            latency = (events[i].kind == EVENT_PRB || events[i].kind == EVENT_MALFORMED) ? 2 : 1;
            expect_event(events[i].kind, e + latency, events[i]);
          end
        end
      end
      if (schedule_last[beat_edge]) begin
        active = 1'b0;
      end
    end
  endfunction

  // MONITORS
  function automatic void check_front(string name, ref expect_t queue [$], input int edge_number,
                                      input logic [255:0] value, input logic [255:0] mask);
    if (queue.size() == 0) begin
      $error("%s at edge %0d not expected", name, edge_number);
      errors++;
      return;
    end
    if (queue[0].edge_number != edge_number) begin
      $error("%s at edge %0d, expected at edge %0d", name, edge_number, queue[0].edge_number);
      errors++;
    end else if ((queue[0].value & mask) != (value & mask)) begin
      $error("%s at edge %0d: value %h, expected %h", name, edge_number, value & mask, queue[0].value & mask);
      errors++;
    end
  endfunction

  function automatic void check_missed(string name, ref expect_t queue [$], input int edge_number);
    if (queue.size() > 0 && queue[0].edge_number < edge_number) begin
      $error("%s expected at edge %0d missing", name, queue[0].edge_number);
      errors++;
      void'(queue.pop_front());
    end
  endfunction

  function automatic void monitor(int edge_number);
    logic [255:0] mask;
    // Outputs are undefined until the first reset edge
    if (edge_number == 0) begin
      return;
    end
    if ($isunknown({record_valid, header_valid, prb_valid, command_valid, weight_write_valid, malformed})) begin
      $error("unknown valid at edge %0d", edge_number);
      errors++;
      return;
    end
    check_missed("header", expect_header, edge_number);
    check_missed("PRB", expect_prb, edge_number);
    check_missed("record", expect_record, edge_number);
    check_missed("command", expect_command, edge_number);
    check_missed("malformed", expect_malformed, edge_number);

    if (header_valid) begin
      mask = 256'({$bits(uplane_header_t){1'b1}});
      check_front("header", expect_header, edge_number, 256'(header), mask);
      if (expect_header.size() > 0) begin
        void'(expect_header.pop_front());
      end
      seen_header++;
    end
    if (prb_valid) begin
      mask = 256'({PRB_BITS{1'b1}});
      check_front("PRB", expect_prb, edge_number, 256'(prb_data), mask);
      if (expect_prb.size() > 0) begin
        void'(expect_prb.pop_front());
      end
      seen_prb++;
    end
    if (record_valid == 2'b10) begin
      $error("record 1 without record 0 at edge %0d", edge_number);
      errors++;
    end
    for (int r = 0; r < 2; r++) begin
      if (record_valid[r]) begin
        mask = 256'({$bits(section_record_t){1'b1}});
        check_front("record", expect_record, edge_number, 256'(record[r]), mask);
        if (expect_record.size() > 0) begin
          void'(expect_record.pop_front());
        end
        seen_record++;
      end
    end
    if (record_valid == 2'b11) begin
      pair_records++;
    end
    if (weight_write_valid && !command_valid) begin
      $error("weight write without its command at edge %0d", edge_number);
      errors++;
    end
    if (command_valid) begin
      mask = 256'({$bits(command_t){1'b1}});
      check_front("command", expect_command, edge_number, 256'(command), mask);
      if (expect_command.size() > 0) begin
        if (expect_command[0].weight != weight_write_valid) begin
          $error("weight write flag %b at edge %0d", weight_write_valid, edge_number);
          errors++;
        end else if (weight_write_valid
                     && (expect_command[0].beam != weight_write_beam
                         || expect_command[0].vector != weight_write_vector)) begin
          $error("weight write data at edge %0d", edge_number);
          errors++;
        end
        void'(expect_command.pop_front());
      end
      seen_command++;
      if (weight_write_valid) begin
        seen_weight++;
      end
    end
    if (malformed) begin
      check_front("malformed", expect_malformed, edge_number, '0, '0);
      if (expect_malformed.size() > 0) begin
        void'(expect_malformed.pop_front());
      end
      seen_malformed++;
    end
  endfunction

  // CLOCKED DRIVER AND MONITOR
  int  edge_count = -1;
  logic running = 1'b0;
  logic done = 1'b0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (running) begin
      monitor(edge_count);
      if (edge_count < schedule_valid.size()) begin
        fh_tvalid <= schedule_valid[edge_count];
        fh_tdata <= schedule_data[edge_count];
        fh_tkeep <= schedule_keep[edge_count];
        fh_tlast <= schedule_last[edge_count];
        rst <= schedule_reset[edge_count];
      end else begin
        fh_tvalid <= 1'b0;
        rst <= 1'b0;
        if (edge_count > schedule_valid.size() + 8) begin
          done <= 1'b1;
        end
      end
    end
  end

  // TEST SEQUENCES
  int seed = 1;
  int cut_length;
  logic [7:0] keep_build [$];

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    // Reset with a packet in flight, then its tail is discarded
    build_uplane(3, 2);
    void'(send(0, 0, 6));
    idle(3, 1'b0);

    // Sections at every word lane, line rate
    for (int count = 1; count <= 8; count++) begin
      build_uplane(4, count);
      void'(send(0, -1, 0));
    end
    for (int i = 0; i < 200; i++) begin
      build_uplane(random_range(1, 6), 0);
      void'(send(i % 3 == 0 ? 20 : 0, -1, 0));
      if (i % 4 == 0) begin
        idle(random_range(0, 3), 1'b0);
      end
    end

    // Back-to-back one-PRB sections, headers every second beat
    for (int i = 0; i < 4; i++) begin
      build_uplane(60, 1);
      void'(send(0, -1, 0));
    end

    // C-plane, a full table at line rate and random sizes
    build_cplane(64);
    void'(send(0, -1, 0));
    build_cplane(64);
    void'(send(0, -1, 0));
    for (int i = 0; i < 120; i++) begin
      build_cplane(random_range(0, 20));
      void'(send(i % 2 == 0 ? 25 : 0, -1, 0));
    end

    // Configuration commands
    for (int i = 0; i < 120; i++) begin
      build_config(random_range(0, 8));
      void'(send(i % 2 == 0 ? 25 : 0, -1, 0));
    end

    // Malformed packets of every kind, each followed by a good one
    for (int i = 0; i < 300; i++) begin
      case (i % 3)
        0: begin
          build_uplane(random_range(1, 4), 0);
          corrupt(0);
        end
        1: begin
          build_cplane(random_range(1, 12));
          corrupt(1);
        end
        default: begin
          build_config(random_range(1, 5));
          corrupt(2);
        end
      endcase
      void'(send(10, -1, 0));
      build_uplane(1, 1);
      void'(send(0, -1, 0));
    end

    // Range limits, each just inside and just outside
    for (int cplane = 0; cplane < 2; cplane++) begin
      build_limit(cplane == 1, 9, 1, 13, 216, 1, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 10, 1, 3, 16, 1, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 2, 3, 16, 1, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 14, 16, 1, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 3, 217, 1, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 3, 217, 0, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 3, 216, 0, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 3, 210, 7, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 3, 210, 8, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 3, 0, 217, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 3, 1, 217, 1);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 4, 100, 2, 10);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 4, 100, 2, 11);
      void'(send(0, -1, 0));
      build_limit(cplane == 1, 2, 0, 4, 100, 2, 0);
      void'(send(0, -1, 0));
    end

    // C-plane records beyond the declared number, in either half of a beat
    for (int records = 1; records <= 9; records++) begin
      build_cplane(records);
      build[12] = 8'(records - 1);
      void'(send(0, -1, 0));
    end

    // U-plane section fields out of range in a later section
    for (int i = 0; i < 40; i++) begin
      build_uplane(2, 1);
      build[44 + 1] = (i % 4 == 0) ? (build[45] | 8'h08)
                    : (i % 4 == 1) ? (build[45] | 8'h04)
                    : (i % 4 == 2) ? (build[45] | 8'h01) : build[45];
      if (i % 4 == 3) begin
        build[45] = build[45] & 8'hFC;
        build[46] = 8'd210;
        build[47] = 8'(random_range(8, 255));
      end
      void'(send(0, -1, 0));
    end

    // Truncation at every byte, with the original and with a matching payload size
    for (int variant = 0; variant < 6; variant++) begin
      case (variant % 3)
        0: build_uplane(3, 2);
        1: build_cplane(5);
        default: build_config(4);
      endcase
      keep_build = build;
      for (cut_length = 1; cut_length <= keep_build.size() + 4; cut_length++) begin
        build = keep_build;
        if (cut_length < build.size()) begin
          build = build[0:cut_length-1];
        end else begin
          put_random(cut_length - keep_build.size());
        end
        if (variant >= 3 && build.size() >= 4) begin
          set_size();
        end
        void'(send(0, -1, 0));
      end
    end

    // A last beat without byte enables, after a full beat
    for (int i = 0; i < 12; i++) begin
      do begin
        case (i % 3)
          0: build_uplane(random_range(1, 3), 0);
          1: build_cplane(random_range(0, 5));
          default: build_config(random_range(0, 3));
        endcase
      end while (build.size() % 16 != 0);
      if (i >= 9) begin
        // The size then counts a byte in the empty beat
        build[3] = build[3] + 8'd1;
        if (build[3] == 8'd0) begin
          build[2] = build[2] + 8'd1;
        end
      end else if (i >= 6) begin
        corrupt(i % 3);
      end
      null_tail = 1'b1;
      void'(send(0, -1, 0));
      null_tail = 1'b0;
    end

    // Reset inside a packet, at every beat of a short one
    for (int at = 0; at < 5; at++) begin
      build_uplane(2, 2);
      void'(send(0, at, 4));
      build_uplane(1, 1);
      void'(send(0, -1, 0));
      build_uplane(2, 3);
      void'(send(0, -1, 0));
    end

    // Reset that ends at the first beat of a packet, and one while idle
    build_cplane(4);
    void'(send(0, -1, 0));
    idle(4, 1'b1);
    build_cplane(4);
    void'(send(0, -1, 0));
    build_cplane(6);
    void'(send(0, -1, 0));
    idle(2, 1'b0);
    idle(5, 1'b1);
    idle(3, 1'b0);
    build_config(2);
    void'(send(0, -1, 0));
    build_config(3);
    void'(send(0, -1, 0));

    // Random mix with gaps and the odd reset
    for (int i = 0; i < 400; i++) begin
      case (random_range(0, 3))
        0: build_uplane(random_range(1, 5), 0);
        1: build_cplane(random_range(0, 16));
        2: build_config(random_range(0, 6));
        default: begin
          build_uplane(random_range(1, 3), random_range(1, 3));
          corrupt(0);
        end
      endcase
      if (random_range(0, 49) == 0) begin
        void'(send(15, random_range(0, 2), random_range(1, 5)));
      end else begin
        void'(send(random_range(0, 1) * 15, -1, 0));
      end
    end
    idle(10, 1'b0);

    model_schedule();
    $display("schedule %0d cycles, %0d packets, %0d malformed in the model", schedule_valid.size(),
             packet_start.size(), malformed_packets);
    running = 1'b1;
    wait (done);

    if (expect_header.size() + expect_prb.size() + expect_record.size() + expect_command.size()
        + expect_malformed.size() != 0) begin
      $error("outputs left over: %0d headers, %0d PRBs, %0d records, %0d commands, %0d malformed",
             expect_header.size(), expect_prb.size(), expect_record.size(), expect_command.size(),
             expect_malformed.size());
      errors++;
    end
    $display("seen %0d headers, %0d PRBs, %0d records (%0d pairs), %0d commands (%0d weight writes), %0d malformed",
             seen_header, seen_prb, seen_record, pair_records, seen_command, seen_weight, seen_malformed);
    $display("header lanes %0d %0d %0d %0d, PRB end lanes %0d %0d %0d %0d", header_lane_count[0],
             header_lane_count[1], header_lane_count[2], header_lane_count[3], prb_lane_count[0],
             prb_lane_count[1], prb_lane_count[2], prb_lane_count[3]);
    $display("PRB and header in one beat %0d, headers two beats apart %0d", prb_and_header, headers_two_apart);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
      $fatal(1, "prbx_parser_tb failed");
    end
    $finish;
  end

endmodule
