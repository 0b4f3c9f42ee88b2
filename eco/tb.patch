--- a/tb/clf_tb.sv
+++ b/tb/clf_tb.sv
@@ -1430,6 +1430,215 @@
     finish_segment(case_frames, 1'b0, 1'b1);
   endtask
 
+  // CLEARING IN THE COUNTING CYCLE
+  // The cycle in which a write acts depends on the bridge's synchronizers, so this
+  // case never counts core cycles. Every trial starts on the common period of clk and
+  // pclk after the same resets, with the same pixels and evt_ready low. Trial A reads
+  // each register at a set time and trial B writes it then, over the same path, and
+  // both read everything at the end. A's read holds what counted before the write's
+  // cycle, so A's read plus B's last read must equal A's last read, at every offset.
+  // Each offset sends the pixels one clk cycle later, and the fall of A's read from the
+  // offset before is the step that landed in the write's cycle.
+  // LABEL_MISS and the label flag cannot be reached (labeler note, Running out of
+  // labels), and the long flag would take a frame of 32,768 pairs in every trial, so
+  // they are only checked to stay 0.
+  localparam int CLEAR_OFFSETS = 5;
+  localparam realtime CLEAR_PERIOD_NS = 40.0;     // common period of clk (8 ns) and pclk (20 ns)
+  localparam realtime CLEAR_RESET_NS = 203.0;     // both resets low from the start
+  localparam int CLEAR_LEAD_CYCLES = 40;          // idle cycles before the first pair at offset 0
+  localparam int CLEAR_SETTLE_CYCLES = 100;       // after the last pair, before the last reads
+  localparam int CLEAR_TRIAL_CYCLES = 4000;       // watchdog of one trial
+  localparam int CLEAR_TARGETS = 7;
+  localparam int CLEAR_FLAGS_TARGET = CLEAR_TARGETS - 1;
+  localparam logic [4:0] CLEAR_FLAGS_SET = 5'b11001;  // dropped, incomplete, short: frame 2's end
+  localparam realtime CLEAR_FLAGS_FIRST_NS = 21500.5; // FRAME_FLAGS cleared in both trials
+
+  // FRAMES
+  // Frame 0 holds 20 fits in row 0 for four fitters, 48 singles in row 3 for a queue of
+  // 32, and 64 pairs in row 6 that overflow the close FIFO. Its 128 six-pixel lines in
+  // rows 10 to 15 still fill the FIFO when row 17 has been written for 100 cycles, so
+  // their records are lost while others are dropped at the FIFO. Frame 1 is empty and
+  // admitted while frame 0 waits, so frame 2 is dropped. Frame 3 never ends.
+  localparam int CLEAR_FRAMES = 4;
+  localparam logic [11:0] CLEAR_VALUE = 12'd1000;
+  int clear_frame_pairs [CLEAR_FRAMES] = '{19 * PAIRS_PER_ROW + 40, 64, 2 * PAIRS_PER_ROW + 10, 64};
+
+  // ACCESS TIMES
+  // Each time, from the start of a trial, puts the write's cycle one to four offsets
+  // after an event of its register, and after a double step for CLUSTERS and LOST.
+  logic [15:0] clear_address [CLEAR_TARGETS] = '{REG_FITS, REG_DROP_FIT, REG_DROP_EVENTS,
+                                                 REG_CLUSTERS, REG_LOST, REG_DROP_FRAME_CLUSTERS,
+                                                 REG_FRAME_FLAGS};
+  string clear_name [CLEAR_TARGETS] = '{"FITS", "DROP_FIT", "DROP_EVENTS", "CLUSTERS", "LOST",
+                                        "DROP_FRAME_CLUSTERS", "FRAME_FLAGS"};
+  int clear_most_step [CLEAR_TARGETS] = '{1, 1, 1, 2, 2, 1, 1};
+  realtime clear_at_ns [CLEAR_TARGETS] = '{3040.5, 3920.5, 6000.5, 8900.5, 18740.5, 22920.5,
+                                           23200.5};
+
+  logic [31:0] clear_read [CLEAR_OFFSETS][CLEAR_TARGETS];    // trial A at the set times
+  logic [31:0] clear_total [CLEAR_OFFSETS][CLEAR_TARGETS];   // trial A at the end
+  logic [31:0] clear_kept [CLEAR_OFFSETS][CLEAR_TARGETS];    // trial B at the end
+
+  function automatic bit clear_above(input int frame, input int row, input int x);
+    case (frame)
+      0: return (row == 0 && x % 4 < 3 && x / 4 < 20) || (row == 3 && x % 4 == 0 && x / 4 < 48)
+                || (row == 6 && x % 4 < 2) || (row >= 10 && row <= 15 && x % 2 == 0);
+      2: return row == 0 && x % 4 == 0 && x / 4 < 32;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  task automatic send_clear_frames(input int offset);
+    logic [11:0] value0;
+    logic [11:0] value1;
+    send_idle(CLEAR_LEAD_CYCLES + offset);
+    for (int f = 0; f < CLEAR_FRAMES; f++)
+      for (int p = 0; p < clear_frame_pairs[f]; p++) begin
+        value0 = clear_above(f, p / PAIRS_PER_ROW, 2 * (p % PAIRS_PER_ROW)) ? CLEAR_VALUE : 12'h000;
+        value1 = clear_above(f, p / PAIRS_PER_ROW, 2 * (p % PAIRS_PER_ROW) + 1) ? CLEAR_VALUE : 12'h000;
+        send_pair(p == 0, value0, value1);
+      end
+    send_idle(1);
+    driving = 1'b0;
+  endtask
+
+  task automatic wait_until(input realtime at_ns, input string what);
+    if ($realtime > at_ns) stop_now($sformatf("%s is due at %0.1f ns, which has passed", what, at_ns));
+    #(at_ns - $realtime);
+  endtask
+
+  // ONE TRIAL
+  task automatic clear_trial(input int offset, input bit clearing);
+    realtime start;
+    logic [31:0] last [CLEAR_TARGETS];
+    #(CLEAR_PERIOD_NS - ($realtime - CLEAR_PERIOD_NS * $floor($realtime / CLEAR_PERIOD_NS)));
+    start = $realtime;
+    allow_cycles(CLEAR_TRIAL_CYCLES);
+    reset_seen = 1'b1;
+    reset_fall_cycle = cycle;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    #(CLEAR_RESET_NS);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    reset_seen = 1'b0;
+    driving = 1'b1;
+    fork
+      send_clear_frames(offset);
+    join_none
+
+    // SET TIMES
+    for (int t = 0; t < CLEAR_TARGETS; t++) begin
+      if (t == CLEAR_FLAGS_TARGET - 1) begin
+        wait_until(start + CLEAR_FLAGS_FIRST_NS, "the FRAME_FLAGS write of both trials");
+        apb_write(REG_FRAME_FLAGS, 32'h1F);
+      end
+      wait_until(start + clear_at_ns[t], {"the access to ", clear_name[t]});
+      if (clearing) apb_write(clear_address[t], t == CLEAR_FLAGS_TARGET ? 32'h1F : 32'hFFFF_FFFF);
+      else apb_read(clear_address[t], clear_read[offset][t]);
+    end
+
+    // LAST READS
+    wait (!driving);
+    repeat (CLEAR_SETTLE_CYCLES) @(posedge clk);
+    for (int t = 0; t < CLEAR_TARGETS; t++) begin
+      apb_read(clear_address[t], last[t]);
+      if (clearing) clear_kept[offset][t] = last[t];
+      else clear_total[offset][t] = last[t];
+    end
+    expect_register(REG_LABEL_MISS, 32'h0, "LABEL_MISS in a clearing trial");
+    expect_register(REG_FRAMES, 32'(CLEAR_FRAMES), "FRAMES in a clearing trial");
+  endtask
+
+  // One failure for each register, naming every offset at which a count went missing.
+  task automatic check_clearing();
+    logic [31:0] step;
+    string steps;
+    string missing;
+    bit seen [3];
+
+    // COUNTERS
+    for (int t = 0; t < CLEAR_FLAGS_TARGET; t++) begin
+      steps = "";
+      missing = "";
+      seen = '{1'b0, 1'b0, 1'b0};
+      for (int k = 0; k < CLEAR_OFFSETS; k++) begin
+        if (clear_total[k][t] !== clear_total[0][t])
+          fail($sformatf("%s: %0d in all at offset %0d, %0d at offset 0", clear_name[t],
+                         clear_total[k][t], k, clear_total[0][t]));
+        if (clear_read[k][t] + clear_kept[k][t] !== clear_total[k][t])
+          missing = {missing, $sformatf(", offset %0d: %0d + %0d of %0d", k, clear_read[k][t],
+                                        clear_kept[k][t], clear_total[k][t])};
+        if (k > 0) begin
+          step = clear_read[k - 1][t] - clear_read[k][t];
+          if (step > 32'(clear_most_step[t]))
+            fail($sformatf("%s: step %0d in the write's cycle at offset %0d", clear_name[t],
+                           $signed(step), k));
+          else seen[step] = 1'b1;
+          steps = {steps, $sformatf(" %0d", step)};
+        end
+      end
+      $display("%s: %0d in all; steps in the clearing write's cycle at offsets 1 to %0d:%s", clear_name[t],
+               clear_total[0][t], CLEAR_OFFSETS - 1, steps);
+      if (missing != "")
+        fail({clear_name[t], ": read before plus read after the clearing write is short of the total",
+              missing});
+      if (!seen[1])
+        fail($sformatf("%s: no offset put a step of 1 in the clearing write's cycle", clear_name[t]));
+      if (clear_most_step[t] == 2 && !seen[2])
+        fail($sformatf("%s: no offset put a step of 2 in the clearing write's cycle", clear_name[t]));
+    end
+
+    // FLAGS
+    for (int k = 0; k < CLEAR_OFFSETS; k++)
+      if (clear_total[k][CLEAR_FLAGS_TARGET] !== 32'(CLEAR_FLAGS_SET))
+        fail($sformatf("FRAME_FLAGS at offset %0d ends %b, expected %b", k,
+                       clear_total[k][CLEAR_FLAGS_TARGET], CLEAR_FLAGS_SET));
+    for (int b = 0; b < 5; b++) begin
+      logic [31:0] flags_read;
+      logic [31:0] flags_kept;
+      logic [31:0] flags_total;
+      int landed = -1;
+      missing = "";
+      for (int k = 0; k < CLEAR_OFFSETS; k++) begin
+        flags_read = clear_read[k][CLEAR_FLAGS_TARGET];
+        flags_kept = clear_kept[k][CLEAR_FLAGS_TARGET];
+        flags_total = clear_total[k][CLEAR_FLAGS_TARGET];
+        if (2'(flags_read[b]) + 2'(flags_kept[b]) !== 2'(flags_total[b]))
+          missing = {missing, $sformatf(", offset %0d: %b + %b of %b", k, flags_read[b], flags_kept[b],
+                                        flags_total[b])};
+        if (k > 0 && clear_read[k - 1][CLEAR_FLAGS_TARGET][b] && !flags_read[b]) landed = k;
+      end
+      if (missing != "")
+        fail($sformatf("FRAME_FLAGS bit %0d: read before plus read after the clearing write is %s%s", b,
+                       "short of the total", missing));
+      if (CLEAR_FLAGS_SET[b]) begin
+        if (landed < 0)
+          fail($sformatf("FRAME_FLAGS bit %0d: no offset put its setting in the clearing write's cycle", b));
+        else $display("FRAME_FLAGS bit %0d: set in the clearing write's cycle at offset %0d", b, landed);
+      end
+    end
+  endtask
+
+  task automatic test_clearing();
+    if (period_ns != 8.0 || pclk_ns != 20.0)
+      stop_now("the clearing case is timed for clk at 8 ns and pclk at 20 ns");
+    @(negedge clk);
+    evt_ready = 1'b0;
+    segment_active = 1'b0;
+    for (int k = 0; k < CLEAR_OFFSETS; k++) begin
+      clear_trial(k, 1'b0);
+      clear_trial(k, 1'b1);
+    end
+    check_clearing();
+    // Events still held go with the reset.
+    allow_cycles(1000);
+    reset_all();
+    repeat (10) @(posedge clk);
+    @(negedge clk);
+    evt_ready = 1'b1;
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1447,6 +1656,7 @@
         test_limits();
       end
       "overrun": test_overrun();
+      "clearing": test_clearing();
       default: stop_now($sformatf("no test named %s", test_name));
     endcase
     repeat (50) @(posedge clk);
--- a/designs/clf_top.json
+++ b/designs/clf_top.json
@@ -76,7 +76,8 @@
       "+test=workload",
       "+test=basic",
       "+test=limits",
-      "+test=overrun"
+      "+test=overrun",
+      "+test=clearing"
     ]
   },
   "spec": "doc/plan.rst",
