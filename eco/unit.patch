--- a/tb/unit/top_bridge_tb.sv
+++ b/tb/unit/top_bridge_tb.sv
@@ -282,8 +282,8 @@
   endtask
 
   // CLUSTERS REFERENCE
-  // Follows CLUSTERS from the count pulses and the clearing write, which wins when both
-  // fall in one cycle.
+  // Follows CLUSTERS from the count pulses and the clearing write, which keeps the
+  // step of its own cycle.
   bit          stream_counts = 1'b0;
   logic [31:0] clusters_model = '0;
 
@@ -291,7 +291,7 @@
     if (!core_rst_n) begin
       clusters_model <= '0;
     end else if (u_csr.counter_clear_any && u_csr.counter_index == 4'd0) begin
-      clusters_model <= '0;
+      clusters_model <= 32'(count_cluster) + 32'(close_lost);
     end else begin
       clusters_model <= clusters_model + 32'(count_cluster) + 32'(close_lost);
     end
@@ -324,6 +324,78 @@
     end
   end
 
+  // COUNT INPUTS
+  localparam logic [7:0] INPUT_CLUSTER = 8'b0000_0001;
+  localparam logic [7:0] INPUT_FIT = 8'b0000_0010;
+  localparam logic [7:0] INPUT_DROP_EVENT = 8'b0000_0100;
+  localparam logic [7:0] INPUT_DROP_FIT = 8'b0000_1000;
+  localparam logic [7:0] INPUT_DROP_FRAME = 8'b0001_0000;
+  localparam logic [7:0] INPUT_LOST = 8'b0010_0000;
+  localparam logic [7:0] INPUT_CLOSE_LOST = 8'b0100_0000;
+  localparam logic [7:0] INPUT_LABEL_MISS = 8'b1000_0000;
+
+  task automatic drive_inputs(input logic [7:0] inputs, input logic [4:0] flags);
+    {label_miss, close_lost, count_lost, count_drop_frame, count_drop_fit, count_drop_event,
+     count_fit, count_cluster} <= inputs;
+    frame_end <= (flags != 5'd0);
+    frame_end_flags <= flags;
+  endtask
+
+  // STRIKE
+  // Holds the armed inputs and flags high for exactly the cycle in which the write to
+  // strike_addr is decoded. The csr takes the request at the edge before that cycle, so
+  // the inputs are set from the request at its port, and the decode is checked after.
+  bit          strike_armed = 1'b0;
+  bit          strike_on = 1'b0;
+  logic [15:0] strike_addr = '0;
+  logic [7:0]  strike_inputs = '0;
+  logic [4:0]  strike_flags = '0;
+
+  always @(posedge clk) begin
+    if (strike_on) begin
+      if (!(u_csr.register_write && u_csr.index == strike_addr[5:2])) begin
+        fail($sformatf("inputs %b flags %b missed the cycle of the write to %h", strike_inputs,
+                       strike_flags, strike_addr));
+      end
+      drive_inputs('0, '0);
+      strike_on = 1'b0;
+    end else if (strike_armed && req_valid && req_ready && req_write
+                 && req_addr == strike_addr[15:2]) begin
+      drive_inputs(strike_inputs, strike_flags);
+      strike_armed = 1'b0;
+      strike_on = 1'b1;
+    end
+  end
+
+  // CLEARING WRITE IN A COUNTING CYCLE
+  // Loads the register, then clears it with the inputs and flags counting in the write's
+  // own cycle. A counter must then hold exactly that cycle's step, and FRAME_FLAGS
+  // exactly the bits set in it.
+  task automatic clear_while_counting(input string name, input logic [15:0] addr,
+                                      input logic [7:0] inputs, input logic [4:0] flags,
+                                      input logic [31:0] kept);
+    @(posedge clk);
+    drive_inputs(inputs, 5'h1F);
+    repeat (3) @(posedge clk);
+    drive_inputs('0, '0);
+
+    strike_addr = addr;
+    strike_inputs = inputs;
+    strike_flags = flags;
+    strike_armed = 1'b1;
+    expect_write(addr, 32'h0000_001F, 1'b0);
+    if (strike_armed) begin
+      strike_armed = 1'b0;
+      fail($sformatf("write to %h never reached the registers", addr));
+    end
+
+    apb(1'b0, addr, 32'd0, read_data, read_error);
+    if (read_error !== 1'b0 || read_data !== kept) begin
+      fail($sformatf("%s cleared with inputs %b flags %b in the write's cycle reads %h error %b, expected %h",
+                     name, inputs, flags, read_data, read_error, kept));
+    end
+  endtask
+
   // SEQUENCE
   initial begin
     repeat (10) @(posedge pclk);
@@ -385,7 +457,24 @@
     expect_read(16'h0030, 32'h0000_0004, 1'b0);
     stream_drops = 1'b1;
     expect_write(16'h0030, 32'h0000_0008, 1'b0);
-    expect_read(16'h0030, 32'h0000_0004, 1'b0);
+    expect_read(16'h0030, 32'h0000_000C, 1'b0);
+
+    // clearing writes in a counting cycle
+    clear_while_counting("CLUSTERS", 16'h0014, INPUT_CLUSTER, 5'd0, 32'd1);
+    clear_while_counting("CLUSTERS", 16'h0014, INPUT_CLOSE_LOST, 5'd0, 32'd1);
+    clear_while_counting("CLUSTERS", 16'h0014, INPUT_CLUSTER | INPUT_CLOSE_LOST, 5'd0, 32'd2);
+    clear_while_counting("FITS", 16'h0018, INPUT_FIT, 5'd0, 32'd1);
+    clear_while_counting("DROP_EVENTS", 16'h001C, INPUT_DROP_EVENT, 5'd0, 32'd1);
+    clear_while_counting("DROP_FIT", 16'h0020, INPUT_DROP_FIT, 5'd0, 32'd1);
+    clear_while_counting("DROP_FRAME_CLUSTERS", 16'h0024, INPUT_DROP_FRAME, 5'd0, 32'd1);
+    clear_while_counting("LOST", 16'h0028, INPUT_LOST, 5'd0, 32'd1);
+    clear_while_counting("LOST", 16'h0028, INPUT_CLOSE_LOST, 5'd0, 32'd1);
+    clear_while_counting("LOST", 16'h0028, INPUT_LOST | INPUT_CLOSE_LOST, 5'd0, 32'd2);
+    clear_while_counting("LABEL_MISS", 16'h002C, INPUT_LABEL_MISS, 5'd0, 32'd1);
+    for (int b = 0; b < 5; b++) begin
+      clear_while_counting("FRAME_FLAGS", 16'h0030, 8'd0, 5'(1 << b), 32'(1 << b));
+    end
+    clear_while_counting("FRAME_FLAGS", 16'h0030, INPUT_DROP_EVENT, 5'd0, 32'h0000_0008);
 
     // tables
     expect_write(16'h0004, 32'h0, 1'b0);
