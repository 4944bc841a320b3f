--- a/rtl/prbx.sv
+++ b/rtl/prbx.sv
@@ -150,6 +150,7 @@
   logic      response_valid;
   logic [63:0] response_data;
   logic      response_dropped;
+  logic      queue_full_next;
 
   prbx_regs u_regs (
     .clk               (core_clock),
@@ -166,6 +167,7 @@
     .cplane_late       (cplane_late),
     .strobe_dropped    (strobe_dropped),
     .response_dropped  (response_dropped),
+    .queue_full_next   (queue_full_next),
     .drain_start       (drain_start),
     .drain_running     (drain_running),
     .position_valid    (position_valid),
@@ -182,6 +184,7 @@
     .response_valid   (response_valid),
     .response         (response_data),
     .response_dropped (response_dropped),
+    .queue_full_next  (queue_full_next),
     .rsp_tdata        (rsp_tdata),
     .rsp_tkeep        (rsp_tkeep),
     .rsp_tlast        (rsp_tlast),
--- a/rtl/prbx_regs.sv
+++ b/rtl/prbx_regs.sv
@@ -28,6 +28,7 @@
   input  logic        malformed,
   input  logic        strobe_dropped,
   input  logic        response_dropped,
+  input  logic        queue_full_next,
 
   // Responses
   output logic        response_valid,
@@ -135,8 +136,13 @@
   // COUNTERS
   // Order as in the register map: UPLANE_NO_MATCH, UPLANE_RANGE, UPLANE_WINDOW,
   // UPLANE_UNALIGNED, CPLANE_FULL, CPLANE_LATE, MALFORMED, RSP_DROPPED,
-  // STROBE_DROPPED. A clearing write and an increment in one cycle leave the
-  // increment.
+  // STROBE_DROPPED. A clear and an increment in one cycle leave the increment.
+  // A read clears only when the queue will take its response, because a
+  // dropped response would lose the value.
+  logic        counter_clear;
+
+  assign counter_clear = is_write || (is_read && !queue_full_next);
+
   logic [1:0]  counter_step [COUNTERS];
   logic [15:0] counter [COUNTERS];
   logic [16:0] counter_sum [COUNTERS];
@@ -153,7 +159,7 @@
 
   always_comb begin
     for (int c = 0; c < COUNTERS; c++) begin
-      if (is_write && counter_selected[c]) begin
+      if (counter_clear && counter_selected[c]) begin
         counter_sum[c] = {15'd0, counter_step[c]};
       end else begin
         counter_sum[c] = {1'b0, counter[c]} + {15'd0, counter_step[c]};
--- a/rtl/prbx_response.sv
+++ b/rtl/prbx_response.sv
@@ -6,6 +6,7 @@
   input  logic        response_valid,
   input  logic [63:0] response,
   output logic        response_dropped,
+  output logic        queue_full_next,
 
   output logic [63:0] rsp_tdata,
   output logic [7:0]  rsp_tkeep,
@@ -57,6 +58,11 @@
   assign count_if_held = waiting_count + 4'(accept);
   assign data_if_free = has_waiting ? waiting[head] : response;
 
+  // FULL IN THE NEXT CYCLE
+  // A response offered in the next cycle is dropped exactly when this is set.
+  // A free port sends one response, so only a held port can be full next.
+  assign queue_full_next = !port_free && count_if_held == 4'(WAITING);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       response_dropped <= 1'b0;
