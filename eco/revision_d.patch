--- a/rtl/eme_packet_decoder.sv
+++ b/rtl/eme_packet_decoder.sv
@@ -18,6 +18,8 @@
   output logic [255:0] beat_data,
   output logic [6:0]   round_slot,
 
+  output logic         decoder_busy,
+
   output logic         top_status_request,
   output logic         core_reset_clear,
   output logic         count_bad_packet,
@@ -296,4 +298,8 @@
 
   assign round_slot = slot;
 
+  // A packet waits in the FIFO, or a round is between its header and its commit. The FIFO's own flag is taken
+  // without the running gate, which the state reset drops between core edges.
+  assign decoder_busy = fifo_read_valid || state == WAIT || state == PAYLOAD || state == COMMIT;
+
 endmodule
--- a/rtl/eme_sample_control.sv
+++ b/rtl/eme_sample_control.sv
@@ -16,6 +16,7 @@
   input  logic [7:0] oldest_mask,
   input  logic       oldest_delivered,
   input  logic       commit_arrived,
+  input  logic       round_pending,
   output logic       round_taken,
 
   output logic       count_mark_unmatched
@@ -31,12 +32,21 @@
   logic       waiting;
   logic [4:0] since_boundary;
   logic       spacing_done;
+  logic       mark_guard;
+  logic       seen_unmarked;
 
   assign smp_tready = ready && core_running;
   assign transfer = smp_tvalid && smp_tready;
   assign marked = smp_marks != 8'd0;
   assign boundary = transfer && marked && oldest_valid && smp_slot == oldest_slot && spacing_done;
 
+  // While a round is on its way, or committed but its commit has not yet passed lane 7, a beat is taken only after it
+  // was seen unmarked with tready low, so that a mark waits until every lane of its round holds the record. The guard
+  // starts one cycle before the spacing ends.
+  assign mark_guard = (round_pending || oldest_valid) && !(oldest_valid && oldest_delivered)
+    && since_boundary >= SPACING - 5'd1;
+  assign seen_unmarked = smp_tvalid && !smp_tready && !marked;
+
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
       ready <= core_running;
@@ -68,7 +78,7 @@
       end else if (commit_arrived) begin
         waiting <= 1'b0;
       end
-      ready <= !boundary && !(waiting && !commit_arrived);
+      ready <= !boundary && !(waiting && !commit_arrived) && (!mark_guard || seen_unmarked);
     end
   end
 
--- a/rtl/eme_top.sv
+++ b/rtl/eme_top.sv
@@ -108,6 +108,7 @@
   logic [7:0]   credit_available;
   logic         round_room_one;
   logic         round_room_two;
+  logic         decoder_busy;
   logic         top_status_request;
   logic         core_reset_clear;
   logic [5:0]   count_increment;
@@ -128,6 +129,7 @@
     .beat_last          (beat_last),
     .beat_data          (beat_data),
     .round_slot         (round_slot),
+    .decoder_busy       (decoder_busy),
     .top_status_request (top_status_request),
     .core_reset_clear   (core_reset_clear),
     .count_bad_packet   (count_increment[0]),
@@ -183,11 +185,15 @@
   logic       smp_take;
   logic [7:0] smp_bound;
   logic [7:0] smp_marks;
+  logic       round_pending;
 
   for (genvar i = 0; i < 8; i++) begin : g_mark
     assign smp_marks[i] = smp_tdata[32*i+31];
   end
 
+  // a round is pending until the cycle after its commit, when it shows as the oldest committed one
+  assign round_pending = decoder_busy || count_increment[2];
+
   eme_sample_control u_samples (
     .clk_core             (clk_core),
     .core_rst_n           (core_rst_n),
@@ -203,6 +209,7 @@
     .oldest_mask          (oldest_mask),
     .oldest_delivered     (oldest_delivered),
     .commit_arrived       (commit_arrived),
+    .round_pending        (round_pending),
     .round_taken          (round_taken),
     .count_mark_unmatched (count_increment[4])
   );
