// Drains one symbol of the layer buffers into the IQ crossing FIFO in frequency order.
module prbx_reader
  import prbx_pkg::*;
#(
  parameter int READ_LATENCY = 2,            // read_request to read_valid in the gather
  parameter int REQUESTS = 4                 // vector requests outstanding at the weight loader
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              crossing_rst,

  input  logic              strobe,
  input  logic              position_valid,
  input  position_t         position,
  output logic              drain_start,
  output logic              strobe_dropped,
  output logic              drain_running,
  output logic              drain_done,
  output position_t         drained_position,

  output logic              read_request,
  output logic              read_half,
  output logic [7:0]        read_prb,
  input  logic              read_valid,
  input  logic [3:0][255:0] read_word,
  input  logic [3:0]        read_present,

  output logic              vector_request,
  output logic [1:0]        vector_layer,
  output logic [7:0]        vector_beam,
  input  logic              vector_done,

  output logic              iq_push,
  output iq_item_t          iq_item,
  input  logic              iq_full
);

  logic clear;
  assign clear = rst || crossing_rst;

  // DRAIN STATE
  logic       running;
  logic [7:0] fetch_prb;                     // next PRB whose words are still to be captured
  logic       read_pending;
  logic       last_push;
  logic       start;

  assign start = strobe && !running && position_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      running <= 1'b0;
      strobe_dropped <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      strobe_dropped <= strobe && !start;
      drain_done <= last_push;
      if (start) begin
        running <= 1'b1;
      end else if (last_push) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drained_position <= position;
    end
  end

  assign drain_running = running;

  // SYMBOL advances on the same edge that sets running. A cycle between the two would close the next position's
  // half and fail its window check while SYMBOL still named the drained position.
  assign drain_start = start;

  // ARRIVING WORDS
  // Each word carries the PRB in bits 223:0, the entry index in 230:224 and the beam ID in 238:231.
  logic [ENTRY_BITS-1:0] previous_entry [4];
  logic [3:0] arrive_opens;
  logic [3:0] arrive_zero;
  logic [7:0] arrive_beam [4];
  logic       arrive;

  assign arrive = read_valid && read_pending;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      arrive_zero[layer] = !read_present[layer];
      arrive_opens[layer] = read_present[layer] && (read_word[layer][230:224] != previous_entry[layer]);
      arrive_beam[layer] = read_word[layer][238:231];
    end
  end

  // CURRENT PRB
  // The words shift towards word[0], which is pushed, so the FIFO data comes straight from a flop.
  // Flags stay indexed by layer, and the head layer follows from the count of words left.
  logic [PRB_BITS-1:0] word [4];
  logic [2:0] current_count;
  logic [7:0] current_prb;
  logic [3:0] current_opens;
  logic [3:0] current_zero;
  logic [3:0] current_requested;
  logic [7:0] current_beam [4];
  logic [1:0] head_layer;
  logic       head_opens;
  logic       head_ready;                    // the head item exists and has its vector if it opens
  logic       push;
  logic [2:0] count_after_push;
  logic       capture;
  logic [2:0] count_next;
  logic [3:0] opens_next;

  // NEXT PRB
  // A PRB that was read before the current one had left keeps its flags here and is read again for its
  // words. The half is closed to writes during the drain, so the second read returns the same words.
  logic       next_valid;
  logic [3:0] next_opens;
  logic [3:0] next_zero;
  logic [3:0] next_requested;
  logic [7:0] next_beam [4];

  // VECTOR ACCOUNTING
  logic [$clog2(REQUESTS+1)-1:0] vectors_outstanding;
  logic [3:0] vectors_ready;                 // vectors in the weight FIFO not yet matched by an opening item
  logic [3:0] vectors_ready_next;

  assign head_layer = 2'(3'd4 - current_count);
  assign head_opens = current_opens[head_layer];
  assign push = head_ready && !iq_full && !clear;
  assign count_after_push = current_count - 3'(push);
  assign capture = arrive && (count_after_push == '0);

  // The head's readiness is registered, because push and capture load about 900 flops and only the
  // FIFO's full flag should lie ahead of that fan-out.
  always_comb begin
    if (clear || start) begin
      count_next = '0;
      opens_next = 4'b0000;
    end else if (capture) begin
      count_next = 3'd4;
      opens_next = next_valid ? next_opens : arrive_opens;
    end else begin
      count_next = count_after_push;
      opens_next = current_opens;
    end
  end

  assign vectors_ready_next = clear ? '0 : vectors_ready + 4'(vector_done) - 4'(push && head_opens);

  always_ff @(posedge clk) begin
    current_count <= count_next;
    current_opens <= opens_next;
    vectors_ready <= vectors_ready_next;
    head_ready <= (count_next != '0) && (!opens_next[2'(3'd4 - count_next)] || (vectors_ready_next != '0));
  end
  assign last_push = push && (current_prb == 8'(PRBS - 1)) && (head_layer == 2'd3);

  assign iq_push = push;
  assign iq_item.last = (current_prb == 8'(PRBS - 1)) && (head_layer == 2'd3);
  assign iq_item.zero = current_zero[head_layer];
  assign iq_item.opens = head_opens;
  assign iq_item.layer = head_layer;
  assign iq_item.prb = word[0];

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int slot = 0; slot < 4; slot++) begin
        word[slot] <= read_word[slot][PRB_BITS-1:0];
      end
    end else if (push) begin
      for (int slot = 0; slot < 3; slot++) begin
        word[slot] <= word[slot+1];
      end
    end
  end

  // VECTOR REQUESTS
  // Openers ask in item order: the current PRB, then the next PRB. An opener leaves only after its
  // vector, so one that has not asked is still waiting and no count of the remaining items is needed.
  logic [3:0] current_wanted;
  logic [3:0] next_wanted;
  logic       request_found;
  logic       request_in_next;
  logic [1:0] request_layer;
  logic       request_issue;

  assign current_wanted = current_opens & ~current_requested;
  assign next_wanted = next_opens & ~next_requested;
  assign request_in_next = (current_wanted == 4'b0000);
  assign request_found = (current_wanted != 4'b0000) || (next_wanted != 4'b0000);

  always_comb begin
    logic [3:0] wanted;
    wanted = request_in_next ? next_wanted : current_wanted;
    request_layer = 2'd3;
    for (int layer = 2; layer >= 0; layer--) begin
      if (wanted[layer]) begin
        request_layer = 2'(layer);
      end
    end
  end

  assign request_issue = request_found && (vectors_outstanding < ($clog2(REQUESTS+1))'(REQUESTS)) && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      vector_request <= 1'b0;
    end else begin
      vector_request <= request_issue;
    end
    vector_layer <= request_layer;
    vector_beam <= request_in_next ? next_beam[request_layer] : current_beam[request_layer];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      vectors_outstanding <= '0;
    end else begin
      vectors_outstanding <= vectors_outstanding + ($clog2(REQUESTS+1))'(request_issue)
                           - ($clog2(REQUESTS+1))'(vector_done);
    end
  end

  // FLAGS OF CURRENT AND NEXT PRB
  logic [3:0] request_mark;
  assign request_mark = request_issue ? (4'b0001 << request_layer) : 4'b0000;

  // The next PRB's opener flags are zero whenever it is not held, so the request search needs no valid.
  always_ff @(posedge clk) begin
    if (clear || start || capture) begin
      next_valid <= 1'b0;
      next_opens <= 4'b0000;
    end else if (arrive && !next_valid) begin
      next_valid <= 1'b1;
      next_opens <= arrive_opens;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      current_prb <= fetch_prb;
      if (next_valid) begin
        current_zero <= next_zero;
        current_requested <= next_requested | (request_in_next ? request_mark : 4'b0000);
        current_beam <= next_beam;
      end else begin
        current_zero <= arrive_zero;
        current_requested <= 4'b0000;
        current_beam <= arrive_beam;
      end
    end else if (!request_in_next) begin
      current_requested <= current_requested | request_mark;
    end
    if (arrive && !next_valid && !capture) begin
      next_zero <= arrive_zero;
      next_requested <= 4'b0000;
      next_beam <= arrive_beam;
    end else if (request_in_next) begin
      next_requested <= next_requested | request_mark;
    end
  end

  // PREVIOUS ENTRIES
  // Every drain starts from NO_ENTRY, so the first delivered PRB of each layer opens even where its
  // entry index has been used by an earlier record.
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 4; layer++) begin
      if (clear || start) begin
        previous_entry[layer] <= NO_ENTRY;
      end else if (arrive && !next_valid && read_present[layer]) begin
        previous_entry[layer] <= read_word[layer][230:224];
      end
    end
  end

  // READ REQUESTS
  // A read is issued only when the current PRB will be gone by the time its words return, so every opener
  // left must have its vector, one of which may arrive in this cycle. A vector still in the loader can be held
  // up by weight writes. While openers wait, the next PRB is read early instead, for its flags.
  logic [3:0] remaining;
  logic [2:0] openers_left;
  logic [3:0] vectors_left;
  logic       read_in_time;
  logic       read_ahead;
  logic       read_issue;

  // A push this cycle removes an opener and its vector together, so the balance is taken before it.
  always_comb begin
    remaining = (current_count == '0) ? 4'b0000 : (4'b1111 << head_layer);
    openers_left = '0;
    for (int layer = 0; layer < 4; layer++) begin
      openers_left = openers_left + 3'(current_opens[layer] && remaining[layer]);
    end
  end

  assign vectors_left = vectors_ready;
  assign read_in_time = (count_after_push <= 3'(READ_LATENCY + 1)) && (4'(openers_left) <= vectors_left + 4'(vector_done));
  assign read_ahead = !next_valid && (4'(openers_left) > vectors_left);
  assign read_issue = running && !read_pending && (fetch_prb != 8'(PRBS)) && !clear && (read_in_time || read_ahead);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_request <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_request <= read_issue;
      if (read_issue) begin
        read_pending <= 1'b1;
      end else if (read_valid) begin
        read_pending <= 1'b0;
      end
    end
    read_prb <= fetch_prb;
    read_half <= drained_position.symbol[0];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_prb <= '0;
    end else if (capture) begin
      fetch_prb <= fetch_prb + 1'b1;
    end
  end

endmodule
