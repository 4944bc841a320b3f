// Response queue whose head pointer never wraps, a bad input for the pointer bounds check.
module prbx_response (
  input  logic        clk,
  input  logic        rst,

  input  logic        response_valid,
  input  logic [63:0] response,
  output logic        response_dropped,
  output logic        queue_full_next,

  output logic [63:0] rsp_tdata,
  output logic [7:0]  rsp_tkeep,
  output logic        rsp_tlast,
  output logic        rsp_tvalid,
  input  logic        rsp_tready
);

  // The port register holds the oldest response and seven more wait behind
  // it, so the port is driven straight from flops.
  localparam int WAITING = 7;

  logic [63:0] waiting [WAITING];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  waiting_count;
  logic        queue_full;
  logic        accept;
  logic        port_free;
  logic        take_waiting;
  logic        store_new;

  // FLOW
  // rsp_tready arrives half a period late, so everything that the port
  // register, the pointers and the count load is prepared from flops for
  // both outcomes, and port_free only selects between them at the end.
  logic        has_waiting;
  logic [2:0]  head_next;
  logic [2:0]  tail_next;
  logic [3:0]  count_if_free;
  logic [3:0]  count_if_held;
  logic        store_if_free;
  logic [63:0] data_if_free;

  // A response that finds eight held is dropped, even if one leaves in the
  // same cycle.
  assign queue_full = rsp_tvalid && waiting_count == 4'(WAITING);
  assign accept = response_valid && !queue_full;
  assign has_waiting = waiting_count != '0;
  assign port_free = !rsp_tvalid || rsp_tready;

  assign take_waiting = port_free && has_waiting;
  assign store_if_free = accept && has_waiting;
  assign store_new = port_free ? store_if_free : accept;

  assign head_next = head + 3'd1;
  assign tail_next = (tail == 3'(WAITING - 1)) ? '0 : tail + 3'd1;
  assign count_if_free = waiting_count - 4'(has_waiting) + 4'(store_if_free);
  assign count_if_held = waiting_count + 4'(accept);
  assign data_if_free = has_waiting ? waiting[head] : response;

  // FULL IN THE NEXT CYCLE
  // A response offered in the next cycle is dropped exactly when this is set.
  // A free port sends one response, so only a held port can be full next.
  assign queue_full_next = !port_free && count_if_held == 4'(WAITING);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_dropped <= 1'b0;
    end else begin
      response_dropped <= response_valid && queue_full;
    end
  end

  // WAITING RESPONSES
  always_ff @(posedge clk) begin
    if (store_new) begin
      waiting[tail] <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      waiting_count <= '0;
    end else begin
      if (take_waiting) begin
        head <= head_next;
      end
      if (store_new) begin
        tail <= tail_next;
      end
      waiting_count <= port_free ? count_if_free : count_if_held;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_tvalid <= 1'b0;
    end else if (port_free) begin
      rsp_tvalid <= has_waiting || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      rsp_tdata <= data_if_free;
    end
  end

  // Every response is one whole beat.
  assign rsp_tkeep = 8'hFF;
  assign rsp_tlast = 1'b1;

endmodule
