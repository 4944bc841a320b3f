// IQ and beam-weight output registers, which keep each vector ahead of its opening PRB.
module prbx_east_out
  import prbx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         crossing_rst,

  input  logic         in_valid,
  input  logic [383:0] in_data,
  input  logic [3:0]   in_user,
  input  logic         in_last,
  output logic         in_ready,
  input  logic         head_opens,
  input  logic         head_pop,

  input  logic         weight_valid,
  input  weight_item_t weight_data,
  output logic         weight_pop,

  output logic [383:0] iq_tdata,
  output logic [3:0]   iq_tuser,
  output logic         iq_tlast,
  output logic         iq_tvalid,
  input  logic         iq_tready,

  output logic [255:0] bw_tdata,
  output logic [1:0]   bw_tuser,
  output logic         bw_tlast,
  output logic         bw_tvalid,
  input  logic         bw_tready
);

  // VECTOR TARGETS
  // At most three items (the expander's two input registers and the output register) lie between the
  // IQ FIFO head and the port, so an opening item that has reached the head has its layer's previous item accepted. A
  // vector therefore leaves the weight FIFO once its opening item is at the head or behind it.
  logic [1:0] openers_waiting;               // popped opening items whose vector has not left
  logic       head_served;                   // the head opening item's vector has left
  logic       target;
  logic       bw_skid_valid;

  assign target = (openers_waiting != '0) || (head_opens && !head_served);
  assign weight_pop = weight_valid && target && !bw_skid_valid && !rst && !crossing_rst;

  always_ff @(posedge clk) begin
    if (rst || crossing_rst) begin
      openers_waiting <= '0;
      head_served <= 1'b0;
    end else begin
      openers_waiting <= openers_waiting
                       - 2'(weight_pop && (openers_waiting != '0))
                       + 2'(head_pop && head_opens && !head_served && !(weight_pop && (openers_waiting == '0)));
      head_served <= !head_pop && (head_served || (weight_pop && (openers_waiting == '0)));
    end
  end

  // BW STAGE
  weight_item_t bw_skid;
  logic         bw_free;
  logic         bw_load;
  logic         bw_stale;                    // offered before a crossing reset, completes its handshake
  logic         bw_accept;

  assign bw_free = !bw_tvalid || bw_tready;
  assign bw_load = bw_free && (bw_skid_valid || weight_pop) && !crossing_rst;
  assign bw_accept = bw_tvalid && bw_tready && !bw_stale && !crossing_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      bw_tvalid <= 1'b0;
      bw_skid_valid <= 1'b0;
      bw_stale <= 1'b0;
    end else begin
      if (bw_free) begin
        bw_tvalid <= bw_load;
      end
      if (crossing_rst) begin
        bw_skid_valid <= 1'b0;
      end else if (bw_skid_valid) begin
        bw_skid_valid <= !bw_load;
      end else begin
        bw_skid_valid <= weight_pop && !bw_load;
      end
      bw_stale <= (bw_stale || crossing_rst) && bw_tvalid && !bw_tready;
    end
  end

  // Sideband outputs are reset so that no east control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      bw_tuser <= '0;
    end else if (bw_load) begin
      bw_tuser <= bw_skid_valid ? bw_skid.layer : weight_data.layer;
    end
  end

  always_ff @(posedge clk) begin
    if (bw_load) begin
      bw_tdata <= bw_skid_valid ? bw_skid.vector : weight_data.vector;
    end
    if (weight_pop && !bw_load) begin
      bw_skid <= weight_data;
    end
  end

  assign bw_tlast = 1'b1;

  // IQ STAGE
  // An opening item moves to the port only once its vector has been accepted, in the same cycle at
  // the earliest, so with both readys high the item follows its vector without a gap.
  logic       iq_free;
  logic [2:0] vectors_accepted;              // accepted vectors not yet matched by an opening item
  logic       iq_load;

  assign iq_free = !iq_tvalid || iq_tready;
  assign iq_load = iq_free && in_valid && !crossing_rst && (!in_user[2] || (vectors_accepted != '0) || bw_accept);
  assign in_ready = iq_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      iq_tvalid <= 1'b0;
      iq_tuser <= '0;
      iq_tlast <= 1'b0;
    end else begin
      if (iq_free) begin
        iq_tvalid <= iq_load;
      end
      if (iq_load) begin
        iq_tuser <= in_user;
        iq_tlast <= in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iq_load) begin
      iq_tdata <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || crossing_rst) begin
      vectors_accepted <= '0;
    end else begin
      vectors_accepted <= vectors_accepted + 3'(bw_accept) - 3'(iq_load && in_user[2]);
    end
  end

endmodule
