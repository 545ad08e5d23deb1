--- a/rtl/gcv_fetch.v
+++ b/rtl/gcv_fetch.v
@@ -187,10 +187,15 @@
     end
 
     // This one net drives the request, the slot state, the credit, the
-    // outstanding count and the queue, so B0 can hold them with one gate.
-    // Its inputs are registered flags, which leaves the slack that the
-    // specification keeps for that gate.
-    assign alloc_grant = queue_waiting & any_free & credit_available;
+    // outstanding count and the queue, so holding it holds them all. A
+    // request waits while eight or more windows are outstanding, so that
+    // the read link sees at most eight at a time. Bit 3 of the count is
+    // registered from the count's next value, which holds the grant's own
+    // cycle, so a grant at seven outstanding stops the next one.
+    wire alloc_ready;
+
+    assign alloc_ready = queue_waiting & any_free & credit_available;
+    assign alloc_grant = alloc_ready & ~outstanding_count[3];
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/gcv_regs.v
+++ b/rtl/gcv_regs.v
@@ -399,6 +399,22 @@
         end
     end
 
+    // UNCHECKED, set by SIZE and EDGE retirements only
+    reg  status_unchecked;
+    wire status_unchecked_set;
+    wire status_unchecked_clear;
+
+    assign status_unchecked_set   = ev_retire_size | ev_retire_edge;
+    assign status_unchecked_clear = status_w1c_strobe & reg_wdata[4];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            status_unchecked <= 1'b0;
+        end else begin
+            status_unchecked <= (status_unchecked & ~status_unchecked_clear) | status_unchecked_set;
+        end
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             irq <= 1'b0;
@@ -557,9 +573,7 @@
         top_read = top_read | ({32{read_word[WORD_SUM_AB]}} & {8'd0, sum_ab});
     end
 
-    // STATUS enters the read data through its own select, which B0 uses to
-    // return bit 4 with one spare gate
-    assign status_read = {32{status_read_select}} & {16'd0, credit_count, outstanding_count, 4'd0, status};
+    assign status_read = {32{status_read_select}} & {16'd0, credit_count, outstanding_count, 3'd0, status_unchecked, status};
 
     assign read_value = ({32{read_block[0]}} & top_read)
                       | status_read
