// Fronthaul parser for C-plane, U-plane and configuration packets.
module prbx_parser
  import prbx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [127:0]        fh_tdata,
  input  logic [15:0]         fh_tkeep,
  input  logic                fh_tlast,
  input  logic                fh_tvalid,

  output logic [1:0]          record_valid,
  output section_record_t     record [2],
  output logic                header_valid,
  output uplane_header_t      header,
  output logic                prb_valid,
  output logic [PRB_BITS-1:0] prb_data,
  output logic                command_valid,
  output command_t            command,
  output logic                weight_write_valid,
  output logic [7:0]          weight_write_beam,
  output logic [255:0]        weight_write_vector,
  output logic                malformed
);

  localparam logic [2:0] HEADER_ROLE = 3'd7;
  localparam logic [2:0] LAST_WORD = 3'd6;

  localparam logic [1:0] KIND_UPLANE = 2'd0;
  localparam logic [1:0] KIND_CPLANE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [1:0] STEP_COMMAND = 2'd0;
  localparam logic [1:0] STEP_VECTOR_LOW = 2'd1;
  localparam logic [1:0] STEP_VECTOR_HIGH = 2'd2;

  localparam logic [7:0] OPCODE_WEIGHT = 8'h03;

  // WEST INPUT REGISTER
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fh_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fh_tdata;
    beat_keep <= fh_tkeep;
    beat_last <= fh_tlast;
  end

  // PACKET STATE
  logic        discard;                      // no packet start seen since reset
  logic        dropping;                     // fault seen, rest of packet dropped
  logic        first;                        // the next beat opens a packet
  logic [1:0]  kind;
  logic [12:0] beat_index;                   // saturates
  logic [16:0] expected_end;                 // last byte index from the payload size
  logic [1:0]  layer;
  logic [5:0]  slot;
  logic [3:0]  symbol;

  // U-plane state
  logic [2:0]  phase;                        // role of lane 0 in the next beat
  logic        last_prb;                     // the open PRB ends its section
  logic [7:0]  prbs_left;

  // C-plane and configuration state
  logic [7:0]  records_left;
  logic [1:0]  config_step;
  logic [7:0]  weight_tag;
  logic [7:0]  weight_beam;

  // BEAT FIELDS
  logic [7:0]  beat_byte [16];
  logic [3:0]  word_full;
  logic        word_partial;
  logic [3:0]  last_lane;
  logic        take;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_byte[i] = beat_data[8*i +: 8];
    end
  end

  // The fronthaul rules keep every beat but the last full, so only the last beat is masked.
  always_comb begin
    word_partial = 1'b0;
    for (int w = 0; w < 4; w++) begin
      word_full[w] = !beat_last || beat_keep[4*w+3];
      word_partial = word_partial || (beat_keep[4*w] && !beat_keep[4*w+3]);
    end
    last_lane = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (beat_keep[i]) begin
        last_lane = 4'(i);
      end
    end
  end

  assign take = beat_valid && !discard && !dropping;

  // SECTION HEADER WORDS
  // U-plane headers can sit in any word lane, C-plane records start in lanes 0 and 2.
  logic [11:0] section_id [4];
  logic [7:0]  section_start [4];
  logic [7:0]  section_count [4];
  logic [3:0]  section_single;
  logic [3:0]  section_ok;

  for (genvar lane = 0; lane < 4; lane++) begin : g_section
    prbx_parser_section u_section (
      .word       (beat_data[32*lane +: 32]),
      .section_id (section_id[lane]),
      .start_prb  (section_start[lane]),
      .prb_count  (section_count[lane]),
      .single     (section_single[lane]),
      .in_range   (section_ok[lane])
    );
  end

  // COMMON HEADER
  logic config_id;
  logic is_uplane;
  logic is_cplane;
  logic is_config;
  logic revision_ok;
  logic direction_ok;
  logic timing_ok;
  logic opening_ok;
  logic first_full;

  // The first beat is checked on all 16 enables, since word_full masks only a last beat.
  assign first_full = &beat_keep;
  assign revision_ok = beat_byte[0][7:4] == 4'd1 && !beat_byte[0][0];
  assign config_id = {beat_byte[4], beat_byte[5]} == 16'hFFFF;
  assign is_uplane = beat_byte[1] == 8'd0 && !config_id;
  assign is_cplane = beat_byte[1] == 8'd2 && !config_id;
  assign is_config = beat_byte[1] == 8'd2 && config_id;
  assign direction_ok = beat_byte[8][7] && beat_byte[8][6:4] == 3'd1;
  assign timing_ok = beat_byte[10][7:4] <= 4'd9
                  && {beat_byte[10][3:0], beat_byte[11][7:6]} <= 6'd1
                  && beat_byte[11][5:0] <= 6'd13;
  assign opening_ok = revision_ok && first_full
                   && (is_config
                       || (is_uplane && direction_ok && timing_ok && section_ok[3])
                       || (is_cplane && direction_ok && timing_ok && beat_byte[13] == 8'd1));

  // U-PLANE LANE ROLES
  // Headers and PRBs are whole 32-bit words, so the role of every lane follows from the phase.
  logic [2:0] role [5];
  logic       uplane_beat;
  logic [3:0] header_here;
  logic [3:0] complete_here;
  logic [3:0] header_select;
  logic       header_found;
  logic       complete_found;
  logic       uplane_fault;
  logic       uplane_struct_ok;

  always_comb begin
    role[0] = phase;
    for (int l = 0; l < 4; l++) begin
      if (role[l] == HEADER_ROLE) begin
        role[l+1] = 3'd0;
      end else if (role[l] == LAST_WORD) begin
        role[l+1] = last_prb ? HEADER_ROLE : 3'd0;
      end else begin
        role[l+1] = role[l] + 3'd1;
      end
    end
  end

  assign uplane_beat = take && !first && kind == KIND_UPLANE;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      header_here[l] = uplane_beat && role[l] == HEADER_ROLE && word_full[l];
      complete_here[l] = uplane_beat && role[l] == LAST_WORD && word_full[l];
    end
  end

  assign header_select = first ? 4'b1000 : header_here;
  assign header_found = |header_here;
  assign complete_found = |complete_here;
  assign uplane_fault = |(header_here & ~section_ok);

  // The packet must end on a section boundary, where the next word would be a header.
  always_comb begin
    uplane_struct_ok = 1'b0;
    for (int k = 0; k < 5; k++) begin
      if ((k == 4 || !word_full[k]) && (k == 0 || word_full[k-1])) begin
        uplane_struct_ok = role[k] == HEADER_ROLE;
      end
    end
    uplane_struct_ok = uplane_struct_ok && !word_partial;
  end

  // SELECTED SECTION HEADER
  logic [11:0] header_section_id;
  logic [7:0]  header_start;
  logic [7:0]  header_count;
  logic        header_single;
  logic        header_emit;

  always_comb begin
    header_section_id = '0;
    header_start = '0;
    header_count = '0;
    header_single = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (header_select[l]) begin
        header_section_id = header_section_id | section_id[l];
        header_start = header_start | section_start[l];
        header_count = header_count | section_count[l];
        header_single = header_single | section_single[l];
      end
    end
  end

  assign header_emit = (take && first && is_uplane && opening_ok) || |(header_here & section_ok);

  // C-PLANE RECORDS
  logic       cplane_beat;
  logic [1:0] record_present;
  logic [1:0] record_ok;
  logic [1:0] record_wanted;
  logic [1:0] record_emit;
  logic [1:0] record_fault;
  logic [7:0] record_arrivals;
  logic       cplane_struct_ok;

  assign cplane_beat = take && !first && kind == KIND_CPLANE;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      record_present[r] = word_full[2*r+1];
      record_ok[r] = section_ok[2*r]
                  && beat_byte[8*r+5][3:0] != 4'd0
                  && {1'b0, symbol} + {1'b0, beat_byte[8*r+5][3:0]} <= 5'd14
                  && !beat_byte[8*r+6][7];
    end
  end

  assign record_wanted[0] = records_left != 8'd0;
  assign record_wanted[1] = records_left[7:1] != 7'd0;

  assign record_emit[0] = cplane_beat && record_present[0] && record_wanted[0] && record_ok[0];
  assign record_fault[0] = cplane_beat && record_present[0] && !(record_wanted[0] && record_ok[0]);
  assign record_emit[1] = record_emit[0] && record_present[1] && record_wanted[1] && record_ok[1];
  assign record_fault[1] = record_emit[0] && record_present[1] && !(record_wanted[1] && record_ok[1]);

  // Counting present records keeps the checks off this path, and a fault drops the count anyway.
  assign record_arrivals = {6'd0, record_present[1] && record_present[0], record_present[0] ^ record_present[1]};
  assign cplane_struct_ok = records_left == record_arrivals && (beat_keep[15] || (beat_keep[7] && !beat_keep[8]));

  // CONFIGURATION COMMANDS
  logic       config_beat;
  logic       config_fault;
  logic       command_emit;
  logic       weight_emit;
  logic       vector_capture;
  logic       weight_open;
  logic [1:0] config_step_next;

  assign config_beat = take && !first && kind == KIND_CONFIG;
  assign config_fault = config_beat && !word_full[3];

  always_comb begin
    command_emit = 1'b0;
    weight_emit = 1'b0;
    vector_capture = 1'b0;
    weight_open = 1'b0;
    config_step_next = config_step;
    if (config_beat && word_full[3]) begin
      case (config_step)
        STEP_COMMAND: begin
          if (beat_byte[0] == OPCODE_WEIGHT) begin
            weight_open = 1'b1;
            config_step_next = STEP_VECTOR_LOW;
          end else begin
            command_emit = 1'b1;
          end
        end
        STEP_VECTOR_LOW: begin
          vector_capture = 1'b1;
          config_step_next = STEP_VECTOR_HIGH;
        end
        default: begin
          weight_emit = 1'b1;
          config_step_next = STEP_COMMAND;
        end
      endcase
    end
  end

  // FAULTS AND END OF PACKET
  logic        fault;
  logic        end_check;
  logic        struct_ok;
  logic [16:0] end_index;

  assign fault = (take && first && !opening_ok) || uplane_fault || |record_fault || config_fault;
  assign end_check = take && beat_last;
  assign end_index = {beat_index, last_lane};

  always_comb begin
    if (first) begin
      struct_ok = is_config || (is_cplane && beat_byte[12] == 8'd0);
    end else begin
      case (kind)
        KIND_UPLANE: struct_ok = uplane_struct_ok;
        KIND_CPLANE: struct_ok = cplane_struct_ok;
        default:     struct_ok = config_step_next == STEP_COMMAND;
      endcase
    end
  end

  // PACKET STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b1;
      dropping <= 1'b0;
    end else if (beat_valid) begin
      discard <= discard && !beat_last;
      dropping <= (dropping || fault) && !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      first <= beat_last;
      if (beat_last) begin
        beat_index <= '0;
      end else if (beat_index != '1) begin
        beat_index <= beat_index + 13'd1;
      end
    end
  end

  // Fields of the opening beat are kept for the rest of the packet.
  always_ff @(posedge clk) begin
    if (take && first) begin
      kind <= is_config ? KIND_CONFIG : (is_cplane ? KIND_CPLANE : KIND_UPLANE);
      expected_end <= {1'b0, beat_byte[2], beat_byte[3]} + 17'd3;
      layer <= beat_byte[5][1:0];
      slot <= {beat_byte[10][7:4], beat_byte[11][7:6]};
      symbol <= beat_byte[11][3:0];
      records_left <= beat_byte[12];
      config_step <= STEP_COMMAND;
      phase <= 3'd0;
      prbs_left <= section_count[3];
      last_prb <= section_single[3];
    end else begin
      if (uplane_beat) begin
        phase <= role[4];
        if (header_found) begin
          prbs_left <= header_count;
          last_prb <= header_single;
        end else if (complete_found) begin
          prbs_left <= prbs_left - 8'd1;
          last_prb <= prbs_left == 8'd2;
        end
      end
      if (cplane_beat) begin
        records_left <= records_left - record_arrivals;
      end
      if (config_beat) begin
        config_step <= config_step_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_open) begin
      weight_tag <= beat_byte[1];
      weight_beam <= beat_byte[2];
    end
  end

  // STAGE 1
  logic [127:0]    delayed_data;
  logic [3:0][2:0] delayed_role;
  logic            delayed_complete;
  logic [1:0]      delayed_complete_lane;
  logic            delayed_command;
  logic            delayed_vector;
  logic [7:0]      record_count [2];
  logic            delayed_fault;
  logic            delayed_end;
  logic            delayed_struct_ok;
  logic [16:0]     delayed_end_index;
  logic            delayed_keep;
  logic [127:0]    vector_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
      record_valid <= 2'b00;
      delayed_complete <= 1'b0;
      delayed_command <= 1'b0;
      weight_write_valid <= 1'b0;
      delayed_vector <= 1'b0;
      delayed_fault <= 1'b0;
      delayed_end <= 1'b0;
    end else begin
      header_valid <= header_emit;
      record_valid <= record_emit;
      delayed_complete <= |complete_here;
      delayed_command <= command_emit;
      weight_write_valid <= weight_emit;
      delayed_vector <= vector_capture;
      delayed_fault <= fault;
      delayed_end <= end_check;
    end
  end

  always_ff @(posedge clk) begin
    delayed_data <= beat_data;
    for (int l = 0; l < 4; l++) begin
      delayed_role[l] <= (uplane_beat && role[l] != HEADER_ROLE) ? role[l] : HEADER_ROLE;
    end
    delayed_complete_lane <= 2'(LAST_WORD - phase);
    record_count[0] <= section_count[0];
    record_count[1] <= section_count[2];
    delayed_struct_ok <= struct_ok;
    delayed_end_index <= end_index;
    delayed_keep <= beat_keep[0];
    header.layer <= first ? beat_byte[5][1:0] : layer;
    header.slot <= first ? {beat_byte[10][7:4], beat_byte[11][7:6]} : slot;
    header.symbol <= first ? beat_byte[11][3:0] : symbol;
    header.section_id <= header_section_id;
    header.start_prb <= header_start;
    header.prb_count <= header_count;
  end

  always_ff @(posedge clk) begin
    if (delayed_vector) begin
      vector_low <= delayed_data;
    end
  end

  // RECORDS
  // Record fields other than the count are wired from the delayed beat.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      record[r].layer = layer;
      record[r].slot = slot;
      record[r].start_symbol = symbol;
      record[r].symbol_count = delayed_data[64*r+43 -: 4];
      record[r].section_id = {delayed_data[64*r +: 8], delayed_data[64*r+15 -: 4]};
      record[r].start_prb = delayed_data[64*r+16 +: 8];
      record[r].prb_count = record_count[r];
      record[r].beam_id = delayed_data[64*r+56 +: 8];
    end
  end

  // COMMANDS
  assign command_valid = delayed_command || weight_write_valid;
  assign weight_write_beam = weight_beam;
  assign weight_write_vector = {delayed_data, vector_low};

  always_comb begin
    if (weight_write_valid) begin
      command.opcode = OPCODE_WEIGHT;
      command.tag = weight_tag;
      command.address = {8'd0, weight_beam};
      command.data = '0;
    end else begin
      command.opcode = delayed_data[7:0];
      command.tag = delayed_data[15:8];
      command.address = delayed_data[31:16];
      command.data = delayed_data[63:32];
    end
  end

  // PRB REALIGNER
  prbx_parser_realigner u_realigner (
    .clk           (clk),
    .rst           (rst),
    .beat_data     (delayed_data),
    .lane_role     (delayed_role),
    .complete      (delayed_complete),
    .complete_lane (delayed_complete_lane),
    .prb_valid     (prb_valid),
    .prb_data      (prb_data)
  );

  // MALFORMED PACKETS
  // The payload size is checked a cycle after the last beat, when the size of a one-beat packet is registered.
  // A fault in the last beat also fails the end check, so the packet still pulses once.
  always_ff @(posedge clk) begin
    if (rst) begin
      malformed <= 1'b0;
    end else begin
      malformed <= delayed_fault
                || (delayed_end && !(delayed_struct_ok && delayed_keep && delayed_end_index == expected_end));
    end
  end

endmodule
