// Beam-weight table, written by configuration and read for the reader into the weight FIFO.
module prbx_weight_loader
  import prbx_pkg::*;
#(
  parameter int REQUESTS = 4                 // vector requests the reader may have outstanding, a power of two
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en, // opens the macro clock gates in scan shift
  input  logic         crossing_rst,

  input  logic         weight_write_valid,
  input  logic [7:0]   weight_write_beam,
  input  logic [255:0] weight_write_vector,

  input  logic         vector_request,
  input  logic [1:0]   vector_layer,
  input  logic [7:0]   vector_beam,
  output logic         vector_done,

  output logic         weight_push,
  output weight_item_t weight_item,
  input  logic         weight_full
);

  localparam int POINTER_BITS = $clog2(REQUESTS);

  // REQUEST QUEUE
  logic [1:0] request_layer [REQUESTS];
  logic [7:0] request_beam [REQUESTS];
  logic [POINTER_BITS-1:0] request_head;
  logic [POINTER_BITS-1:0] request_tail;
  logic [POINTER_BITS:0] request_count;
  logic read_start;
  logic request_bypass;
  logic [1:0] read_layer;
  logic [7:0] read_beam;

  always_ff @(posedge clk) begin
    if (vector_request) begin
      request_layer[request_tail] <= vector_layer;
      request_beam[request_tail] <= vector_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || crossing_rst) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else begin
      if (vector_request && !(request_bypass && read_start)) begin
        request_tail <= request_tail + 1'b1;
      end
      if (read_start && !request_bypass) begin
        request_head <= request_head + 1'b1;
      end
      request_count <= request_count + (POINTER_BITS+1)'(vector_request) - (POINTER_BITS+1)'(read_start);
    end
  end

  // TABLE PORT
  // Configuration writes take the port first. A read starts only when the holding registers are sure to have
  // room for its data, because the macro output is valid for one cycle only. A read takes three cycles to reach
  // them, so three registers let one read start in every cycle that no write takes.
  localparam int HOLDS = 3;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  logic         issued_valid;                // read on the macro inputs
  logic [1:0]   issued_layer;
  logic         returned_valid;              // read data on the macro outputs
  logic [1:0]   returned_layer;
  logic [HOLDS-1:0] hold_valid;              // filled from entry 0 up
  logic [255:0] hold_vector [HOLDS];
  logic [1:0]   hold_layer [HOLDS];
  logic [2:0]   committed;

  assign committed = 3'(hold_valid[0]) + 3'(hold_valid[1]) + 3'(hold_valid[2]) + 3'(issued_valid) + 3'(returned_valid) - 3'(weight_push);
  // An idle queue passes a request straight to the table.
  assign request_bypass = (request_count == '0);
  assign read_layer = request_bypass ? vector_layer : request_layer[request_head];
  assign read_beam = request_bypass ? vector_beam : request_beam[request_head];
  assign read_start = !weight_write_valid && (!request_bypass || vector_request) && (committed < 3'(HOLDS))
                   && !crossing_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= weight_write_valid || read_start;
      ram_write <= weight_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_write_valid || read_start) begin
      ram_address <= weight_write_valid ? weight_write_beam : read_beam;
    end
    if (weight_write_valid) begin
      ram_write_data <= weight_write_vector;
    end
  end

  prbx_ram_256x256 u_weights (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_enable),
    .we      (ram_write),
    .addr    (ram_address),
    .wdata   (ram_write_data),
    .rdata   (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst || crossing_rst) begin
      issued_valid <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      issued_valid <= read_start;
      returned_valid <= issued_valid;
    end
    issued_layer <= read_layer;
    returned_layer <= issued_layer;
  end

  // HOLDING REGISTERS
  // Entry 0 is pushed. A push moves the others down one, and returned data goes to the lowest entry left empty.
  logic [HOLDS-1:0] kept_valid;
  logic [HOLDS-1:0] capture;

  assign weight_push = hold_valid[0] && !weight_full && !crossing_rst;

  assign kept_valid = weight_push ? {1'b0, hold_valid[2:1]} : hold_valid;
  assign capture[0] = returned_valid && !kept_valid[0];
  assign capture[1] = returned_valid && kept_valid[0] && !kept_valid[1];
  assign capture[2] = returned_valid && kept_valid[1] && !kept_valid[2];

  always_ff @(posedge clk) begin
    if (capture[0]) begin
      hold_vector[0] <= ram_read_data;
      hold_layer[0] <= returned_layer;
    end else if (weight_push) begin
      hold_vector[0] <= hold_vector[1];
      hold_layer[0] <= hold_layer[1];
    end
    if (capture[1]) begin
      hold_vector[1] <= ram_read_data;
      hold_layer[1] <= returned_layer;
    end else if (weight_push) begin
      hold_vector[1] <= hold_vector[2];
      hold_layer[1] <= hold_layer[2];
    end
    if (capture[2]) begin
      hold_vector[2] <= ram_read_data;
      hold_layer[2] <= returned_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || crossing_rst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= kept_valid | capture;
    end
  end

  assign weight_item.vector = hold_vector[0];
  assign weight_item.layer = hold_layer[0];
  assign vector_done = weight_push;

  request_room: assert property (@(posedge clk) disable iff (rst || crossing_rst)
    vector_request |-> (request_count < (POINTER_BITS+1)'(REQUESTS)) || read_start);

endmodule
