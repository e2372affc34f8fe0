--- a/rtl/rb_desc_seq.sv
+++ b/rtl/rb_desc_seq.sv
@@ -67,7 +67,7 @@
   assign close_bank = BANK_BITS'(bank_of(first_position, NUM_BANKS));
 
   logic                 credit_return;
-  logic [4:0]           credits;
+  logic [5:0]           credits;
   logic [27:0]          row_chunks;
   logic [27:0]          row_chunks_next;
   logic                 entry_taken;
@@ -83,11 +83,11 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n)
-      credits <= 5'(DESC_CREDITS);
+      credits <= 6'(DESC_CREDITS);
     else if (chunk_accept && !credit_return)
-      credits <= credits - 5'd1;
+      credits <= credits - 6'd1;
     else if (!chunk_accept && credit_return)
-      credits <= credits + 5'd1;
+      credits <= credits + 6'd1;
   end
 
   // the entry's bit and the queue's room, by comparison over the banks, so that no read
@@ -109,7 +109,7 @@
   // a new split row needs its entry free, and a close needs room in its bank's queue
   assign entry_taken = opens_last && open_taken;
   assign close_blocked = closes_first && !close_room;
-  assign chunk_accept = chunk_valid && credits != 5'd0 && !entry_taken && !close_blocked;
+  assign chunk_accept = chunk_valid && credits != 6'd0 && !entry_taken && !close_blocked;
 
   // descriptor
   always_ff @(posedge clk) begin
--- a/rtl/rb_ingress.sv
+++ b/rtl/rb_ingress.sv
@@ -76,6 +76,7 @@
   logic [7:0]   lane_low;
   logic [5:0]   flag_set;
   logic [5:0]   flags_q;
+  logic         config_taken;
 
   assign s_axis_ptr_tready = ready_q;
   assign accept = s_axis_ptr_tvalid & ready_q;
@@ -251,7 +252,9 @@
     assign lane_low[i] = (3'(i) <= lanes_q) & (data_q[32*i +: 32] < data_q[32*(i-1) +: 32]);
   end
 
-  // sticky flags
+  // flags of the range in flight, cleared by the edge that accepts a configuration beat
+  assign config_taken = accept & (state_q == IDLE) & s_axis_ptr_tuser;
+
   assign flag_set[0] = (state_q == DECODE) & user_q & ~config_good;
   assign flag_set[1] = take_pointer & s_axis_ptr_tlast & ~holds_last;
   assign flag_set[2] = accept & (state_q == DROP) & surplus_q;
@@ -263,7 +266,7 @@
     if (!rst_n) begin
       flags_q <= 6'd0;
     end else begin
-      flags_q <= flags_q | flag_set;
+      flags_q <= (config_taken ? 6'd0 : flags_q) | flag_set;
     end
   end
 
--- a/rtl/rb_pkg.sv
+++ b/rtl/rb_pkg.sv
@@ -1,7 +1,7 @@
 package rb_pkg;
 
   localparam int unsigned ENTRIES = 128;
-  localparam int unsigned DESC_CREDITS = 16;
+  localparam int unsigned DESC_CREDITS = 32;
   localparam int unsigned RES_CREDITS = 4;
   localparam int unsigned FIFO_DEPTH = 64;
   localparam int unsigned STRIPE_BEATS = 8;
--- a/rtl/rb_slice.sv
+++ b/rtl/rb_slice.sv
@@ -306,6 +306,7 @@
                  && &bank_swept
                  && queue_idle;
 
+  // a stray partial is reported for one cycle, and the top keeps its flag for the range
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       status_idle <= 1'b0;
@@ -313,7 +314,7 @@
     end
     else begin
       status_idle <= idle_now;
-      status_stray <= status_stray || intake_stray || |bank_stray;
+      status_stray <= intake_stray || |bank_stray;
     end
   end
 
