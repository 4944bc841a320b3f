// Testbench of the reader alone: read, vector and push order at its own ports.
`timescale 1ns / 1ps

module prbx_reader_tb;
  import prbx_pkg::*;

  localparam int DRAINS = 64;
  localparam int ITEMS = 4 * PRBS;
  localparam int REQUESTS = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.47 clk = ~clk;

  // DUT
  logic              strobe = 1'b0;
  logic              position_valid = 1'b0;
  position_t         position = '0;
  logic              drain_start;
  logic              strobe_dropped;
  logic              drain_running;
  logic              drain_done;
  position_t         drained_position;
  logic              read_request;
  logic              read_half;
  logic [7:0]        read_prb;
  logic              read_valid = 1'b0;
  logic [3:0][255:0] read_word;
  logic [3:0]        read_present;
  logic              vector_request;
  logic [1:0]        vector_layer;
  logic [7:0]        vector_beam;
  logic              vector_done = 1'b0;
  logic              iq_push;
  iq_item_t          iq_item;
  logic              iq_full = 1'b0;

  prbx_reader #(.REQUESTS(REQUESTS)) u_reader (
    .clk              (clk),
    .rst              (rst),
    .crossing_rst     (1'b0),
    .strobe           (strobe),
    .position_valid   (position_valid),
    .position         (position),
    .drain_start      (drain_start),
    .strobe_dropped   (strobe_dropped),
    .drain_running    (drain_running),
    .drain_done       (drain_done),
    .drained_position (drained_position),
    .read_request     (read_request),
    .read_half        (read_half),
    .read_prb         (read_prb),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_present     (read_present),
    .vector_request   (vector_request),
    .vector_layer     (vector_layer),
    .vector_beam      (vector_beam),
    .vector_done      (vector_done),
    .iq_push          (iq_push),
    .iq_item          (iq_item),
    .iq_full          (iq_full)
  );

  // GATHER READ PORT
  // Words and presence bits two cycles after the request, and the presence bits cleared by the read.
  logic [255:0]      buffer_word [2][4][PRBS];
  logic              buffer_present [2][4][PRBS];
  logic              stage_valid = 1'b0;
  logic [3:0][255:0] stage_word;
  logic [3:0]        stage_present;

  always @(posedge clk) begin
    stage_valid <= read_request;
    if (read_request) begin
      for (int layer = 0; layer < 4; layer++) begin
        stage_word[layer] <= buffer_word[read_half][layer][read_prb];
        stage_present[layer] <= buffer_present[read_half][layer][read_prb];
        buffer_present[read_half][layer][read_prb] = 1'b0;
      end
    end
    read_valid <= stage_valid;
    read_word <= stage_valid ? stage_word : 'x;
    read_present <= stage_valid ? stage_present : 'x;
  end

  // WEIGHT LOADER
  // Vectors are pushed in request order after 3 to 10 cycles. Stretches of held cycles stand for weight
  // writes that take the table port first.
  int  vector_due [$];
  int  cycle = 0;
  int  loader_held = 0;
  int  hold_percent = 0;

  always @(posedge clk) begin
    cycle++;
    if (vector_request) vector_due.push_back(cycle + $urandom_range(3, 10));
    if (loader_held > 0) begin
      loader_held--;
    end else if ($urandom_range(99) < hold_percent) begin
      loader_held = $urandom_range(1, 24);
    end
    if (vector_due.size() != 0 && vector_due[0] <= cycle && loader_held == 0) begin
      void'(vector_due.pop_front());
      vector_done <= 1'b1;
    end else begin
      vector_done <= 1'b0;
    end
  end

  // IQ FIFO FULL FLAG
  // 0: never full, 1: random, 2: bursts of up to 12 cycles, 3: mostly full
  int full_mode = 0;
  int full_left = 0;

  always @(posedge clk) begin
    case (full_mode)
      0: iq_full <= 1'b0;
      1: iq_full <= ($urandom_range(1) == 1);
      2: begin
        if (full_left > 0) begin
          full_left--;
        end else begin
          iq_full <= !iq_full;
          full_left = iq_full ? $urandom_range(0, 7) : $urandom_range(0, 11);
        end
      end
      default: iq_full <= ($urandom_range(99) < 80);
    endcase
  end

  // EXPECTED DRAIN
  typedef struct {
    logic [1:0]          layer;
    logic                zero;
    logic                opens;
    logic [PRB_BITS-1:0] prb;
    logic [7:0]          beam;
  } item_t;

  item_t expected [ITEMS];
  int    opener_item [$];                    // item index of each opener, in item order
  int    openers_through [PRBS];             // openers in PRBs 0 to n
  int    drain_half;

  task automatic expect_drain(input int half);
    logic [ENTRY_BITS-1:0] previous [4];
    int openers;
    for (int layer = 0; layer < 4; layer++) previous[layer] = NO_ENTRY;
    opener_item.delete();
    openers = 0;
    for (int prb = 0; prb < PRBS; prb++) begin
      for (int layer = 0; layer < 4; layer++) begin
        item_t item;
        logic [255:0] word;
        word = buffer_word[half][layer][prb];
        item.layer = 2'(layer);
        item.zero = !buffer_present[half][layer][prb];
        item.opens = !item.zero && (word[230:224] != previous[layer]);
        item.prb = word[PRB_BITS-1:0];
        item.beam = word[238:231];
        if (!item.zero) previous[layer] = word[230:224];
        if (item.opens) begin
          opener_item.push_back(4 * prb + layer);
          openers++;
        end
        expected[4 * prb + layer] = item;
      end
      openers_through[prb] = openers;
    end
  endtask

  // PORT CHECKS
  // A read of PRB m while every item of PRB m - 1 is still held can only be the early read for flags, which
  // is allowed while an opener of PRB m - 1 waits for its vector. The vector count is taken before the
  // cycle of the read's issue, so a vector that arrives in that cycle still leaves its opener waiting. A PRB
  // read again is read for its words, which needs every opener of PRB m - 1 to have its vector, counting one
  // that arrives in the cycle of the issue.
  int errors = 0;
  int pushed = 0;
  int openers_pushed = 0;
  int vectors_requested = 0;
  int vectors_done = 0;
  int vectors_done_before = 0;
  int early_read [PRBS];
  int read_count [PRBS];
  int reads = 0;
  int early_reads = 0;
  int held_reads = 0;
  int drains = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $error("prbx_reader_tb: %s at %0t ps", text, $realtime);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // Read issued in the previous cycle
      if (read_request) begin
        int prb;
        int held;
        prb = int'(read_prb);
        reads++;
        if (prb >= PRBS || read_half != drain_half[0]) begin
          fail($sformatf("read of PRB %0d in half %0d", prb, read_half));
        end else if (prb > 0) begin
          held = 4 * prb - pushed;
          if (held >= 4) begin
            early_reads++;
            early_read[prb]++;
            if (held > 4) begin
              fail($sformatf("PRB %0d read while %0d items before it were still to leave", prb, held));
            end else if (openers_through[prb - 1] <= vectors_done_before) begin
              fail($sformatf("PRB %0d read before any item of PRB %0d had left, with every opener's vector pushed (%0d openers, %0d vectors)",
                prb, prb - 1, openers_through[prb - 1], vectors_done_before));
            end else if (early_read[prb] > 1) begin
              fail($sformatf("PRB %0d read early twice", prb));
            end
            if (iq_full) held_reads++;
          end else if (read_count[prb] > 0 && openers_through[prb - 1] > vectors_done) begin
            fail($sformatf("PRB %0d read again for its words while an opener of PRB %0d waited (%0d openers, %0d vectors)",
              prb, prb - 1, openers_through[prb - 1], vectors_done));
          end
        end
        if (prb < PRBS) read_count[prb]++;
      end
      vectors_done_before = vectors_done;
      if (vector_done) vectors_done++;

      // Vector requests in opener order, at most REQUESTS outstanding
      if (vector_request) begin
        if (vectors_requested >= opener_item.size()) begin
          fail($sformatf("vector request %0d with %0d openers in the drain", vectors_requested, opener_item.size()));
        end else if (vector_layer !== expected[opener_item[vectors_requested]].layer
                     || vector_beam !== expected[opener_item[vectors_requested]].beam) begin
          fail($sformatf("vector request %0d for layer %0d beam %0d, expected layer %0d beam %0d", vectors_requested,
            vector_layer, vector_beam, expected[opener_item[vectors_requested]].layer,
            expected[opener_item[vectors_requested]].beam));
        end
        vectors_requested++;
        if (vectors_requested - vectors_done > REQUESTS) begin
          fail($sformatf("%0d vector requests outstanding", vectors_requested - vectors_done));
        end
      end

      // Items in order, an opener only after its vector
      if (iq_push) begin
        if (iq_full) fail("push while the IQ FIFO is full");
        if (pushed >= ITEMS) begin
          fail("push after the last item of the drain");
        end else begin
          item_t item;
          item = expected[pushed];
          if (iq_item.layer !== item.layer || iq_item.zero !== item.zero || iq_item.opens !== item.opens
              || iq_item.last !== (pushed == ITEMS - 1) || (!item.zero && iq_item.prb !== item.prb)) begin
            fail($sformatf("item %0d (PRB %0d layer %0d): zero %b opens %b last %b, expected zero %b opens %b%s",
              pushed, pushed / 4, item.layer, iq_item.zero, iq_item.opens, iq_item.last, item.zero, item.opens,
              (!item.zero && iq_item.prb !== item.prb) ? ", data differs" : ""));
          end
          if (item.opens) begin
            openers_pushed++;
            if (openers_pushed > vectors_done) begin
              fail($sformatf("opening item %0d pushed with %0d vectors for %0d openers", pushed, vectors_done,
                openers_pushed));
            end
          end
        end
        pushed++;
      end

      if (drain_done) begin
        drains++;
        if (pushed != ITEMS) fail($sformatf("drain %0d ended after %0d items", drains, pushed));
      end
    end
  end

  // STIMULUS
  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  task automatic place_section(input int half, input int layer, input int start, input int count, input int entry);
    for (int prb = start; prb < start + count && prb < PRBS; prb++) begin
      logic [255:0] word;
      word = random_word();
      word[230:224] = ENTRY_BITS'(entry);
      word[238:231] = 8'($urandom_range(255));
      buffer_word[half][layer][prb] = word;
      buffer_present[half][layer][prb] = 1'b1;
    end
  endtask

  // 0: one section a layer, 1: every PRB opens, 2: sections of 1 to 6 PRBs with gaps, 3: sections of 2 PRBs
  // staggered between the layers, 4: a few sections of up to 40 PRBs
  task automatic fill_half(input int half, input int pattern);
    for (int layer = 0; layer < 4; layer++) begin
      for (int prb = 0; prb < PRBS; prb++) begin
        buffer_word[half][layer][prb] = random_word();
        buffer_present[half][layer][prb] = 1'b0;
      end
    end
    for (int layer = 0; layer < 4; layer++) begin
      case (pattern)
        0: place_section(half, layer, 0, PRBS, $urandom_range(47));
        1: for (int prb = 0; prb < PRBS; prb++) place_section(half, layer, prb, 1, prb % 2);
        2: begin
          int prb;
          prb = $urandom_range(3);
          while (prb < PRBS) begin
            int count;
            count = $urandom_range(1, 6);
            place_section(half, layer, prb, count, $urandom_range(47));
            prb += count + $urandom_range(3);
          end
        end
        3: for (int prb = -layer % 2; prb < PRBS; prb += 2) begin
          if (prb < 0) place_section(half, layer, 0, 1, 40);
          else place_section(half, layer, prb, 2, (prb / 2) % 2);
        end
        default: for (int section = 0; section < 3; section++) begin
          place_section(half, layer, $urandom_range(PRBS - 1), $urandom_range(1, 40), $urandom_range(47));
        end
      endcase
    end
  endtask

  initial begin
    void'($urandom(11));
    repeat (5) @(negedge clk);
    rst = 1'b0;
    position_valid = 1'b1;
    repeat (2) @(negedge clk);

    for (int drain = 0; drain < DRAINS; drain++) begin
      drain_half = int'(position.symbol[0]);
      fill_half(drain_half, drain % 5);
      full_mode = (drain / 5) % 4;
      hold_percent = (drain / 20) % 2 == 0 ? 0 : 10;
      expect_drain(drain_half);
      pushed = 0;
      openers_pushed = 0;
      vectors_requested = 0;
      vectors_done = 0;
      vectors_done_before = 0;
      foreach (early_read[prb]) early_read[prb] = 0;
      foreach (read_count[prb]) read_count[prb] = 0;

      strobe = 1'b1;
      @(negedge clk);
      strobe = 1'b0;
      for (int wait_cycles = 0; !drain_done; wait_cycles++) begin
        if (wait_cycles > 40 * ITEMS) begin
          fail($sformatf("drain %0d did not end, %0d items pushed", drain, pushed));
          break;
        end
        @(negedge clk);
      end
      full_mode = 0;
      repeat (4) @(negedge clk);
      position.symbol = (position.symbol == 4'd13) ? 4'd0 : position.symbol + 1'b1;
    end

    $display("prbx_reader_tb: %0d drains, %0d reads, %0d early reads, %0d of them with the IQ FIFO full",
      drains, reads, early_reads, held_reads);
    if (errors == 0 && drains == DRAINS && held_reads > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("prbx_reader_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
