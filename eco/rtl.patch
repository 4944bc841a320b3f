--- a/rtl/prbx.sv
+++ b/rtl/prbx.sv
@@ -160,9 +160,7 @@
   logic      response_valid;
   logic [63:0] response_data;
   logic      response_dropped;
-`ifdef PRBX_CLEAR_ON_READ
   logic      queue_full_next;
-`endif
 
   prbx_regs u_regs (
     .clk               (core_clock),
@@ -179,9 +177,7 @@
     .cplane_late       (cplane_late),
     .strobe_dropped    (strobe_dropped),
     .response_dropped  (response_dropped),
-`ifdef PRBX_CLEAR_ON_READ
     .queue_full_next   (queue_full_next),
-`endif
     .drain_start       (drain_start),
     .drain_running     (drain_running),
     .position_valid    (position_valid),
@@ -198,9 +194,7 @@
     .response_valid   (response_valid),
     .response         (response_data),
     .response_dropped (response_dropped),
-`ifdef PRBX_CLEAR_ON_READ
     .queue_full_next  (queue_full_next),
-`endif
     .rsp_tdata        (rsp_tdata),
     .rsp_tkeep        (rsp_tkeep),
     .rsp_tlast        (rsp_tlast),
--- a/rtl/prbx_regs.sv
+++ b/rtl/prbx_regs.sv
@@ -28,9 +28,7 @@
   input  logic        malformed,
   input  logic        strobe_dropped,
   input  logic        response_dropped,
-`ifdef PRBX_CLEAR_ON_READ
   input  logic        queue_full_next,
-`endif
 
   // Responses
   output logic        response_valid,
@@ -140,7 +138,6 @@
   // UPLANE_UNALIGNED, CPLANE_FULL, CPLANE_LATE, MALFORMED, RSP_DROPPED,
   // STROBE_DROPPED. A clearing write and an increment in one cycle leave the
   // increment.
-`ifdef PRBX_CLEAR_ON_READ
   // From release 1.2.1 (and in prbx96) a read clears too, but only when the
   // queue will take its response, because a dropped response would lose the
   // value (PRBX interface, Counters).
@@ -148,7 +145,6 @@
 
   assign counter_clear = is_write || (is_read && !queue_full_next);
 
-`endif
   logic [1:0]  counter_step [COUNTERS];
   logic [15:0] counter [COUNTERS];
   logic [16:0] counter_sum [COUNTERS];
@@ -165,11 +161,7 @@
 
   always_comb begin
     for (int c = 0; c < COUNTERS; c++) begin
-`ifdef PRBX_CLEAR_ON_READ
       if (counter_clear && counter_selected[c]) begin
-`else
-      if (is_write && counter_selected[c]) begin
-`endif
         counter_sum[c] = {15'd0, counter_step[c]};
       end else begin
         counter_sum[c] = {1'b0, counter[c]} + {15'd0, counter_step[c]};
--- a/rtl/prbx_response.sv
+++ b/rtl/prbx_response.sv
@@ -6,9 +6,7 @@
   input  logic        response_valid,
   input  logic [63:0] response,
   output logic        response_dropped,
-`ifdef PRBX_CLEAR_ON_READ
   output logic        queue_full_next,
-`endif
 
   output logic [63:0] rsp_tdata,
   output logic [7:0]  rsp_tkeep,
@@ -60,12 +58,10 @@
   assign count_if_held = waiting_count + 4'(accept);
   assign data_if_free = has_waiting ? waiting[head] : response;
 
-`ifdef PRBX_CLEAR_ON_READ
   // FULL IN THE NEXT CYCLE
   // A response offered in the next cycle is dropped exactly when this is set.
   // A free port sends one response, so only a held port can be full next.
   assign queue_full_next = !port_free && count_if_held == 4'(WAITING);
-`endif
 
   always_ff @(posedge clk) begin
     if (rst) begin
