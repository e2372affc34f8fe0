diff -ru a/rtl/monza_rb.sv b/rtl/monza_rb.sv
--- a/rtl/monza_rb.sv
+++ b/rtl/monza_rb.sv
@@ -90,6 +90,7 @@
 );
 
   logic               rst_n_sync;
+  logic               sync_rst_n;
   logic [7:0]         slice_rst_n;
 
   logic               credit_ok;
@@ -144,12 +145,14 @@
     .rst_n       (rst_n),
     .test_mode   (test_mode),
     .rst_n_sync  (rst_n_sync),
+    .sync_rst_n  (sync_rst_n),
     .slice_rst_n (slice_rst_n)
   );
 
   rb_ingress u_ingress (
     .clk                (clk),
     .rst_n              (rst_n_sync),
+    .port_enable        (sync_rst_n),
     .scan_en            (scan_en),
     .s_axis_ptr_tdata   (s_axis_ptr_tdata),
     .s_axis_ptr_tvalid  (s_axis_ptr_tvalid),
diff -ru a/rtl/rb_desc_seq.sv b/rtl/rb_desc_seq.sv
--- a/rtl/rb_desc_seq.sv
+++ b/rtl/rb_desc_seq.sv
@@ -22,6 +22,8 @@
   output logic [NUM_BANKS*128-1:0]   occupied,
   input  logic [NUM_BANKS-1:0]       free_valid,
   input  logic [NUM_BANKS*7-1:0]     free_entry,
+  input  logic [NUM_BANKS*7-1:0]     lookup_entry,
+  output logic [NUM_BANKS-1:0]       lookup_open,
 
   output logic [NUM_BANKS-1:0]       close_valid,
   output logic [31:0]                close_row,
@@ -180,6 +182,10 @@
     end
   end
 
+  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_lookup
+    assign lookup_open[b] = occupied[ENTRIES*b + int'(lookup_entry[7*b +: 7])];
+  end
+
   assign busy = pe_desc_valid || |close_valid || |occupied;
 
 endmodule
diff -ru a/rtl/rb_ingress.sv b/rtl/rb_ingress.sv
--- a/rtl/rb_ingress.sv
+++ b/rtl/rb_ingress.sv
@@ -1,6 +1,7 @@
 module rb_ingress (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         port_enable,
   input  logic         scan_en,
 
   input  logic [255:0] s_axis_ptr_tdata,
@@ -78,8 +79,11 @@
   logic [5:0]   flags_q;
   logic         config_taken;
 
-  assign s_axis_ptr_tready = ready_q;
-  assign accept = s_axis_ptr_tvalid & ready_q;
+  // The ready register clears only at the edge at which reset acts, so the synchronized
+  // reset closes the port in the cycle before. With test_mode high the registers take rst_n
+  // from the pin, which no register sees earlier, so that case keeps the register alone.
+  assign s_axis_ptr_tready = ready_q & port_enable;
+  assign accept = s_axis_ptr_tvalid & s_axis_ptr_tready;
   assign take_pointer = accept & (state_q == RANGE);
   assign range_end = s_axis_ptr_tlast | holds_last;
   assign open = ~active_q & quiet;
diff -ru a/rtl/rb_merge_bank.sv b/rtl/rb_merge_bank.sv
--- a/rtl/rb_merge_bank.sv
+++ b/rtl/rb_merge_bank.sv
@@ -16,6 +16,8 @@
   input  logic [3:0]  close_tag,
   input  logic [27:0] close_count,
   output logic        close_space,
+  output logic [6:0]  lookup_entry,
+  input  logic        lookup_open,
   output logic        free_valid,
   output logic [6:0]  free_entry,
   output logic        done_valid,
@@ -404,8 +406,15 @@
   assign carry_in = {carry_save_sum[26:0] | carry_save_carry[26:0], add_close};
   assign count_zero = (carry_save_sum ^ carry_save_carry) == carry_in;
 
+  // A partial queued before its row completed finds the freed entry at a count of 0. The
+  // sequencer clears the entry's bit at the edge after the free, so an update two stages
+  // ahead that frees the entry closes it here.
+  logic entry_open;
+
+  assign lookup_entry = add_entry;
+  assign entry_open = lookup_open && !(free_valid && free_entry == add_entry);
   assign first = current[59:32] == 28'd0;
-  assign drop = !first && current[63:60] != add_tag;
+  assign drop = first ? add_part && !entry_open : current[63:60] != add_tag;
   assign complete = !drop && count_zero;
 
   // add, first stage here and second in the next cycle
diff -ru a/rtl/rb_merge_intake.sv b/rtl/rb_merge_intake.sv
--- a/rtl/rb_merge_intake.sv
+++ b/rtl/rb_merge_intake.sv
@@ -36,7 +36,11 @@
   logic         advance;
   logic         beat_free;
   logic         enabled;
+  logic         ready_q;
 
+  // the ready register clears only at the edge at which reset acts, so the reset register
+  // closes the port in the cycle before
+  assign pe_part_ready = ready_q && rst_n;
   assign accept = pe_part_valid && pe_part_ready;
   assign beat_free = !beat_valid || advance;
 
@@ -61,12 +65,12 @@
     if (!rst_n) begin
       beat_valid <= 1'b0;
       spare_valid <= 1'b0;
-      pe_part_ready <= 1'b0;
+      ready_q <= 1'b0;
       enabled <= 1'b0;
     end else begin
       beat_valid <= beat_free ? spare_valid || accept : 1'b1;
       spare_valid <= beat_free ? 1'b0 : spare_valid || accept;
-      pe_part_ready <= enabled && held_next <= 2'd1;
+      ready_q <= enabled && held_next <= 2'd1;
       enabled <= enable;
     end
   end
diff -ru a/rtl/rb_reset_sync.sv b/rtl/rb_reset_sync.sv
--- a/rtl/rb_reset_sync.sv
+++ b/rtl/rb_reset_sync.sv
@@ -3,6 +3,7 @@
   input  logic       rst_n,
   input  logic       test_mode,
   output logic       rst_n_sync,
+  output logic       sync_rst_n,
   output logic [7:0] slice_rst_n
 );
 
@@ -17,6 +18,7 @@
   end
 
   assign rst_n_sync = test_mode ? rst_n : sync_second_q;
+  assign sync_rst_n = sync_second_q;
 
   // One register for each slice, placed beside it. The eight are equal on purpose, so
   // synthesis must keep them apart.
diff -ru a/rtl/rb_slice.sv b/rtl/rb_slice.sv
--- a/rtl/rb_slice.sv
+++ b/rtl/rb_slice.sv
@@ -164,6 +164,8 @@
   logic [NUM_BANKS*128-1:0] occupied;
   logic [NUM_BANKS-1:0]     free_valid;
   logic [NUM_BANKS*7-1:0]   free_entry;
+  logic [NUM_BANKS*7-1:0]   lookup_entry;
+  logic [NUM_BANKS-1:0]     lookup_open;
   logic [NUM_BANKS-1:0]     close_valid;
   logic [31:0]              close_row;
   logic [6:0]               close_entry;
@@ -193,6 +195,8 @@
     .occupied          (occupied),
     .free_valid        (free_valid),
     .free_entry        (free_entry),
+    .lookup_entry      (lookup_entry),
+    .lookup_open       (lookup_open),
     .close_valid       (close_valid),
     .close_row         (close_row),
     .close_entry       (close_entry),
@@ -261,6 +265,8 @@
       .close_tag    (close_tag),
       .close_count  (close_count),
       .close_space  (close_space[b]),
+      .lookup_entry (lookup_entry[7*b +: 7]),
+      .lookup_open  (lookup_open[b]),
       .free_valid   (free_valid[b]),
       .free_entry   (free_entry[7*b +: 7]),
       .done_valid   (done_valid[b]),
