module prbx_queue_bounds #(
  parameter int WORDS = 1,
  parameter string NAME = "queue"
) (
  input logic       clk,
  input logic       rst,
  input logic [7:0] read_pointer,
  input logic [7:0] write_pointer
);

  always @(posedge clk) begin
    if (rst === 1'b0 && read_pointer >= 8'(WORDS)) begin
      $display("BENCH FAIL [bounds] %0t ps: %m reads %s word %0d of %0d", $time, NAME, read_pointer, WORDS);
      $error("read past the end of %s", NAME);
    end
    if (rst === 1'b0 && write_pointer >= 8'(WORDS)) begin
      $display("BENCH FAIL [bounds] %0t ps: %m writes %s word %0d of %0d", $time, NAME, write_pointer, WORDS);
      $error("write past the end of %s", NAME);
    end
  end

endmodule

// BINDINGS
// Both queues read an array through a pointer wider than its index. The checks are bound to the RTL
// modules, which a flat netlist does not instantiate, so they act in RTL runs only and need no define.
bind prbx_response prbx_queue_bounds #(
  .WORDS (WAITING),
  .NAME  ("the response queue")
) u_bounds (
  .clk           (clk),
  .rst           (rst),
  .read_pointer  (8'(head)),
  .write_pointer (8'(tail))
);

bind prbx_section_table prbx_queue_bounds #(
  .WORDS (QUEUE),
  .NAME  ("the insert queue")
) u_bounds (
  .clk           (clk),
  .rst           (rst),
  .read_pointer  (8'(queue_read_q)),
  .write_pointer (8'(queue_write_q))
);
