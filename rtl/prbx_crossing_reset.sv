// Crossing reset handshake between core_clk and bf_clk, so that a reset of either domain empties both sides together.
module prbx_crossing_reset #(
  // Core cycles that cover the return of an acknowledge after hold falls,
  // 4 bf_clk and 3 core_clk cycles or 10.96 ns.
  parameter int ECHO_CYCLES = 12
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

  logic hold;
  logic pending;
  logic [2:0] held;
  logic [ECHO_CYCLES-1:0] reset_history;
  logic reset_long;
  logic acknowledge_seen;
  logic bf_request_seen;
  logic release_hold;

  logic hold_seen;
  logic bf_request;
  logic acknowledge;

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

  assign release_hold = hold & acknowledge_seen & (&held) & ~core_rst & ~bf_request_seen;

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

  // A bf reset keeps its request until it has seen hold, so even a short one
  // keeps the bf side in reset until hold has risen and fallen.
  always_ff @(posedge bf_clk) begin
    bf_request <= bf_rst | (bf_request & ~hold_seen);
    acknowledge <= hold_seen;
  end

  always_ff @(posedge bf_clk) begin
    bf_crossing_rst <= bf_rst | bf_request | acknowledge | hold_seen;
    bf_pointer_clear <= hold_seen & acknowledge;
  end

endmodule
