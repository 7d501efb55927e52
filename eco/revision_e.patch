--- a/rtl/eme_packet_decoder.sv
+++ b/rtl/eme_packet_decoder.sv
@@ -1,7 +1,6 @@
 module eme_packet_decoder (
   input  logic         clk_core,
   input  logic         decoder_rst_n,
-  input  logic         core_fifo_running,
 
   input  logic         fifo_read_valid,
   input  logic [257:0] fifo_read_data,
@@ -89,11 +88,13 @@ module eme_packet_decoder (
   logic         header_room;
   logic         round_start;
 
-  assign head_valid = fifo_read_valid && core_fifo_running;
+  // The registered reset gates the head, since the synchronizer output behind it falls between core edges.
+  assign head_valid = fifo_read_valid && decoder_rst_n;
   assign {head_cut, head_last, head_data} = fifo_read_data;
   assign head_kind = head_data[3:0];
   assign head_mask = head_data[11:4];
-  assign head_round = head_kind == PACKET_SWAP && !head_last && head_mask != 8'd0;
+  assign head_round = head_kind == PACKET_SWAP && !head_last && head_mask != 8'd0
+    && head_data[22:16] < 7'(eme_pkg::RESIDENT_WELLS);
 
   // a round being committed in this cycle needs its own place in the queue
   assign header_room = state == COMMIT ? round_room_two : round_room_one;
--- a/rtl/eme_reset_control.sv
+++ b/rtl/eme_reset_control.sv
@@ -4,14 +4,11 @@ module eme_reset_control (
   input  logic       rst_core_n,
   input  logic       rst_state_n,
 
-  output logic       core_running,
-  output logic       core_fifo_running,
   output logic       core_rst_n,
   output logic       core_any_rst_n,
   output logic       lane_rst_n,
   output logic [7:0] model_enable,
 
-  output logic       state_fifo_running,
   output logic       state_rst_n,
   output logic       state_any_rst_n
 );
@@ -50,18 +47,22 @@ module eme_reset_control (
     .q       (state_core_release)
   );
 
-  // one synchronizer per lane at its model pins, so that mdl_valid drops as soon as rst_core_n does
+  // Each lane's model pins get a copy of the lanes' registered reset through two plain stages, so that mdl_valid
+  // changes only at core edges. The lane's own model valid is cleared earlier, and the lanes' reset net already
+  // reaches every lane in time, where the release synchronizer sits at the west end.
   for (genvar i = 0; i < 8; i++) begin : g_model
     eme_sync u_sync (
       .clk     (clk_core),
-      .clear_n (rst_core_n),
-      .d       (1'b1),
+      .clear_n (1'b1),
+      .d       (lane_rst_n),
       .q       (model_enable[i])
     );
   end
 
-  // gates for the ready outputs and FIFO reads
-  assign core_running = core_release;
+  // both resets of each domain
+  logic core_fifo_running;
+  logic state_fifo_running;
+
   assign core_fifo_running = core_release && core_state_release;
   assign state_fifo_running = state_release && state_core_release;
 
--- a/rtl/eme_sample_control.sv
+++ b/rtl/eme_sample_control.sv
@@ -1,7 +1,6 @@
 module eme_sample_control (
   input  logic       clk_core,
   input  logic       core_rst_n,
-  input  logic       core_running,
 
   input  logic       smp_tvalid,
   input  logic [6:0] smp_slot,
@@ -35,7 +34,7 @@ module eme_sample_control (
   logic       mark_guard;
   logic       seen_unmarked;
 
-  assign smp_tready = ready && core_running;
+  assign smp_tready = ready && core_rst_n;
   assign transfer = smp_tvalid && smp_tready;
   assign marked = smp_marks != 8'd0;
   assign boundary = transfer && marked && oldest_valid && smp_slot == oldest_slot && spacing_done;
@@ -49,7 +48,7 @@ module eme_sample_control (
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
-      ready <= core_running;
+      ready <= 1'b1;
       waiting <= 1'b0;
       since_boundary <= SPACING;
       spacing_done <= 1'b1;
--- a/rtl/eme_state_receive.sv
+++ b/rtl/eme_state_receive.sv
@@ -2,7 +2,6 @@ module eme_state_receive (
   input  logic         clk_state,
   input  logic         state_rst_n,
   input  logic         state_any_rst_n,
-  input  logic         state_fifo_running,
 
   input  logic [255:0] st_in_tdata,
   input  logic         st_in_tvalid,
@@ -19,8 +18,8 @@ module eme_state_receive (
   logic in_packet;
   logic dropping;
 
-  // the synchronizer output takes tready down in the same instant as the reset port
-  assign st_in_tready = ready && state_fifo_running;
+  // the registered reset takes tready down at the edge at which the logic behind the port enters reset
+  assign st_in_tready = ready && state_any_rst_n;
   assign transfer = st_in_tvalid && st_in_tready;
 
   // a dropped packet leaves one marker entry, written with its last beat, for the cut counter
@@ -29,7 +28,7 @@ module eme_state_receive (
 
   always_ff @(posedge clk_state) begin
     if (!state_any_rst_n) begin
-      ready <= state_fifo_running;
+      ready <= 1'b1;
     end else begin
       ready <= fifo_write_free != 4'(fifo_write_valid);
     end
--- a/rtl/eme_state_transmit.sv
+++ b/rtl/eme_state_transmit.sv
@@ -2,7 +2,6 @@ module eme_state_transmit (
   input  logic         clk_state,
   input  logic         state_rst_n,
   input  logic         state_any_rst_n,
-  input  logic         state_fifo_running,
 
   input  logic         fifo_read_valid,
   input  logic [256:0] fifo_read_data,
@@ -24,7 +23,7 @@ module eme_state_transmit (
 
   assign load = !st_out_tvalid || st_out_tready;
   assign load_abort = load && close_pending;
-  assign load_fifo = load && !close_pending && fifo_read_valid && state_fifo_running && state_any_rst_n;
+  assign load_fifo = load && !close_pending && fifo_read_valid && state_any_rst_n;
   assign fifo_read_take = load_fifo;
 
   // output register, held until taken
--- a/rtl/eme_top.sv
+++ b/rtl/eme_top.sv
@@ -33,13 +33,10 @@ module eme_top (
   localparam int RESIDENT_WELLS = eme_pkg::RESIDENT_WELLS;
 
   // resets
-  logic       core_running;
-  logic       core_fifo_running;
   logic       core_rst_n;
   logic       core_any_rst_n;
   logic       lane_rst_n;
   logic [7:0] model_enable;
-  logic       state_fifo_running;
   logic       state_rst_n;
   logic       state_any_rst_n;
 
@@ -48,13 +45,10 @@ module eme_top (
     .clk_state          (clk_state),
     .rst_core_n         (rst_core_n),
     .rst_state_n        (rst_state_n),
-    .core_running       (core_running),
-    .core_fifo_running  (core_fifo_running),
     .core_rst_n         (core_rst_n),
     .core_any_rst_n     (core_any_rst_n),
     .lane_rst_n         (lane_rst_n),
     .model_enable       (model_enable),
-    .state_fifo_running (state_fifo_running),
     .state_rst_n        (state_rst_n),
     .state_any_rst_n    (state_any_rst_n)
   );
@@ -71,7 +65,6 @@ module eme_top (
     .clk_state          (clk_state),
     .state_rst_n        (state_rst_n),
     .state_any_rst_n    (state_any_rst_n),
-    .state_fifo_running (state_fifo_running),
     .st_in_tdata        (st_in_tdata),
     .st_in_tvalid       (st_in_tvalid),
     .st_in_tlast        (st_in_tlast),
@@ -116,7 +109,6 @@ module eme_top (
   eme_packet_decoder u_decoder (
     .clk_core           (clk_core),
     .decoder_rst_n      (core_any_rst_n),
-    .core_fifo_running  (core_fifo_running),
     .fifo_read_valid    (receive_read_valid),
     .fifo_read_data     (receive_read_data),
     .fifo_read_take     (receive_read_take),
@@ -197,7 +189,6 @@ module eme_top (
   eme_sample_control u_samples (
     .clk_core             (clk_core),
     .core_rst_n           (core_rst_n),
-    .core_running         (core_running),
     .smp_tvalid           (smp_tvalid),
     .smp_slot             (smp_tdata[30:24]),
     .smp_marks            (smp_marks),
@@ -270,7 +261,6 @@ module eme_top (
     .clk_state          (clk_state),
     .state_rst_n        (state_rst_n),
     .state_any_rst_n    (state_any_rst_n),
-    .state_fifo_running (state_fifo_running),
     .fifo_read_valid    (transmit_read_valid),
     .fifo_read_data     (transmit_read_data),
     .fifo_read_take     (transmit_read_take),
