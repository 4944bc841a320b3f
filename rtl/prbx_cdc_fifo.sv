// Asynchronous first-word-fall-through FIFO with Gray pointers, written on one clock and read on another.
module prbx_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8                      // a power of two, at least 4
) (
  // WRITE SIDE
  input  logic                        write_clk,
  input  logic                        write_clear, // pointer clear of the crossing reset
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  output logic                        full,
  output logic [$clog2(DEPTH):0]      space,       // free words as the write side sees them

  // READ SIDE
  input  logic                        read_clk,
  input  logic                        read_clear,  // pointer clear of the crossing reset
  output logic                        valid,
  output logic [WIDTH-1:0]            data,
  input  logic                        pop
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_synced;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic                    write_accept;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    read_accept;

  // WRITE POINTER
  assign write_accept = push & ~full;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // STORAGE
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_pointer[ADDRESS_BITS-1:0]] <= push_data;
    end
  end

  // READ POINTER INTO THE WRITE SIDE
  prbx_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  always_comb begin
    read_pointer_synced[POINTER_BITS-1] = read_gray_synced[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_pointer_synced[bit_index] = read_pointer_synced[bit_index+1] ^ read_gray_synced[bit_index];
    end
  end

  // FULL AND SPACE
  // The clear keeps the write side closed while the pointers are emptied.
  assign full = write_clear
              | (write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]});
  assign space = write_clear ? '0 : POINTER_BITS'(DEPTH) - (write_pointer - read_pointer_synced);

  // READ POINTER
  assign read_accept = pop & valid;
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // WRITE POINTER INTO THE READ SIDE
  prbx_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // OUTPUT
  // The word under the read pointer was written before its Gray pointer left
  // the write side, so the mux output is stable whenever valid is 1.
  assign valid = ~read_clear & (read_gray != write_gray_synced);
  assign data = storage[read_pointer[ADDRESS_BITS-1:0]];

endmodule
