// Testbench of the registers and the response queue, with every command answered in order.
`timescale 1ps/1ps

module prbx_regs_tb;
  import prbx_pkg::*;

  localparam int PERIOD = 941;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic crossing_rst = 1'b0;
  int errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  task automatic fail(string message);
    $display("%0t ps ERROR %s", $realtime, message);
    errors++;
  endtask

  // DEVICES
  logic        command_valid = 1'b0;
  command_t    command = '0;
  logic        drain_start = 1'b0;
  logic        drain_running = 1'b0;
  logic        position_valid;
  position_t   position;
  position_t   next_position;
  logic        buffer_clear;
  logic        uplane_no_match = 1'b0;
  logic [1:0]  cplane_late = 2'd0;
  logic        response_dropped;
  logic        response_valid;
  logic [63:0] response;
  logic [63:0] rsp_tdata;
  logic [7:0]  rsp_tkeep;
  logic        rsp_tlast;
  logic        rsp_tvalid;
  logic        rsp_tready = 1'b1;

  prbx_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .crossing_rst     (crossing_rst),
    .command_valid    (command_valid),
    .command          (command),
    .drain_start      (drain_start),
    .drain_running    (drain_running),
    .position_valid   (position_valid),
    .position         (position),
    .next_position    (next_position),
    .buffer_clear     (buffer_clear),
    .uplane_no_match  (uplane_no_match),
    .uplane_range     (1'b0),
    .uplane_window    (1'b0),
    .uplane_unaligned (1'b0),
    .cplane_full      (2'd0),
    .cplane_late      (cplane_late),
    .malformed        (1'b0),
    .strobe_dropped   (1'b0),
    .response_dropped (response_dropped),
    .response_valid   (response_valid),
    .response         (response)
  );

  prbx_response u_response (
    .clk              (clk),
    .rst              (rst),
    .response_valid   (response_valid),
    .response         (response),
    .response_dropped (response_dropped),
    .rsp_tdata        (rsp_tdata),
    .rsp_tkeep        (rsp_tkeep),
    .rsp_tlast        (rsp_tlast),
    .rsp_tvalid       (rsp_tvalid),
    .rsp_tready       (rsp_tready)
  );

  // EXPECTED RESPONSES
  logic [63:0] expected [$];
  int received = 0;

  always @(posedge clk) begin
    if (!rst && rsp_tvalid && rsp_tready) begin
      received++;
      if (rsp_tkeep != 8'hFF || !rsp_tlast) begin
        fail("tkeep or tlast wrong");
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected response %h", rsp_tdata));
      end else begin
        if (rsp_tdata !== expected[0]) begin
          fail($sformatf("response %h, expected %h", rsp_tdata, expected[0]));
        end
        void'(expected.pop_front());
      end
    end
  end

  task automatic issue(logic [7:0] opcode, logic [7:0] tag, logic [15:0] address, logic [31:0] data,
                       logic [31:0] read_value, bit answered = 1);
    @(negedge clk);
    command_valid = 1'b1;
    command.opcode = opcode;
    command.tag = tag;
    command.address = address;
    command.data = data;
    @(negedge clk);
    command_valid = 1'b0;
    if (answered) begin
      case (opcode)
        8'h01, 8'h03: expected.push_back({32'd0, address, tag, opcode | 8'h80});
        8'h02: expected.push_back({read_value, address, tag, 8'h82});
        default: expected.push_back({32'd0, address, tag, 8'hFF});
      endcase
    end
  endtask

  task automatic wait_responses();
    repeat (12) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d responses missing", expected.size()));
      expected.delete();
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    if (position_valid || rsp_tvalid) begin
      fail("state after reset");
    end

    // Identity, unknown address, unknown opcode, weight write
    issue(8'h02, 8'h11, 16'h0000, 0, 32'h5052_4258);
    issue(8'h02, 8'h12, 16'h0040, 0, 0);
    issue(8'h7E, 8'h13, 16'h0004, 32'h1234, 0);
    issue(8'h03, 8'h14, 16'h00A5, 0, 0);
    wait_responses();

    // SYMBOL: illegal writes leave it, a legal one sets it and clears the buffers once
    issue(8'h01, 8'h20, 16'h0004, 32'h0000_000E, 0);
    issue(8'h01, 8'h21, 16'h0004, 32'h0000_0020, 0);
    issue(8'h01, 8'h22, 16'h0004, 32'h0000_0280, 0);
    if (position_valid) begin
      fail("illegal SYMBOL write took effect");
    end
    issue(8'h01, 8'h23, 16'h0004, 32'h0000_024D, 0);
    if (!position_valid || position.slot != 6'h24 || position.symbol != 4'd13) begin
      fail("legal SYMBOL write did not take effect");
    end
    if (next_position.slot != 6'h25 || next_position.symbol != 4'd0) begin
      fail($sformatf("next position %h.%h", next_position.slot, next_position.symbol));
    end
    issue(8'h02, 8'h24, 16'h0004, 0, 32'h8000_024D);
    @(negedge clk) drain_start = 1'b1;
    @(negedge clk) drain_start = 1'b0;
    if (position.slot != 6'h25 || position.symbol != 4'd0) begin
      fail("drain start did not advance SYMBOL");
    end
    // The last position of a frame wraps to the first.
    issue(8'h01, 8'h25, 16'h0004, 32'h0000_025D, 0);
    if (next_position.slot != 6'h00 || next_position.symbol != 4'd0) begin
      fail("position after subframe 9 slot 1 symbol 13 does not wrap");
    end
    crossing_rst = 1'b1;
    @(negedge clk);
    if (position_valid || !buffer_clear) begin
      fail("crossing reset keeps SYMBOL valid or the buffers");
    end
    crossing_rst = 1'b0;
    wait_responses();

    // Counters: steps of two, saturation, clear with a coincident increment
    cplane_late = 2'd2;
    repeat (40000) @(negedge clk);
    cplane_late = 2'd0;
    issue(8'h02, 8'h30, 16'h0024, 0, 32'h0000_FFFF);
    uplane_no_match = 1'b1;
    repeat (5) @(negedge clk);
    issue(8'h01, 8'h31, 16'h0010, 32'hDEAD, 0);
    uplane_no_match = 1'b0;
    issue(8'h02, 8'h32, 16'h0010, 0, 32'd1);
    wait_responses();

    // Response queue: eight held while the port stalls, the ninth is dropped and counted
    rsp_tready = 1'b0;
    for (int n = 0; n < 9; n++) begin
      issue(8'h02, 8'h40 + 8'(n), 16'h0000, 0, 32'h5052_4258, n < 8);
    end
    repeat (3) @(negedge clk);
    rsp_tready = 1'b1;
    wait_responses();
    issue(8'h02, 8'h50, 16'h002C, 0, 32'd1);
    wait_responses();

    // Back-to-back commands with a random ready
    fork
      begin
        for (int n = 0; n < 200; n++) begin
          issue(8'h02, 8'(n), 16'h0008, 0, 32'd0);
        end
      end
      begin
        repeat (600) begin
          @(negedge clk) rsp_tready = ($urandom_range(0, 3) != 0);
        end
      end
    join_any
    disable fork;
    rsp_tready = 1'b1;
    wait_responses();

    // A core reset empties the queue.
    rsp_tready = 1'b0;
    issue(8'h02, 8'h60, 16'h0000, 0, 0, 0);
    @(negedge clk) rst = 1'b1;
    @(negedge clk) rst = 1'b0;
    if (rsp_tvalid) begin
      fail("response left after reset");
    end
    rsp_tready = 1'b1;

    $display("prbx_regs_tb: %0d responses checked", received);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
