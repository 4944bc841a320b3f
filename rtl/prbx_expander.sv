// Expands each PRB from the IQ FIFO to 24 saturated 16-bit values.
module prbx_expander
  import prbx_pkg::*;
#(
  parameter int START_DELAY = 4              // bf cycles the first item of a drain waits in the FIFO
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         crossing_rst,

  input  logic         fifo_valid,
  input  iq_item_t     fifo_data,
  output logic         fifo_pop,
  output logic         head_opens,           // the FIFO head is an opening item
  output logic         head_pop,

  output logic         out_valid,
  output logic [383:0] out_data,
  output logic [3:0]   out_user,             // zero, opens, layer
  output logic         out_last,
  input  logic         out_ready
);

  iq_item_t item;
  iq_item_t spare;
  logic     item_valid;
  logic     spare_valid;
  logic     load;
  logic     advance;

  // DRAIN START
  // The first item of a drain stays in the FIFO for START_DELAY cycles. The reader's first PRBs wait
  // for their vectors, and the items that gather meanwhile let the drain leave in consecutive cycles.
  logic [$clog2(START_DELAY+1)-1:0] start_wait;
  logic                             drain_open;  // an item of the current drain has been popped
  logic                             start_ready;

  assign start_ready = drain_open || (start_wait == '0);

  always_ff @(posedge clk) begin
    if (rst || crossing_rst) begin
      drain_open <= 1'b0;
      start_wait <= ($clog2(START_DELAY+1))'(START_DELAY);
    end else begin
      if (load) begin
        drain_open <= !fifo_data.last;
      end
      if (load) begin
        start_wait <= ($clog2(START_DELAY+1))'(START_DELAY);
      end else if (fifo_valid && !drain_open && start_wait != '0) begin
        start_wait <= start_wait - 1'b1;
      end
    end
  end

  // INPUT REGISTERS
  // Two raw items wait ahead of the expansion. The FIFO is popped while the spare register is empty,
  // so the pop depends on flops only, and out_ready, which follows iq_tready, loads only enables.
  assign load = fifo_valid && start_ready && !spare_valid && !rst && !crossing_rst;
  assign advance = item_valid && out_ready;
  assign fifo_pop = load;
  assign head_opens = fifo_valid && fifo_data.opens;
  assign head_pop = load;

  always_ff @(posedge clk) begin
    if (rst || crossing_rst) begin
      item_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance || !item_valid) begin
        item_valid <= spare_valid || load;
      end
      if (advance) begin
        spare_valid <= 1'b0;
      end else if (item_valid && load) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && spare_valid) begin
      item <= spare;
    end else if ((advance || !item_valid) && load) begin
      item <= fifo_data;
    end
    if (item_valid && !advance && load) begin
      spare <= fifo_data;
    end
  end

  // EXPANSION
  // Mantissa k is bits 9k to 9k+8 of the bit stream that starts at bit 7 of byte 1.
  logic [215:0] stream;
  logic [8:0]   mantissa [24];
  logic [3:0]   exponent;

  always_comb begin
    for (int byte_index = 1; byte_index < 28; byte_index++) begin
      stream[215 - 8*(byte_index-1) -: 8] = item.prb[8*byte_index +: 8];
    end
    for (int k = 0; k < 24; k++) begin
      mantissa[k] = stream[215 - 9*k -: 9];
    end
  end

  assign exponent = item.prb[3:0];

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      logic signed [24:0] scaled;
      scaled = 25'(signed'(mantissa[k])) <<< exponent;
      if (item.zero) begin
        out_data[16*k +: 16] = 16'h0000;
      end else if (scaled > 25'sd32767) begin
        out_data[16*k +: 16] = 16'h7FFF;
      end else if (scaled < -25'sd32768) begin
        out_data[16*k +: 16] = 16'h8000;
      end else begin
        out_data[16*k +: 16] = scaled[15:0];
      end
    end
  end

  assign out_valid = item_valid;
  assign out_user = {item.zero, item.opens, item.layer};
  assign out_last = item.last;

endmodule
