// Crossing reset handshake between core_clk and bf_clk, so that a reset of either domain empties both sides together.
module prbx_crossing_reset #(
  // Core cycles that cover the return of an acknowledge after hold falls,
  // 4 bf_clk and 3 core_clk cycles or 10.96 ns.
  parameter int ECHO_CYCLES = 12,
  // Core cycles that hold stays up after a long reset ends
  parameter int HOLD_EXTEND_CYCLES = 16,
  // Bf cycles that a bf reset's request stays up after the reset ends
  parameter int BF_EXTEND_CYCLES = 8
) (
  // CORE_CLK SIDE
  input  logic core_clk,
  input  logic core_rst,
  output logic core_crossing_rst,
  output logic core_pointer_clear,

  // BF_CLK SIDE
  input  logic bf_clk,
  input  logic bf_rst,
  output logic bf_crossing_rst,
  output logic bf_pointer_clear
);

  // The core side holds the crossing in reset with hold, and the bf side
  // answers every change of hold with its acknowledge in a four-phase
  // handshake. A bf reset asks the core side to raise hold. Pointers clear
  // only while hold and its acknowledge are both 1, and hold falls only after
  // both resets have ended, so each side finds the other's pointer settled at
  // 0 when it leaves.

  localparam int HOLD_EXTEND_BITS = $clog2(HOLD_EXTEND_CYCLES + 1);
  localparam int BF_EXTEND_BITS = $clog2(BF_EXTEND_CYCLES + 1);

  logic hold;
  logic pending;
  logic [2:0] held;
  logic [ECHO_CYCLES-1:0] reset_history;
  logic reset_long;
  logic [HOLD_EXTEND_BITS-1:0] hold_extend;
  logic acknowledge_seen;
  logic bf_request_seen;
  logic release_hold;

  logic hold_seen;
  logic bf_request;
  logic acknowledge;
  logic [BF_EXTEND_BITS-1:0] bf_extend;

  // CORE SIDE
  prbx_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (core_clk),
    .d   ({acknowledge, bf_request}),
    .q   ({acknowledge_seen, bf_request_seen})
  );

  // After ECHO_CYCLES of reset with hold low, every acknowledge of an earlier
  // hold has returned and fallen, so hold may rise without looking at it. In
  // operation this adds nothing, but it gives the handshake a known state at
  // power-up, where hold and its acknowledge start unknown together.
  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[ECHO_CYCLES-2:0], core_rst};
  end

  assign reset_long = &reset_history;

  always_ff @(posedge core_clk) begin
    pending <= core_rst | (pending & ~hold);
  end

  // Hold falls three cycles after its acknowledge arrived, so the cleared
  // write pointer leaves two core cycles ahead of the fall of hold and is
  // never sampled after it.
  always_ff @(posedge core_clk) begin
    held <= {held[1:0], hold & acknowledge_seen};
  end

  // A reset long enough to raise reset_long, as every power-up is, keeps hold
  // up for HOLD_EXTEND_CYCLES after it ends. At the shortest power-up the core
  // reset ends before the acknowledge of that hold has come back, and until
  // then acknowledge_seen, held and bf_request_seen may still hold their
  // unknown start.
  always_ff @(posedge core_clk) begin
    hold_extend <= reset_long ? HOLD_EXTEND_BITS'(HOLD_EXTEND_CYCLES)
                              : hold_extend - HOLD_EXTEND_BITS'(hold_extend != '0);
  end

  assign release_hold = hold & acknowledge_seen & (&held) & ~core_rst & ~bf_request_seen & (hold_extend == '0);

  always_ff @(posedge core_clk) begin
    hold <= (hold & ~release_hold)
          | reset_long
          | (~hold & ~acknowledge_seen & (core_rst | pending | bf_request_seen));
  end

  always_ff @(posedge core_clk) begin
    core_crossing_rst <= core_rst | pending | hold | acknowledge_seen | bf_request_seen;
    core_pointer_clear <= hold & acknowledge_seen;
  end

  // BF SIDE
  prbx_sync #(
    .WIDTH (1)
  ) u_bf_sync (
    .clk (bf_clk),
    .d   (hold),
    .q   (hold_seen)
  );

  // request extension
  always_ff @(posedge bf_clk) begin
    bf_extend <= bf_rst ? BF_EXTEND_BITS'(BF_EXTEND_CYCLES)
                        : bf_extend - BF_EXTEND_BITS'(bf_extend != '0);
  end

  // A bf reset keeps its request until it has seen hold, so even a short one
  // keeps the bf side in reset until hold has risen and fallen. The request
  // also stays up BF_EXTEND_CYCLES after the reset, because at the shortest
  // power-up the reset ends before hold has been raised, and bf_request would
  // keep its unknown start until hold is seen.
  always_ff @(posedge bf_clk) begin
    bf_request <= bf_rst | (bf_extend != '0) | (bf_request & ~hold_seen);
    acknowledge <= hold_seen;
  end

  always_ff @(posedge bf_clk) begin
    bf_crossing_rst <= bf_rst | bf_request | acknowledge | hold_seen;
    bf_pointer_clear <= hold_seen & acknowledge;
  end

endmodule
