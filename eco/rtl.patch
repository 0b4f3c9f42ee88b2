--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -140,12 +140,13 @@
 
     assign sum = {1'b0, counter[c]} + 33'(counter_step[c]);
 
-    // A clearing write wins over a count in the same cycle.
+    // A clearing write keeps the count of its own cycle, so no event is lost
+    // between the host's read and its clear.
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         counter[c] <= '0;
       end else if (counter_clear_any & (counter_index == 4'(c))) begin
-        counter[c] <= '0;
+        counter[c] <= 32'(counter_step[c]);
       end else begin
         counter[c] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
       end
@@ -165,7 +166,7 @@
     if (!rst_n) begin
       frame_flags <= '0;
     end else begin
-      frame_flags <= (frame_flags | flags_set) & ~flags_clear;
+      frame_flags <= (frame_flags & ~flags_clear) | flags_set;
     end
   end
 
