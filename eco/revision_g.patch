--- a/rtl/eme_label_intake.sv
+++ b/rtl/eme_label_intake.sv
@@ -34,6 +34,7 @@
   output logic [1:0][4:0] select_2,
   output logic        accept_2,
   output logic [1:0]  merge_open,
+  output logic        preloaded_1,
   output logic        swap_9,
   output logic [6:0]  slot_9,
   output logic [2:0]  index_9,
@@ -356,6 +357,7 @@
     for (int j = 2; j <= 8; j++) begin
       merge_open[stage_outgoing[j]] = merge_open[stage_outgoing[j]] || stage_swap[j];
     end
+    merge_open[outgoing_next] = merge_open[outgoing_next] || stage_swap[9];
   end
 
   assign outgoing_1 = stage_outgoing[1];
@@ -374,18 +376,26 @@
   logic            write_8;
   logic            load_hit_8;
   logic [1:0]      hit_8;
+  logic [1:0]      preload_8;
   logic            hit_9;
   logic [4:0]      label_field_8;
   logic [4:0]      label_field_9;
+  logic [4:0]      write_field_8;
 
   assign write_8 = stage_accept[8] || stage_swap[8];
   assign hit_9 = stage_accept[9] && stage_slot[9] == swap_slot;
 
   // a swap loading now merges against its own slot, an open record against the slot it holds
-  assign load_hit_8 = stage_accept[8] && stage_slot[8] == swap_slot;
+  assign load_hit_8 = write_8 && stage_slot[8] == swap_slot;
 
   for (genvar r = 0; r < 2; r++) begin : g_hit
-    assign hit_8[r] = stage_accept[8] && stage_slot[8] == open_slot[r];
+    assign hit_8[r] = write_8 && stage_slot[8] == open_slot[r];
+  end
+
+  // the register that the next swap loads takes each swap's write at stage 9. A swap of the
+  // same slot that reads in that cycle misses that write, so it keeps what its register took
+  for (genvar r = 0; r < 2; r++) begin : g_preload
+    assign preload_8[r] = stage_swap[8] && (outgoing_next ^ swap_go) == 1'(r);
   end
 
   for (genvar k = 0; k < 5; k++) begin : g_label_field
@@ -393,6 +403,8 @@
     assign label_field_9[k] = stage_accept[9] && stage_state[9] == 3'(k);
   end
 
+  assign write_field_8 = {5{stage_swap[8]}} | label_field_8;
+
   always_ff @(posedge clk_core) begin
     if (!lane_rst_n) begin
       open_slot <= '0;
@@ -411,27 +423,29 @@
       field_10 <= '0;
       record_select_1 <= '0;
       record_select_9 <= '0;
+      preloaded_1 <= 1'b0;
     end else begin
       if (swap_go) begin
         open_slot[outgoing_next] <= swap_slot;
       end
 
       write_9 <= write_8;
-      merge_hit_9 <= hit_8;
+      merge_hit_9 <= hit_8 | preload_8;
+      preloaded_1 <= swap_go && stage_swap[9] && stage_slot[9] == swap_slot;
       for (int c = 0; c < 2; c++) begin
         for (int h = 0; h < 2; h++) begin
           write_drift_9[c][h] <= write_8;
           keep_drift_9[c][h] <= stage_swap[8] && !stage_accept[8];
-          write_field_9[c][h] <= {5{stage_swap[8]}} | label_field_8;
+          write_field_9[c][h] <= write_field_8;
           keep_field_9[c][h] <= {5{stage_swap[8]}} & ~label_field_8;
-          load_field_9[c][h] <= {5{load_hit_8}} & label_field_8;
+          load_field_9[c][h] <= {5{load_hit_8}} & write_field_8;
           load_drift_9[c][h] <= load_hit_8;
           merge_field_10[c][h] <= {5{hit_9}} & label_field_9;
           merge_drift_10[c][h] <= hit_9;
           field_10[c][h] <= label_field_9;
           for (int r = 0; r < 2; r++) begin
-            merge_field_9[r][c][h] <= {5{hit_8[r]}} & label_field_8;
-            merge_drift_9[r][c][h] <= hit_8[r];
+            merge_field_9[r][c][h] <= ({5{hit_8[r]}} & write_field_8) | {5{preload_8[r]}};
+            merge_drift_9[r][c][h] <= hit_8[r] || preload_8[r];
           end
         end
       end
--- a/rtl/eme_lane.sv
+++ b/rtl/eme_lane.sv
@@ -104,6 +104,7 @@
   logic [1:0][4:0] select_2;
   logic            accept_2;
   logic [1:0]      merge_open;
+  logic            preloaded_1;
   logic            swap_9;
   logic [6:0]      slot_9;
   logic [2:0]      index_9;
@@ -166,6 +167,7 @@
     .select_2          (select_2),
     .accept_2          (accept_2),
     .merge_open        (merge_open),
+    .preloaded_1       (preloaded_1),
     .swap_9            (swap_9),
     .slot_9            (slot_9),
     .index_9           (index_9),
@@ -267,6 +269,7 @@
     .new_window_count (new_window_count),
     .new_exceed_count (new_exceed_count),
     .merge_open       (merge_open),
+    .preloaded_1      (preloaded_1),
     .merge_hit_9      (merge_hit_9),
     .load_field_9     (load_field_9),
     .load_drift_9     (load_drift_9),
--- a/rtl/eme_record_path.sv
+++ b/rtl/eme_record_path.sv
@@ -33,6 +33,7 @@
   input  logic [1:0][11:0] new_exceed_count,
 
   input  logic [1:0]       merge_open,
+  input  logic             preloaded_1,
   input  logic [1:0]       merge_hit_9,
   input  logic [1:0][1:0][4:0] load_field_9,
   input  logic [1:0][1:0]      load_drift_9,
@@ -148,9 +149,10 @@
   assign wr_mask = mask_9;
 
   // outgoing records
-  // the swap read misses the writes of labels still in flight (stages 10 and 9 at the load,
-  // stage 9 while the record is open), so each of them is merged in here. Two registers take
-  // turns, so a swap can start while the previous record is still open.
+  // the swap read misses the writes still in flight (stages 10 and 9 at the load, stage 9 while
+  // the record is open), those of labels and of an earlier swap of the slot, so each of them is
+  // merged in here as the store takes it. Two registers take turns, so a swap can start while the
+  // previous record is still open.
   logic [383:0]      data_10;
   logic [383:0]      hit_mask_10;
   logic [383:0]      load_mask_9;
@@ -180,7 +182,7 @@
     end
 
     assign load = swap_1 && outgoing_1 == 1'(r);
-    assign source_record = load ? loaded_record : outgoing_record[r];
+    assign source_record = load && !preloaded_1 ? loaded_record : outgoing_record[r];
     assign hit_mask_9 = load ? load_mask_9 : open_mask_9;
 
     eme_clock_gate u_gate (
@@ -191,7 +193,8 @@
     );
 
     always_ff @(posedge outgoing_clk) begin
-      outgoing_record[r] <= (source_record & ~hit_mask_9) | (data_9 & hit_mask_9);
+      outgoing_record[r] <= (source_record & ~hit_mask_9) | (data_9 & hit_mask_9 & ~keep_9)
+                            | (new_record_9 & hit_mask_9 & keep_9);
     end
   end
 
--- a/rtl/eme_sample_ingest.sv
+++ b/rtl/eme_sample_ingest.sv
@@ -66,6 +66,7 @@
   logic [BANKS-1:0]       buffer_valid;
   logic [BANKS-1:0][7:0]  buffer_address;
   logic [BANKS-1:0][53:0] buffer_word;
+  logic [BANKS-1:0][53:0] forward_word;
   logic [BANKS-1:0][63:0] bank_data;
   logic [BANKS-1:0]       flush_lost;
   logic [BANKS-1:0]       take_lost;
@@ -299,7 +300,9 @@
 
   // forwarding from the pair register and the buffers
   // the held index minus the frame is compared with the base, so that the hit
-  // and the read enable do not wait for the address adder
+  // and the read enable do not wait for the address adder. The pair register
+  // answers even slots alone, since an odd slot's label of the held index is
+  // 32 frames older and its sample is still in the bank
   logic [4:0]       pending_offset;
   logic             pending_hit;
   logic [BANKS-1:0] buffer_hits;
@@ -308,17 +311,17 @@
   entry_t           forward_entry;
 
   assign pending_offset = pending_index - join_frame[4:0];
-  assign pending_hit = pending_valid && pending_pair == join_pair && pending_offset == look_base;
+  assign pending_hit = pending_valid && !join_slot[0] && pending_pair == join_pair && pending_offset == look_base;
   assign buffer_hit = |buffer_hits;
   assign forward_hit = pending_hit || buffer_hit;
 
   always_comb begin
     if (pending_hit) begin
-      forward_entry = join_slot[0] ? ABSENT : pending_entry;
+      forward_entry = pending_entry;
     end else if (join_slot[0]) begin
-      forward_entry = buffer_word[join_bank[BANK_BITS-1:0]][53:27];
+      forward_entry = forward_word[join_bank[BANK_BITS-1:0]][53:27];
     end else begin
-      forward_entry = buffer_word[join_bank[BANK_BITS-1:0]][26:0];
+      forward_entry = forward_word[join_bank[BANK_BITS-1:0]][26:0];
     end
   end
 
@@ -333,33 +336,90 @@
     logic        take_here;
     logic [7:0]  address;
     logic [63:0] write_data;
+    logic        hit_here;
 
     assign selected = join_in_range && join_bank == 3'(bank);
     assign offset = buffer_address[bank][4:0] - join_frame[4:0];
-    assign buffer_hits[bank] = selected && buffer_valid[bank] && buffer_address[bank][7:5] == join_row
-                               && offset == look_base;
+    assign hit_here = selected && buffer_valid[bank] && buffer_address[bank][7:5] == join_row
+                      && offset == look_base;
     assign read = selected && in_window && !pending_hit && !buffer_hits[bank];
     assign free = !buffer_valid[bank] || !read;
     assign flush_here = pending_flush && flush_bank == 3'(bank);
     assign take_here = take_word_valid && take_bank == 3'(bank);
-    assign flush_lost[bank] = flush_here && !free;
-    assign take_lost[bank] = take_here && (!free || flush_here);
 
-    always_ff @(posedge clk_core) begin
-      if (!lane_rst_n) begin
-        buffer_valid[bank] <= 1'b0;
-      end else if (free) begin
-        buffer_valid[bank] <= flush_here || take_here;
+    if (BANKS % 2 == 0) begin : g_one_word
+      assign buffer_hits[bank] = hit_here;
+      assign forward_word[bank] = buffer_word[bank];
+      assign flush_lost[bank] = flush_here && !free;
+      assign take_lost[bank] = take_here && (!free || flush_here);
+
+      always_ff @(posedge clk_core) begin
+        if (!lane_rst_n) begin
+          buffer_valid[bank] <= 1'b0;
+        end else if (free) begin
+          buffer_valid[bank] <= flush_here || take_here;
+        end
       end
-    end
 
-    always_ff @(posedge clk_core) begin
-      if (free && flush_here) begin
-        buffer_address[bank] <= flush_address;
-        buffer_word[bank] <= flush_word;
-      end else if (free && take_here) begin
-        buffer_address[bank] <= take_address;
-        buffer_word[bank] <= take_word;
+      always_ff @(posedge clk_core) begin
+        if (free && flush_here) begin
+          buffer_address[bank] <= flush_address;
+          buffer_word[bank] <= flush_word;
+        end else if (free && take_here) begin
+          buffer_address[bank] <= take_address;
+          buffer_word[bank] <= take_word;
+        end
+      end
+    end else begin : g_two_words
+      // with an odd bank count the groups start on different banks, so a jump between groups
+      // can bring two words for a bank that labels keep busy, and the second waits behind the first
+      logic        spare_valid;
+      logic [7:0]  spare_address;
+      logic [53:0] spare_word;
+      logic [4:0]  spare_offset;
+      logic        spare_hit;
+      logic        arriving;
+      logic [7:0]  arriving_address;
+      logic [53:0] arriving_word;
+
+      assign spare_offset = spare_address[4:0] - join_frame[4:0];
+      assign spare_hit = selected && spare_valid && spare_address[7:5] == join_row && spare_offset == look_base;
+      assign buffer_hits[bank] = hit_here || spare_hit;
+      assign forward_word[bank] = spare_hit ? spare_word : buffer_word[bank];
+      assign flush_lost[bank] = flush_here && !free && spare_valid;
+      assign take_lost[bank] = take_here && (flush_here || (!free && spare_valid));
+
+      assign arriving = flush_here || take_here;
+      assign arriving_address = flush_here ? flush_address : take_address;
+      assign arriving_word = flush_here ? flush_word : take_word;
+
+      always_ff @(posedge clk_core) begin
+        if (!lane_rst_n) begin
+          buffer_valid[bank] <= 1'b0;
+          spare_valid <= 1'b0;
+        end else begin
+          if (free) begin
+            buffer_valid[bank] <= spare_valid || arriving;
+          end
+          spare_valid <= free ? spare_valid && arriving : spare_valid || arriving;
+        end
+      end
+
+      always_ff @(posedge clk_core) begin
+        if (free && spare_valid) begin
+          buffer_address[bank] <= spare_address;
+          buffer_word[bank] <= spare_word;
+        end else if (free && arriving) begin
+          buffer_address[bank] <= arriving_address;
+          buffer_word[bank] <= arriving_word;
+        end
+      end
+
+      always_ff @(posedge clk_core) begin
+        if (arriving && free == spare_valid) begin
+          spare_address <= arriving_address;
+          spare_word <= arriving_word;
+        end
       end
     end
 
