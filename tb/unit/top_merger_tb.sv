// Unit testbench of the merger and the event skid buffer.
`timescale 1ns / 1ps

module top_merger_tb;
  import clf_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DUT
  logic             frame_begin = 1'b0;
  logic [15:0]      frame_begin_number = '0;
  logic             frame_begin_admit = 1'b0;
  logic             local_valid = 1'b0;
  logic [63:0]      local_data = '0;
  logic             dispatch = 1'b0;
  logic             frame_end = 1'b0;
  logic [4:0]       frame_end_flags = '0;
  logic [15:0]      frame_end_clusters = '0;
  logic             frame_room;
  logic [3:0]       result_done;
  logic [3:0]       res_valid = '0;
  logic [3:0][63:0] res_data = '0;
  logic [3:0]       res_credit;
  logic             merged_valid;
  logic             merged_ready;
  logic [63:0]      merged_data;
  logic             evt_valid;
  logic             evt_ready = 1'b0;
  logic [63:0]      evt_data;
  logic             answer_valid;
  logic [1:0]       answer_fitter;
  logic [7:0]       answer_tag;
  logic [31:0]      answer_data;
  logic             count_drop_event;

  // The reset and the classifier model are driven from tasks that resume on the
  // clock edge. Their outputs reach the merger 1 ps later, because Verilator runs
  // such a task before the gated clocks rise in the same time step, and the gated
  // registers would take the new values while their gates took the old ones.
  logic        rst_n_late;
  logic        begin_late;
  logic [15:0] begin_number_late;
  logic        begin_admit_late;
  logic        local_valid_late;
  logic [63:0] local_data_late;
  logic        dispatch_late;
  logic        end_late;
  logic [4:0]  end_flags_late;
  logic [15:0] end_clusters_late;

  assign #1ps rst_n_late = rst_n;
  assign #1ps begin_late = frame_begin;
  assign #1ps begin_number_late = frame_begin_number;
  assign #1ps begin_admit_late = frame_begin_admit;
  assign #1ps local_valid_late = local_valid;
  assign #1ps local_data_late = local_data;
  assign #1ps dispatch_late = dispatch;
  assign #1ps end_late = frame_end;
  assign #1ps end_flags_late = frame_end_flags;
  assign #1ps end_clusters_late = frame_end_clusters;

  merger u_merger (
    .clk                (clk),
    .rst_n              (rst_n_late),
    .settled            (1'b1),
    .test_enable        (1'b0),
    .frame_begin        (begin_late),
    .frame_begin_number (begin_number_late),
    .frame_begin_admit  (begin_admit_late),
    .local_valid        (local_valid_late),
    .local_data         (local_data_late),
    .dispatch           (dispatch_late),
    .frame_end          (end_late),
    .frame_end_flags    (end_flags_late),
    .frame_end_clusters (end_clusters_late),
    .frame_room         (frame_room),
    .result_done        (result_done),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .res_credit         (res_credit),
    .evt_valid          (merged_valid),
    .evt_ready          (merged_ready),
    .evt_data           (merged_data),
    .answer_valid       (answer_valid),
    .answer_fitter      (answer_fitter),
    .answer_tag         (answer_tag),
    .answer_data        (answer_data),
    .count_drop_event   (count_drop_event)
  );

  merger_skid u_skid (
    .clk         (clk),
    .rst_n       (rst_n_late),
    .test_enable (1'b0),
    .in_valid    (merged_valid),
    .in_ready    (merged_ready),
    .in_data     (merged_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data)
  );

  // SCOREBOARD
  // Every event carries a unique number in its charge field.
  int errors = 0;
  int id_frame [int];                 // live event number -> frame
  int frame_live [int];               // events of a frame still owed
  int frame_sent [int];               // events of a frame seen at the pins
  int frame_drops [int];
  bit frame_admitted [int];
  bit frame_closed [int];
  logic [4:0] frame_flags [int];
  int frame_clusters [int];
  int next_marker = 0;
  int markers_dropped = 0;
  int drops_total = 0;
  int next_id = 1;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic logic [63:0] make_event(logic [1:0] kind, int frame, logic [1:0] source,
                                             logic second, int id);
    logic [63:0] word;
    word = '0;
    word[63:62] = kind;
    word[61:56] = 6'(frame);
    if (kind == KIND_ELECTRON) begin
      word[55:54] = source;
      word[53] = second;
      word[52:40] = 13'(id * 7);
      word[39:27] = 13'(id * 3);
    end else begin
      word[55:24] = 32'(id * 5);
    end
    word[23:6] = 18'(id);
    word[5:0] = 6'(id % 61 + 3);
    return word;
  endfunction

  function automatic void expect_event(int frame, int id);
    id_frame[id] = frame;
    frame_live[frame] = frame_live[frame] + 1;
  endfunction

  // FITTER MODELS
  typedef struct {
    int frame;
    int id;
    int events;
    longint ready_at;
  } cluster_t;

  cluster_t fitter_queue [4][$];
  int       credits [4] = '{0, 0, 0, 0};
  int       dispatched [4] = '{0, 0, 0, 0};
  int       returned [4] = '{0, 0, 0, 0};
  int       fit_part [4] = '{0, 0, 0, 0};
  bit       answer_request [4] = '{0, 0, 0, 0};
  logic [7:0] answer_request_tag [4];
  longint   cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar f = 0; f < 4; f++) begin : g_fitter
    always @(posedge clk) begin
      automatic int credit_now = credits[f] + (res_credit[f] ? 1 : 0);
      res_valid[f] <= 1'b0;
      if (answer_request[f] && credit_now >= 1) begin
        res_valid[f] <= 1'b1;
        res_data[f] <= {FLIT_ANSWER, 14'd0, answer_request_tag[f], 8'd0, 32'hA5A5_0000 | 32'(f)};
        answer_request[f] = 1'b0;
        credit_now--;
      end else if (fitter_queue[f].size() != 0 && credit_now >= 2
                   && cycle >= fitter_queue[f][0].ready_at) begin
        automatic cluster_t head = fitter_queue[f][0];
        automatic logic [1:0] source = (head.events == 1) ? SOURCE_FIT1 : SOURCE_FIT2;
        res_valid[f] <= 1'b1;
        res_data[f] <= make_event(KIND_ELECTRON, head.frame, source, fit_part[f] == 1,
                                  head.id + fit_part[f]);
        credit_now--;
        if (fit_part[f] + 1 == head.events) begin
          void'(fitter_queue[f].pop_front());
          fit_part[f] = 0;
          if (fitter_queue[f].size() != 0 && fitter_queue[f][0].ready_at < cycle + 20) begin
            fitter_queue[f][0].ready_at = cycle + 20;
          end
        end else begin
          fit_part[f] = fit_part[f] + 1;
        end
      end
      credits[f] = credit_now;
      if (result_done[f]) begin
        returned[f]++;
      end
    end
  end

  // SINK
  int  stall_mode = 1;                 // 1 held low, 0 random
  int  ready_percent = 70;
  logic        last_stalled = 1'b0;
  logic [63:0] last_data;

  always @(posedge clk) begin
    if (stall_mode == 1) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // MONITOR
  logic        drop_watch = 1'b0;
  int          drop_watch_id;
  longint      owed = 0;                // frames ended whose marker has not left the merger
  longint      room_while_owed = 0;     // cycles with frame_room high and two frames owed

  always @(posedge clk) begin
    if (rst_n) begin
      // frames owed a marker
      if (frame_room !== ((owed == 0) || (owed == 1 && !end_late))) begin
        fail($sformatf("frame_room %b with %0d frames owed and frame_end %b", frame_room, owed, end_late));
      end
      if (frame_room && owed >= 2) begin
        room_while_owed++;
      end
      owed = owed + longint'(end_late)
             - longint'(merged_valid && merged_ready && merged_data[63:62] == KIND_MARKER);

      // stream rules
      if (last_stalled && !(evt_valid && evt_data == last_data)) begin
        fail("event changed or vanished while evt_ready was low");
      end
      last_stalled <= evt_valid & ~evt_ready;
      last_data <= evt_data;

      // local drops
      if (count_drop_event) begin
        if (!drop_watch) begin
          fail("drop pulse without a local event");
        end else begin
          automatic int frame = id_frame[drop_watch_id];
          id_frame.delete(drop_watch_id);
          frame_live[frame] = frame_live[frame] - 1;
          frame_drops[frame] = frame_drops[frame] + 1;
          drops_total++;
        end
      end
      drop_watch <= local_valid_late;
      drop_watch_id <= int'(local_data_late[23:6]);

      // output
      if (evt_valid && evt_ready) begin
        case (evt_data[63:62])
          KIND_ELECTRON, KIND_OVERSIZE: begin
            automatic int id = int'(evt_data[23:6]);
            if (!id_frame.exists(id)) begin
              fail($sformatf("unexpected event %0d", id));
            end else if (id_frame[id] != next_marker) begin
              fail($sformatf("event %0d of frame %0d left before marker %0d",
                             id, id_frame[id], next_marker));
            end else begin
              if (evt_data[61:56] != 6'(next_marker)) begin
                fail($sformatf("event %0d has frame field %0d", id, evt_data[61:56]));
              end
              id_frame.delete(id);
              frame_live[next_marker] = frame_live[next_marker] - 1;
              frame_sent[next_marker] = frame_sent[next_marker] + 1;
            end
          end
          KIND_MARKER: begin
            automatic int frame = next_marker;
            automatic logic [4:0] flags = evt_data[36:32];
            if (evt_data[55:40] != 16'(frame) || evt_data[61:56] != 6'(frame)) begin
              fail($sformatf("marker of frame %0d, expected %0d", evt_data[55:40], 16'(frame)));
            end else if (!frame_closed.exists(frame)) begin
              fail($sformatf("marker of frame %0d before the frame ended", frame));
            end else if (!frame_admitted[frame]) begin
              markers_dropped++;
              if (flags != 5'b11000 || evt_data[31:0] != 32'd0) begin
                fail($sformatf("dropped frame %0d marker %h", frame, evt_data));
              end
            end else begin
              automatic logic [4:0] want = frame_flags[frame];
              if (frame_drops[frame] != 0) begin
                want[3] = 1'b1;
              end
              if (frame_live[frame] != 0) begin
                fail($sformatf("marker of frame %0d with %0d events owed", frame,
                               frame_live[frame]));
              end
              if (flags != want) begin
                fail($sformatf("frame %0d flags %b, expected %b", frame, flags, want));
              end
              if (int'(evt_data[31:16]) != frame_sent[frame]) begin
                fail($sformatf("frame %0d marker counts %0d events, %0d seen", frame,
                               evt_data[31:16], frame_sent[frame]));
              end
              if (int'(evt_data[15:0]) != frame_clusters[frame]) begin
                fail($sformatf("frame %0d marker counts %0d clusters", frame, evt_data[15:0]));
              end
            end
            next_marker++;
          end
          default: begin
            fail("event of kind 11");
          end
        endcase
      end
    end
  end

  // ANSWERS
  int answers_seen = 0;
  always @(posedge clk) begin
    if (rst_n && answer_valid) begin
      answers_seen++;
      if (answer_data != (32'hA5A5_0000 | 32'(answer_fitter))) begin
        fail("answer data");
      end
    end
  end

  // CLASSIFIER MODEL
  int class_frame = 0;

  task automatic step();
    @(posedge clk);
    frame_begin <= 1'b0;
    local_valid <= 1'b0;
    dispatch <= 1'b0;
    frame_end <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // One frame of locals local events and fits fitted clusters, one every gap cycles.
  task automatic run_frame(int locals, int fits, int gap, logic [2:0] extra_flags,
                           int fit_time);
    int frame = class_frame;
    bit admit;
    int total = locals + fits;
    int fit_dropped = 0;
    int locals_left = locals;
    int fits_left = fits;
    logic [4:0] flags;

    // admitted while at most one earlier frame waits for its marker
    #2ps;
    admit = (owed <= 1);
    frame_admitted[frame] = admit;
    frame_live[frame] = 0;
    frame_sent[frame] = 0;
    frame_drops[frame] = 0;

    frame_begin <= 1'b1;
    frame_begin_number <= 16'(frame);
    frame_begin_admit <= admit;

    for (int c = 0; c < total; c++) begin
      bit is_local = (locals_left > 0)
                     && (fits_left == 0 || $urandom_range(locals_left + fits_left - 1) < locals_left);
      if (is_local) begin
        locals_left--;
      end else begin
        fits_left--;
      end
      if (admit) begin
        if (is_local) begin
          automatic int id = next_id++;
          automatic logic [1:0] kind = ($urandom_range(4) == 0) ? KIND_OVERSIZE : KIND_ELECTRON;
          automatic logic [1:0] source = $urandom_range(1) ? SOURCE_PAIR : SOURCE_SINGLE;
          local_valid <= 1'b1;
          local_data <= make_event(kind, frame, source, 1'b0, id);
          expect_event(frame, id);
        end else begin
          int best = -1;
          for (int f = 0; f < 4; f++) begin
            if (dispatched[f] - returned[f] < FITTER_QUEUE
                && (best < 0 || dispatched[f] - returned[f] < dispatched[best] - returned[best])) begin
              best = f;
            end
          end
          if (best < 0) begin
            fit_dropped++;
          end else begin
            automatic cluster_t cluster;
            cluster.frame = frame;
            cluster.id = next_id;
            cluster.events = $urandom_range(1, 2);
            cluster.ready_at = cycle + fit_time + $urandom_range(fit_time / 2);
            for (int e = 0; e < cluster.events; e++) begin
              expect_event(frame, next_id + e);
            end
            next_id += cluster.events;
            fitter_queue[best].push_back(cluster);
            dispatched[best]++;
            dispatch <= 1'b1;
          end
        end
      end
      step();
      if (gap > 1) begin
        idle($urandom_range(gap - 1));
      end
    end

    flags = {~admit, ~admit | (fit_dropped != 0), extra_flags};
    frame_flags[frame] = flags;
    frame_clusters[frame] = total;
    frame_closed[frame] = 1'b1;
    if (total == 0) begin
      frame_begin <= 1'b1;
      frame_begin_number <= 16'(frame);
      frame_begin_admit <= admit;
    end
    frame_end <= 1'b1;
    frame_end_flags <= flags;
    frame_end_clusters <= 16'(total);
    step();
    class_frame++;
  endtask

  // A frame without clusters: begin and end in one cycle, or end in the next
  task automatic empty_frame(bit split, logic [2:0] extra_flags);
    int frame = class_frame;
    bit admit;
    logic [4:0] flags;

    #2ps;
    admit = (owed <= 1);
    flags = {~admit, ~admit, extra_flags};
    frame_admitted[frame] = admit;
    frame_live[frame] = 0;
    frame_sent[frame] = 0;
    frame_drops[frame] = 0;
    frame_flags[frame] = flags;
    frame_clusters[frame] = 0;
    frame_closed[frame] = 1'b1;

    frame_begin <= 1'b1;
    frame_begin_number <= 16'(frame);
    frame_begin_admit <= admit;
    if (split) begin
      step();
    end
    frame_end <= 1'b1;
    frame_end_flags <= flags;
    frame_end_clusters <= '0;
    step();
    class_frame++;
  endtask

  // SEQUENCE
  initial begin
    idle(5);
    rst_n <= 1'b1;
    idle(30);
    for (int f = 0; f < 4; f++) begin
      if (credits[f] != RES_CREDITS) begin
        fail($sformatf("fitter %0d holds %0d credits after reset", f, credits[f]));
      end
    end

    // Two open frames and a long stall: frame 1 overflows its queue, frames 2 to 4
    // cannot be admitted. Frame 1 fills the fitters exactly, so its incomplete flag
    // comes from the merger alone.
    stall_mode = 1;
    run_frame(10, 6, 3, 3'b000, 200);
    run_frame(40, 6, 2, 3'b100, 300);
    idle(600);
    answer_request_tag[2] = 8'h5C;
    answer_request[2] = 1'b1;
    idle(20);
    if (answers_seen != 1) begin
      fail("configuration answer did not pass a stalled event stream");
    end
    run_frame(5, 3, 4, 3'b001, 100);
    run_frame(0, 0, 1, 3'b010, 100);
    run_frame(7, 0, 2, 3'b000, 100);
    idle(4000);
    if (next_marker != 0) begin
      fail("a marker left during the stall");
    end
    if (frame_room) begin
      fail("frame_room high during the stall");
    end
    stall_mode = 0;
    ready_percent = 60;
    idle(3000);
    if (next_marker != 5) begin
      fail($sformatf("after the stall %0d markers, expected 5", next_marker));
    end
    if (markers_dropped != 3) begin
      fail($sformatf("%0d dropped markers, expected 3", markers_dropped));
    end
    if (frame_drops[1] != 8) begin
      fail($sformatf("frame 1 dropped %0d local events, expected 8", frame_drops[1]));
    end
    if (frame_flags[1][3] !== 1'b0) begin
      fail("frame 1 had a fit dropped in the classifier model");
    end

    // Random frames with short and long stalls.
    for (int n = 0; n < 40; n++) begin
      stall_mode = ($urandom_range(7) == 0) ? 1 : 0;
      ready_percent = $urandom_range(20, 100);
      run_frame($urandom_range(30), $urandom_range(12), $urandom_range(20, 80),
                3'($urandom_range(7)), $urandom_range(50, 600));
    end
    stall_mode = 0;
    ready_percent = 100;
    idle(8000);

    // More than 65,536 frames end during one stall. The first frames are admitted
    // while the output register takes their markers, every later one is dropped,
    // and all markers leave in order once evt_ready returns.
    begin
      int first_frame;
      int dropped_before;
      int admitted;
      int stall_frames;
      int wait_cycles;

      first_frame = class_frame;
      dropped_before = markers_dropped;
      admitted = 0;
      stall_frames = 65_536 + 1_000;
      wait_cycles = 0;

      stall_mode = 1;
      idle(4);
      room_while_owed = 0;
      for (int n = 0; n < stall_frames; n++) begin
        empty_frame(n % 3 == 2, 3'(n % 2));
        admitted += int'(frame_admitted[first_frame + n]);
      end
      idle(20);
      if (next_marker != first_frame) begin
        fail($sformatf("%0d markers left during the stall", next_marker - first_frame));
      end
      if (owed < stall_frames - 2 || frame_room) begin
        fail($sformatf("after the stall %0d frames owed, frame_room %b", owed, frame_room));
      end
      if (room_while_owed != 0) begin
        fail($sformatf("frame_room high in %0d cycles with two frames owed", room_while_owed));
      end
      if (admitted > 4) begin
        fail($sformatf("%0d frames admitted during the stall", admitted));
      end
      stall_mode = 0;
      ready_percent = 100;
      while (next_marker < class_frame && wait_cycles < 4 * stall_frames) begin
        step();
        wait_cycles++;
      end
      idle(20);
      if (next_marker != class_frame) begin
        fail($sformatf("after the stall %0d markers, expected %0d", next_marker - first_frame, stall_frames));
      end
      if (markers_dropped - dropped_before != stall_frames - admitted) begin
        fail($sformatf("%0d dropped markers, expected %0d", markers_dropped - dropped_before,
                       stall_frames - admitted));
      end
      if (owed != 0 || !frame_room) begin
        fail($sformatf("after the drain %0d frames owed, frame_room %b", owed, frame_room));
      end
      $display("stall of %0d frames: %0d admitted, %0d markers in %0d cycles after it", stall_frames,
               admitted, next_marker - first_frame, wait_cycles);

      // admission returns
      for (int n = 0; n < 3; n++) begin
        run_frame(10, 4, 4, 3'b000, 100);
        idle(1000);
      end
      for (int n = 0; n < 3; n++) begin
        if (!frame_admitted[class_frame - 3 + n]) begin
          fail($sformatf("frame %0d after the stall not admitted", class_frame - 3 + n));
        end
      end
    end

    // final state
    if (class_frame - markers_dropped < 25) begin
      fail($sformatf("only %0d frames admitted", class_frame - markers_dropped));
    end
    if (next_marker != class_frame) begin
      fail($sformatf("%0d markers for %0d frames", next_marker, class_frame));
    end
    if (id_frame.size() != 0) begin
      fail($sformatf("%0d events never left", id_frame.size()));
    end
    for (int f = 0; f < 4; f++) begin
      if (credits[f] != RES_CREDITS || fitter_queue[f].size() != 0) begin
        fail($sformatf("fitter %0d ends with %0d credits", f, credits[f]));
      end
    end
    $display("merger bench: %0d frames, %0d dropped markers, %0d local drops, %0d events",
             class_frame, markers_dropped, drops_total, next_id - 1);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("merger bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
