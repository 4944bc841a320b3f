// Response queue of eight and the rsp output port.
module prbx_response (
  input  logic        clk,
  input  logic        rst,

  input  logic        response_valid,
  input  logic [63:0] response,
  output logic        response_dropped,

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
  logic        take_new;
  logic        store_new;

  // FLOW
  // A response that finds eight held is dropped, even if one leaves in the
  // same cycle.
  assign queue_full = rsp_tvalid && waiting_count == 4'(WAITING);
  assign accept = response_valid && !queue_full;
  assign port_free = !rsp_tvalid || rsp_tready;
  assign take_waiting = port_free && waiting_count != '0;
  assign take_new = port_free && waiting_count == '0 && accept;
  assign store_new = accept && !take_new;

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
        head <= (head == 3'(WAITING - 1)) ? '0 : head + 3'd1;
      end
      if (store_new) begin
        tail <= (tail == 3'(WAITING - 1)) ? '0 : tail + 3'd1;
      end
      waiting_count <= waiting_count + 4'(store_new) - 4'(take_waiting);
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_tvalid <= 1'b0;
    end else if (port_free) begin
      rsp_tvalid <= take_waiting || take_new;
    end
  end

  always_ff @(posedge clk) begin
    if (take_waiting) begin
      rsp_tdata <= waiting[head];
    end else if (take_new) begin
      rsp_tdata <= response;
    end
  end

  // Every response is one whole beat.
  assign rsp_tkeep = 8'hFF;
  assign rsp_tlast = 1'b1;

endmodule
