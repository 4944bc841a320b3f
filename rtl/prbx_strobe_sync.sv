// Symbol strobe from bf_clk to core_clk through a toggle synchronizer.
module prbx_strobe_sync #(
  parameter int SETTLE = 3                   // core cycles masked after the crossing reset
) (
  input  logic bf_clk,
  input  logic bf_rst,
  input  logic bf_crossing_rst,
  input  logic bf_pointer_clear,
  input  logic sym_strobe,

  input  logic core_clk,
  input  logic core_rst,
  input  logic core_crossing_rst,
  output logic strobe
);

  // BF SIDE
  logic strobe_sample;
  logic strobe_previous;
  logic toggle;

  always_ff @(posedge bf_clk) begin
    strobe_sample <= sym_strobe;
    strobe_previous <= strobe_sample;
  end

  // The toggle clears only while both sides hold the crossing in reset, so the core side is already
  // masking when the change reaches it. Strobes during any reset are lost.
  always_ff @(posedge bf_clk) begin
    if (bf_pointer_clear) begin
      toggle <= 1'b0;
    end else if (strobe_sample && !strobe_previous && !bf_rst && !bf_crossing_rst) begin
      toggle <= !toggle;
    end
  end

  // CORE SIDE
  logic toggle_synced;
  logic toggle_previous;
  logic [$clog2(SETTLE+1)-1:0] settle_count;

  prbx_sync #(.WIDTH(1)) u_toggle_sync (
    .clk (core_clk),
    .d   (toggle),
    .q   (toggle_synced)
  );

  // The edge detector follows the toggle at all times and its pulse is masked during the crossing reset
  // and for SETTLE cycles after it, so a toggle cleared by that reset never looks like a strobe.
  always_ff @(posedge core_clk) begin
    toggle_previous <= toggle_synced;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || core_crossing_rst) begin
      settle_count <= ($clog2(SETTLE+1))'(SETTLE);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || core_crossing_rst) begin
      strobe <= 1'b0;
    end else begin
      strobe <= (toggle_synced != toggle_previous) && (settle_count == '0);
    end
  end

endmodule
