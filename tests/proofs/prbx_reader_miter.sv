module prbx_reader_miter
  import prbx_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              crossing_rst,
  input  logic              strobe,
  input  logic              position_valid,
  input  position_t         position,
  input  logic              read_valid,
  input  logic [3:0][255:0] read_word,
  input  logic [3:0]        read_present,
  input  logic              vector_done,
  input  logic              iq_full
);

  // REFERENCE AND MUTANT
  logic              drain_start [2];
  logic              strobe_dropped [2];
  logic              drain_running [2];
  logic              drain_done [2];
  position_t         drained_position [2];
  logic              read_request [2];
  logic              read_half [2];
  logic [7:0]        read_prb [2];
  logic              vector_request [2];
  logic [1:0]        vector_layer [2];
  logic [7:0]        vector_beam [2];
  logic              iq_push [2];
  iq_item_t          iq_item [2];

  prbx_reader u_reference (
    .clk              (clk),
    .rst              (rst),
    .crossing_rst     (crossing_rst),
    .strobe           (strobe),
    .position_valid   (position_valid),
    .position         (position),
    .drain_start      (drain_start[0]),
    .strobe_dropped   (strobe_dropped[0]),
    .drain_running    (drain_running[0]),
    .drain_done       (drain_done[0]),
    .drained_position (drained_position[0]),
    .read_request     (read_request[0]),
    .read_half        (read_half[0]),
    .read_prb         (read_prb[0]),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_present     (read_present),
    .vector_request   (vector_request[0]),
    .vector_layer     (vector_layer[0]),
    .vector_beam      (vector_beam[0]),
    .vector_done      (vector_done),
    .iq_push          (iq_push[0]),
    .iq_item          (iq_item[0]),
    .iq_full          (iq_full)
  );

  prbx_reader_mutant u_mutant (
    .clk              (clk),
    .rst              (rst),
    .crossing_rst     (crossing_rst),
    .strobe           (strobe),
    .position_valid   (position_valid),
    .position         (position),
    .drain_start      (drain_start[1]),
    .strobe_dropped   (strobe_dropped[1]),
    .drain_running    (drain_running[1]),
    .drain_done       (drain_done[1]),
    .drained_position (drained_position[1]),
    .read_request     (read_request[1]),
    .read_half        (read_half[1]),
    .read_prb         (read_prb[1]),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_present     (read_present),
    .vector_request   (vector_request[1]),
    .vector_layer     (vector_layer[1]),
    .vector_beam      (vector_beam[1]),
    .vector_done      (vector_done),
    .iq_push          (iq_push[1]),
    .iq_item          (iq_item[1]),
    .iq_full          (iq_full)
  );

  // ENVIRONMENT
`ifdef ENTRY_BELOW_SECTIONS
  // A present word carries the index of a table entry.
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      assume (!read_present[layer] || (read_word[layer][230:224] < 7'd48));
    end
  end
`endif

`ifdef READ_PORT
  // The gather answers two cycles after each request. The first read of a PRB clears its presence bits and the
  // half takes no writes until drain_done, so a PRB read again in the same drain returns none.
  logic [1:0] request_delay;
  logic [1:0] repeat_delay;
  logic       read_seen;
  logic [7:0] last_prb;
  logic       last_half;

  always_ff @(posedge clk) begin
    request_delay <= {request_delay[0], read_request[0]};
    repeat_delay <= {repeat_delay[0], read_request[0] && read_seen && (read_prb[0] == last_prb)
                                      && (read_half[0] == last_half)};
    if (rst || crossing_rst || drain_start[0]) begin
      read_seen <= 1'b0;
    end else if (read_request[0]) begin
      read_seen <= 1'b1;
    end
    if (read_request[0]) begin
      last_prb <= read_prb[0];
      last_half <= read_half[0];
    end
  end

  always_comb begin
    assume (read_valid == request_delay[1]);
    assume (!repeat_delay[1] || (read_present == 4'b0000));
  end
`endif

  // EQUAL PORTS
  always_comb begin
    assert ({drain_start[0], strobe_dropped[0], drain_running[0], drain_done[0], drained_position[0], read_request[0],
             read_half[0], read_prb[0], vector_request[0], vector_layer[0], vector_beam[0], iq_push[0], iq_item[0]}
         == {drain_start[1], strobe_dropped[1], drain_running[1], drain_done[1], drained_position[1], read_request[1],
             read_half[1], read_prb[1], vector_request[1], vector_layer[1], vector_beam[1], iq_push[1], iq_item[1]});
  end

endmodule
