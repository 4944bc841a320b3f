// Configuration registers, counters and the SYMBOL position, with one response for every command.
module prbx_regs
  import prbx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        crossing_rst,

  // Commands
  input  logic        command_valid,
  input  command_t    command,

  // Drains
  input  logic        drain_start,
  input  logic        drain_running,
  output logic        position_valid,
  output position_t   position,
  output position_t   next_position,
  output logic        buffer_clear,

  // Counter pulses
  input  logic        uplane_no_match,
  input  logic        uplane_range,
  input  logic        uplane_window,
  input  logic        uplane_unaligned,
  input  logic [1:0]  cplane_full,        // records, 0 to 2
  input  logic [1:0]  cplane_late,        // records, 0 to 2
  input  logic        malformed,
  input  logic        strobe_dropped,
  input  logic        response_dropped,
  input  logic        queue_full_next,

  // Responses
  output logic        response_valid,
  output logic [63:0] response
);

  // ADDRESSES
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SYMBOL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_FIRST_COUNTER = 16'h0010;
  localparam int COUNTERS = 9;
  localparam logic [31:0] ID_VALUE = 32'h5052_4258;

  // OPCODES
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;
  localparam logic [7:0] OPCODE_WEIGHT = 8'h03;
  localparam logic [7:0] OPCODE_UNKNOWN = 8'hFF;

  // COMMAND DECODE
  logic        is_write;
  logic        is_read;
  logic        is_weight;
  logic        symbol_selected;
  logic [COUNTERS-1:0] counter_selected;
  logic        symbol_legal;
  logic        symbol_write;

  assign is_write = command_valid && command.opcode == OPCODE_WRITE;
  assign is_read = command_valid && command.opcode == OPCODE_READ;
  assign is_weight = command_valid && command.opcode == OPCODE_WEIGHT;
  assign symbol_selected = command.address == ADDRESS_SYMBOL;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_selected[c] = command.address == ADDRESS_FIRST_COUNTER + 16'(4 * c);
    end
  end

  // Symbol 0 to 13, slot ID 0 or 1, subframe 0 to 9.
  assign symbol_legal = command.data[3:0] <= 4'd13 && command.data[5:4] <= 2'd1 && command.data[9:6] <= 4'd9;
  assign symbol_write = is_write && symbol_selected && symbol_legal;

  // SYMBOL
  // A write that meets a drain start in the same cycle wins. While the
  // crossing is in reset the position stays invalid and a write is ignored.
  position_t written_position;
  position_t advanced_position;

  assign written_position.slot = command.data[9:4];
  assign written_position.symbol = command.data[3:0];

  function automatic position_t advance(position_t current);
    position_t result;
    result = current;
    if (current.symbol != 4'd13) begin
      result.symbol = current.symbol + 4'd1;
    end else begin
      result.symbol = 4'd0;
      if (current.slot[1:0] == 2'd0) begin
        result.slot[1:0] = 2'd1;
      end else begin
        result.slot[1:0] = 2'd0;
        result.slot[5:2] = (current.slot[5:2] == 4'd9) ? 4'd0 : current.slot[5:2] + 4'd1;
      end
    end
    return result;
  endfunction

  assign advanced_position = symbol_write ? written_position : next_position;

  always_ff @(posedge clk) begin
    if (rst || crossing_rst) begin
      position_valid <= 1'b0;
    end else if (symbol_write) begin
      position_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      next_position <= advance('0);
    end else if (symbol_write || drain_start) begin
      position <= advanced_position;
      next_position <= advance(advanced_position);
    end
  end

  // The table and buffers are emptied in the first cycle of a new position,
  // and all the while the crossing is in reset.
  logic symbol_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_written <= 1'b0;
    end else begin
      symbol_written <= symbol_write && !crossing_rst;
    end
  end

  assign buffer_clear = symbol_written || crossing_rst;

  // COUNTERS
  // Order as in the register map: UPLANE_NO_MATCH, UPLANE_RANGE, UPLANE_WINDOW,
  // UPLANE_UNALIGNED, CPLANE_FULL, CPLANE_LATE, MALFORMED, RSP_DROPPED,
  // STROBE_DROPPED. A clearing write or read and an increment in one cycle
  // leave the increment. A read clears only when the queue will take its
  // response, because a dropped response would lose the value.
  logic        counter_clear;

  assign counter_clear = is_write || (is_read && !queue_full_next);

  logic [1:0]  counter_step [COUNTERS];
  logic [15:0] counter [COUNTERS];
  logic [16:0] counter_sum [COUNTERS];

  assign counter_step[0] = {1'b0, uplane_no_match};
  assign counter_step[1] = {1'b0, uplane_range};
  assign counter_step[2] = {1'b0, uplane_window};
  assign counter_step[3] = {1'b0, uplane_unaligned};
  assign counter_step[4] = cplane_full;
  assign counter_step[5] = cplane_late;
  assign counter_step[6] = {1'b0, malformed};
  assign counter_step[7] = {1'b0, response_dropped};
  assign counter_step[8] = {1'b0, strobe_dropped};

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (counter_clear && counter_selected[c]) begin
        counter_sum[c] = {15'd0, counter_step[c]};
      end else begin
        counter_sum[c] = {1'b0, counter[c]} + {15'd0, counter_step[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (rst) begin
        counter[c] <= '0;
      end else if (counter_sum[c][16]) begin
        counter[c] <= 16'hFFFF;
      end else begin
        counter[c] <= counter_sum[c][15:0];
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (command.address == ADDRESS_ID) begin
      read_data = ID_VALUE;
    end
    if (symbol_selected) begin
      read_data = {position_valid, 21'd0, position.slot, position.symbol};
    end
    if (command.address == ADDRESS_STATUS) begin
      read_data = {30'd0, crossing_rst, drain_running};
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (counter_selected[c]) begin
        read_data = {16'd0, counter[c]};
      end
    end
  end

  // RESPONSE
  logic [7:0] response_opcode;

  always_comb begin
    if (is_write || is_read || is_weight) begin
      response_opcode = command.opcode | 8'h80;
    end else begin
      response_opcode = OPCODE_UNKNOWN;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      response <= {is_read ? read_data : 32'd0, command.address, command.tag, response_opcode};
    end
  end

endmodule
