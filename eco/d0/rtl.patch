diff -ru a/rtl/rb_merge_bank.sv b/rtl/rb_merge_bank.sv
--- a/rtl/rb_merge_bank.sv
+++ b/rtl/rb_merge_bank.sv
@@ -43,13 +43,32 @@
   logic                  part_pop;
   logic [PART_COUNT-1:0] part_held_next;
 
-  always_ff @(posedge clk) begin
-    if (part_valid) begin
-      part_row_slot[part_write] <= part_row;
-      part_value_slot[part_write] <= part_value;
-      part_entry_slot[part_write] <= part_entry;
-      part_tag_slot[part_write] <= part_tag;
-    end
+  for (genvar e = 0; e < PART_DEPTH; e++) begin : g_part
+    logic part_clk;
+
+    rb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (part_valid && part_write == PART_INDEX'(e)),
+      .test_enable (test_enable),
+      .gated_clk   (part_clk)
+    );
+
+    logic [31:0] row_q;
+    logic [31:0] value_q;
+    logic [6:0]  entry_q;
+    logic [3:0]  tag_q;
+
+    always_ff @(posedge part_clk) begin
+      row_q <= part_row;
+      value_q <= part_value;
+      entry_q <= part_entry;
+      tag_q <= part_tag;
+    end
+
+    assign part_row_slot[e] = row_q;
+    assign part_value_slot[e] = value_q;
+    assign part_entry_slot[e] = entry_q;
+    assign part_tag_slot[e] = tag_q;
   end
 
   assign part_held_next = part_held + PART_COUNT'(part_valid) - PART_COUNT'(part_pop);
@@ -105,13 +124,32 @@
   logic        close_pop;
   logic [2:0]  close_held_next;
 
-  always_ff @(posedge clk) begin
-    if (close_valid) begin
-      close_row_slot[close_write] <= close_row;
-      close_entry_slot[close_write] <= close_entry;
-      close_tag_slot[close_write] <= close_tag;
-      close_count_slot[close_write] <= close_count;
-    end
+  for (genvar e = 0; e < CLOSE_DEPTH; e++) begin : g_close
+    logic close_clk;
+
+    rb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (close_valid && close_write == 2'(e)),
+      .test_enable (test_enable),
+      .gated_clk   (close_clk)
+    );
+
+    logic [31:0] row_q;
+    logic [6:0]  entry_q;
+    logic [3:0]  tag_q;
+    logic [27:0] count_q;
+
+    always_ff @(posedge close_clk) begin
+      row_q <= close_row;
+      entry_q <= close_entry;
+      tag_q <= close_tag;
+      count_q <= close_count;
+    end
+
+    assign close_row_slot[e] = row_q;
+    assign close_entry_slot[e] = entry_q;
+    assign close_tag_slot[e] = tag_q;
+    assign close_count_slot[e] = count_q;
   end
 
   assign close_held_next = close_held + 3'(close_valid) - 3'(close_pop);
@@ -190,8 +228,18 @@
     end
   end
 
+  // the issue register loads while either queue holds an operation, which covers every issue
+  logic issue_clk;
+
+  rb_clock_gate u_issue_gate (
+    .clk         (clk),
+    .enable      (part_head || close_head),
+    .test_enable (test_enable),
+    .gated_clk   (issue_clk)
+  );
+
   // a close adds the inverted chunk count and a carry; a close alone adds -0, which leaves every sum as it was
-  always_ff @(posedge clk) begin
+  always_ff @(posedge issue_clk) begin
     issue_part <= part_head;
     issue_close <= close_pop;
     issue_entry <= part_head ? part_head_entry : close_entry_slot[close_read];
@@ -249,7 +297,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic read_clk;
+
+  rb_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (issue_valid),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_part <= issue_part;
     read_close <= issue_close;
     read_entry <= issue_entry;
@@ -301,7 +358,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic add_clk;
+
+  rb_clock_gate u_add_gate (
+    .clk         (clk),
+    .enable      (read_valid),
+    .test_enable (test_enable),
+    .gated_clk   (add_clk)
+  );
+
+  always_ff @(posedge add_clk) begin
     stored <= read_data;
     add_part <= read_part;
     add_close <= read_close;
@@ -344,9 +410,17 @@
 
   // add, first stage here and second in the next cycle
   logic [31:0] sum;
+  logic        finish_clk;
+
+  rb_clock_gate u_finish_gate (
+    .clk         (clk),
+    .enable      (add_valid),
+    .test_enable (test_enable),
+    .gated_clk   (finish_clk)
+  );
 
   rb_fp32_add u_add (
-    .clk (clk),
+    .clk (finish_clk),
     .a   (current[31:0]),
     .b   (add_value),
     .sum (sum)
@@ -364,7 +438,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge finish_clk) begin
     finish_drop <= drop;
     finish_complete <= complete;
     finish_entry <= add_entry;
@@ -388,11 +462,43 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // each forwarding copy loads only behind a valid write, the only case in which it is selected
+  logic write_clk;
+  logic write_older_clk;
+  logic write_oldest_clk;
+
+  rb_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (finish_valid),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
+  rb_clock_gate u_write_older_gate (
+    .clk         (clk),
+    .enable      (write_valid),
+    .test_enable (test_enable),
+    .gated_clk   (write_older_clk)
+  );
+
+  rb_clock_gate u_write_oldest_gate (
+    .clk         (clk),
+    .enable      (write_older_valid),
+    .test_enable (test_enable),
+    .gated_clk   (write_oldest_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
     write_entry <= finish_entry;
     write_data <= finish_complete ? 64'd0 : {finish_tag, finish_count, sum};
+  end
+
+  always_ff @(posedge write_older_clk) begin
     write_older_entry <= write_entry;
     write_older_data <= write_data;
+  end
+
+  always_ff @(posedge write_oldest_clk) begin
     write_oldest_data <= write_older_data;
   end
 
@@ -409,11 +515,26 @@
   assign done_push = finish_valid && finish_complete;
   assign done_pop = done_valid && done_ready;
 
-  always_ff @(posedge clk) begin
-    if (done_push) begin
-      done_row_slot[done_write] <= finish_row;
-      done_sum_slot[done_write] <= sum;
+  for (genvar e = 0; e < DONE_DEPTH; e++) begin : g_done
+    logic done_clk;
+
+    rb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (done_push && done_write == 2'(e)),
+      .test_enable (test_enable),
+      .gated_clk   (done_clk)
+    );
+
+    logic [31:0] row_q;
+    logic [31:0] sum_q;
+
+    always_ff @(posedge done_clk) begin
+      row_q <= finish_row;
+      sum_q <= sum;
     end
+
+    assign done_row_slot[e] = row_q;
+    assign done_sum_slot[e] = sum_q;
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/rb_ptr_fifo.sv b/rtl/rb_ptr_fifo.sv
--- a/rtl/rb_ptr_fifo.sv
+++ b/rtl/rb_ptr_fifo.sv
@@ -92,13 +92,30 @@
     );
   end
 
-  // side fields
-  always_ff @(posedge clk) begin
-    if (write_valid) begin
-      side_header[write_pointer[5:0]] <= write_header;
-      side_end[write_pointer[5:0]] <= write_end;
-      side_lanes[write_pointer[5:0]] <= write_lanes;
+  // side fields, an entry loaded only by the write that it holds
+  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_side
+    logic side_clk;
+
+    rb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (write_valid && write_pointer[5:0] == 6'(e)),
+      .test_enable (test_enable),
+      .gated_clk   (side_clk)
+    );
+
+    logic       header_q;
+    logic       end_q;
+    logic [2:0] lanes_q;
+
+    always_ff @(posedge side_clk) begin
+      header_q <= write_header;
+      end_q <= write_end;
+      lanes_q <= write_lanes;
     end
+
+    assign side_header[e] = header_q;
+    assign side_end[e] = end_q;
+    assign side_lanes[e] = lanes_q;
   end
 
   always_ff @(posedge clk) begin
