// Gather: U-plane section checks, PRB writes into the layer buffers, presence bitmaps and the read port.
module prbx_gather
  import prbx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en, // opens the macro clock gates in scan shift

  // Parser
  input  logic                  header_valid,
  input  uplane_header_t        header,
  input  logic                  prb_valid,
  input  logic [PRB_BITS-1:0]   prb_data,

  // Registers
  input  logic                  position_valid,
  input  position_t             position,
  input  position_t             next_position,
  input  logic                  drain_running,
  input  logic                  buffer_clear,

  // Section table lookup
  output logic                  lookup_valid,
  output logic [1:0]            lookup_layer,
  output logic [5:0]            lookup_slot,
  output logic [3:0]            lookup_symbol,
  output logic [11:0]           lookup_section_id,
  input  logic                  result_hit,
  input  logic [ENTRY_BITS-1:0] result_entry,
  input  logic [7:0]            result_start_prb,
  input  logic [7:0]            result_end_prb,
  input  logic [7:0]            result_beam,
  input  logic [7:0]            result_fill_prb [2],
  input  logic [3:0]            result_fill_symbol [2],
  output logic                  writeback_enable,
  output logic [7:0]            writeback_fill_prb,
  output logic [3:0]            writeback_fill_symbol,

  // Reader
  input  logic                  read_request,
  input  logic                  read_half,
  input  logic [7:0]            read_prb,
  output logic                  read_valid,
  output logic [3:0][255:0]     read_word,
  output logic [3:0]            read_present,

  // Counter pulses
  output logic                  uplane_no_match,
  output logic                  uplane_range,
  output logic                  uplane_window,
  output logic                  uplane_unaligned
);

  localparam int WORD_BITS = PRB_BITS + ENTRY_BITS + 8;
  localparam int GROUPS = (PRBS + 15) / 16;

  // HEADER, CYCLE 1
  logic window_this;
  logic window_next;

  assign lookup_valid = header_valid && !buffer_clear;
  assign lookup_layer = header.layer;
  assign lookup_slot = header.slot;
  assign lookup_symbol = header.symbol;
  assign lookup_section_id = header.section_id;

  assign window_this = (header.slot == position.slot) && (header.symbol == position.symbol);
  assign window_next = (header.slot == next_position.slot) && (header.symbol == next_position.symbol)
                    && !drain_running;

  // SECTION PIPELINE, CYCLES 2 TO 4
  typedef struct packed {
    logic       unaligned;
    logic       window_fail;
    logic [1:0] layer;
    logic [3:0] symbol;
    logic [7:0] start_prb;
    logic [7:0] prb_count;
    logic [8:0] end_prb;
  } section_t;

  logic     stage_valid_q [2:4];
  section_t stage_q [2:4];

  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      stage_valid_q[2] <= 1'b0;
      stage_valid_q[3] <= 1'b0;
      stage_valid_q[4] <= 1'b0;
    end else begin
      stage_valid_q[2] <= header_valid;
      stage_valid_q[3] <= stage_valid_q[2];
      stage_valid_q[4] <= stage_valid_q[3];
    end
    stage_q[2].unaligned <= !position_valid;
    stage_q[2].window_fail <= !(window_this || window_next);
    stage_q[2].layer <= header.layer;
    stage_q[2].symbol <= header.symbol;
    stage_q[2].start_prb <= header.start_prb;
    stage_q[2].prb_count <= header.prb_count;
    stage_q[2].end_prb <= {1'b0, header.start_prb} + {1'b0, header.prb_count};
    stage_q[3] <= stage_q[2];
    stage_q[4] <= stage_q[3];
  end

  // CHECKS, CYCLE 4
  // The fill offset is kept per symbol parity, since the two open positions always differ in parity. A stored
  // offset for another symbol means this symbol starts again at the record's start PRB.
  section_t   section;
  logic       parity;
  logic [7:0] fill_prb;
  logic       passed_window;
  logic       in_range;
  logic       accept;

  assign section = stage_q[4];
  assign parity = section.symbol[0];
  assign fill_prb = (result_fill_symbol[parity] == section.symbol) ? result_fill_prb[parity] : result_start_prb;
  assign passed_window = stage_valid_q[4] && !section.unaligned && !section.window_fail;
  assign in_range = (section.end_prb <= {1'b0, result_end_prb}) && (section.start_prb >= fill_prb);
  assign accept = passed_window && result_hit && in_range;

  assign writeback_enable = accept;
  assign writeback_fill_prb = section.end_prb[7:0];
  assign writeback_fill_symbol = section.symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      uplane_unaligned <= 1'b0;
      uplane_window <= 1'b0;
      uplane_no_match <= 1'b0;
      uplane_range <= 1'b0;
    end else begin
      uplane_unaligned <= stage_valid_q[4] && section.unaligned;
      uplane_window <= stage_valid_q[4] && !section.unaligned && section.window_fail;
      uplane_no_match <= passed_window && !result_hit;
      uplane_range <= passed_window && result_hit && !in_range;
    end
  end

  // DESCRIPTOR, CYCLE 5
  // Every section header replaces the descriptor, so a refused section owns its PRBs and drops them.
  logic                  desc_accept_q;
  logic [1:0]            desc_layer_q;
  logic                  desc_half_q;
  logic [ENTRY_BITS-1:0] desc_entry_q;
  logic [7:0]            desc_beam_q;
  logic [7:0]            next_prb_q;
  logic [7:0]            remaining_q;

  // PRB DELAY LINE
  // A PRB that arrives two or more cycles after its section header reaches the head with that header's
  // descriptor, and one that arrives earlier is the previous section's last.
  logic                prb_valid_q [2];
  logic [PRB_BITS-1:0] prb_data_q [2];

  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      prb_valid_q[0] <= 1'b0;
      prb_valid_q[1] <= 1'b0;
    end else begin
      prb_valid_q[0] <= prb_valid;
      prb_valid_q[1] <= prb_valid_q[0];
    end
    prb_data_q[0] <= prb_data;
    prb_data_q[1] <= prb_data_q[0];
  end

  logic head_valid;
  logic half_open;
  logic write_go;

  assign head_valid = prb_valid_q[1] && (remaining_q != 8'd0);
  assign half_open = position_valid && ((desc_half_q == position.symbol[0]) || !drain_running);
  assign write_go = head_valid && desc_accept_q && half_open;

  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      desc_accept_q <= 1'b0;
      remaining_q <= 8'd0;
    end else if (stage_valid_q[4]) begin
      desc_accept_q <= accept;
      remaining_q <= section.prb_count;
    end else if (head_valid) begin
      remaining_q <= remaining_q - 8'd1;
    end

    if (stage_valid_q[4]) begin
      desc_layer_q <= section.layer;
      desc_half_q <= parity;
      desc_entry_q <= result_entry;
      desc_beam_q <= result_beam;
      next_prb_q <= section.start_prb;
    end else if (head_valid) begin
      next_prb_q <= next_prb_q + 8'd1;
    end
  end

  // LAYER BUFFERS
  // Each layer's two halves face one channel that holds the write register, the read mux and the read
  // register. The reader's address reaches the macros from its own register, to keep the read port at two
  // cycles. A read wins over a write to the same half in the same cycle. Presence bits are read and cleared
  // a cycle after the request, from registered copies of it, and a clear wins over a set.
  logic              read_request_q;
  logic              read_half_q;
  logic [7:0]        read_prb_q;
  logic              read_valid_q;
  logic [3:0]        read_present_q;
  logic [15:0]       clear_low;
  logic [GROUPS-1:0] clear_high [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_request_q <= read_request;
      read_valid_q <= read_request_q;
    end
    read_half_q <= read_half;
    read_prb_q <= read_prb;
  end

  assign read_valid = read_valid_q;
  assign read_present = read_present_q;

  for (genvar g = 0; g < 16; g++) begin : g_clear_low
    assign clear_low[g] = (read_prb_q[3:0] == 4'(g));
  end
  for (genvar g = 0; g < GROUPS; g++) begin : g_clear_high
    assign clear_high[0][g] = read_request_q && !read_half_q && (read_prb_q[7:4] == 4'(g));
    assign clear_high[1][g] = read_request_q && read_half_q && (read_prb_q[7:4] == 4'(g));
  end

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    logic [1:0]           write_enable_q;
    logic [7:0]           write_prb_q;
    logic [WORD_BITS-1:0] write_word_q;
    logic [255:0]         read_data [2];
    logic [WORD_BITS-1:0] read_word_q;
    logic [15:0]          write_low;
    logic [GROUPS-1:0]    write_high;
    logic [PRBS-1:0]      present [2];

    // Write register
    // The word and its PRB load only for a write to this layer, so that the
    // other layers' registers are not clocked.
    logic write_layer;

    assign write_layer = write_go && (desc_layer_q == 2'(layer));

    always_ff @(posedge clk) begin
      if (rst || buffer_clear) begin
        write_enable_q <= 2'b00;
      end else begin
        write_enable_q[0] <= write_layer && !desc_half_q;
        write_enable_q[1] <= write_layer && desc_half_q;
      end
      if (write_layer) begin
        write_prb_q <= next_prb_q;
        write_word_q <= {desc_beam_q, desc_entry_q, prb_data_q[1]};
      end
    end

    for (genvar g = 0; g < 16; g++) begin : g_write_low
      assign write_low[g] = (write_prb_q[3:0] == 4'(g));
    end
    for (genvar g = 0; g < GROUPS; g++) begin : g_write_high
      assign write_high[g] = (write_prb_q[7:4] == 4'(g));
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic       read_select;
      logic       write_select;
      logic       buffer_enable;
      logic [7:0] buffer_address;

      assign read_select = read_request && (read_half == 1'(half));
      assign write_select = write_enable_q[half] && !read_select;
      assign buffer_enable = read_select || write_enable_q[half];
      assign buffer_address = read_select ? read_prb : write_prb_q;

      prbx_ram_256x256 u_buffer (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (buffer_enable),
        .we      (write_select),
        .addr    (buffer_address),
        .wdata   ({{(256 - WORD_BITS){1'b0}}, write_word_q}),
        .rdata   (read_data[half])
      );

      // Presence bits
      logic [PRBS-1:0] present_q;

      always_ff @(posedge clk) begin
        for (int prb = 0; prb < PRBS; prb++) begin
          if (rst || buffer_clear) begin
            present_q[prb] <= 1'b0;
          end else if (clear_high[half][prb / 16] && clear_low[prb % 16]) begin
            present_q[prb] <= 1'b0;
          end else if (write_select && write_high[prb / 16] && write_low[prb % 16]) begin
            present_q[prb] <= 1'b1;
          end
        end
      end

      assign present[half] = present_q;
    end

    // Read register
    always_ff @(posedge clk) begin
      if (read_request_q) begin
        read_word_q <= read_half_q ? read_data[1][WORD_BITS-1:0] : read_data[0][WORD_BITS-1:0];
      end
    end

    assign read_word[layer] = {{(256 - WORD_BITS){1'b0}}, read_word_q};

    // Presence read
    always_ff @(posedge clk) begin
      read_present_q[layer] <= (read_prb_q < 8'(PRBS)) && present[read_half_q][read_prb_q];
    end
  end

endmodule
