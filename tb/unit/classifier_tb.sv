// Unit testbench of the classifier with a stripe-buffer model and four fitter link models.
`timescale 1ns / 1ps

module classifier_tb;
  import clf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DUT
  logic             close_valid;
  logic             close_ready;
  close_record_t    close_data;
  logic [8:0]       stripe_write_row;
  logic [6:0]       stripe_write_pair;
  logic [3:0]       stripe_rd_en;
  logic [3:0][7:0]  stripe_rd_addr;
  logic [3:0][31:0] stripe_rd_data;
  logic [3:0]       lnk_valid;
  logic [3:0][63:0] lnk_data;
  logic [3:0]       lnk_credit;
  logic             cfg_valid = 1'b0;
  logic [1:0]       cfg_fitter;
  logic [63:0]      cfg_flit;
  logic             cfg_ready;
  logic             hold;
  logic             frame_room;
  logic [3:0]       result_done;
  logic             frame_begin;
  logic [15:0]      frame_begin_number;
  logic             frame_begin_admit;
  logic             local_valid;
  logic [63:0]      local_data;
  logic             dispatch;
  logic             frame_end;
  logic [4:0]       frame_end_flags;
  logic [15:0]      frame_end_clusters;
  logic [3:0]       fitter_idle;
  logic             count_cluster;
  logic             count_fit;
  logic             count_drop_fit;
  logic             count_drop_frame;
  logic             count_lost;
  logic             settled = 1'b1;      // rst_n reaches the DUT directly
  logic             test_enable = 1'b0;

  // The sequence and the models drive the inputs on the clock edge, and they reach
  // the DUT 1 ps later. A gated clock rises after clk in the same time step, and a
  // simulator may update the inputs in between, so a gated register would take the
  // new value.
  logic             rst_n_late;
  logic             close_valid_late;
  close_record_t    close_data_late;
  logic [8:0]       stripe_write_row_late;
  logic [6:0]       stripe_write_pair_late;
  logic [3:0][31:0] stripe_rd_data_late;
  logic [3:0]       lnk_credit_late;
  logic             cfg_valid_late;
  logic [1:0]       cfg_fitter_late;
  logic [63:0]      cfg_flit_late;
  logic             hold_late;
  logic             frame_room_late;
  logic [3:0]       result_done_late;

  assign #1ps rst_n_late = rst_n;
  assign #1ps close_valid_late = close_valid;
  assign #1ps close_data_late = close_data;
  assign #1ps stripe_write_row_late = stripe_write_row;
  assign #1ps stripe_write_pair_late = stripe_write_pair;
  assign #1ps stripe_rd_data_late = stripe_rd_data;
  assign #1ps lnk_credit_late = lnk_credit;
  assign #1ps cfg_valid_late = cfg_valid;
  assign #1ps cfg_fitter_late = cfg_fitter;
  assign #1ps cfg_flit_late = cfg_flit;
  assign #1ps hold_late = hold;
  assign #1ps frame_room_late = frame_room;
  assign #1ps result_done_late = result_done;

  classifier dut (
    .*,
    .rst_n             (rst_n_late),
    .close_valid       (close_valid_late),
    .close_data        (close_data_late),
    .stripe_write_row  (stripe_write_row_late),
    .stripe_write_pair (stripe_write_pair_late),
    .stripe_rd_data    (stripe_rd_data_late),
    .lnk_credit        (lnk_credit_late),
    .cfg_valid         (cfg_valid_late),
    .cfg_fitter        (cfg_fitter_late),
    .cfg_flit          (cfg_flit_late),
    .hold              (hold_late),
    .frame_room        (frame_room_late),
    .result_done       (result_done_late)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  // STRIPE BUFFER MODEL
  // Four banks of 256 words; read data two cycles after rd_en, held until the next read.
  logic [31:0]      bank_word [4][256];
  logic [3:0][31:0] read_stage;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (stripe_rd_en[b]) begin
        read_stage[b] <= bank_word[b][stripe_rd_addr[b]];
      end
      stripe_rd_data[b] <= read_stage[b];
    end
  end

  function automatic void stripe_clear();
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        bank_word[b][a] = 32'h0;
      end
    end
  endfunction

  function automatic void stripe_put(input int x, input int y, input int value, input bit flag);
    int bank;
    int address;
    bank = y % 4;
    address = 128 * ((y / 4) % 2) + x / 2;
    if (x % 2 == 0) begin
      bank_word[bank][address][11:0] = 12'(value);
      bank_word[bank][address][STRIPE_FLAG0] = flag;
    end else begin
      bank_word[bank][address][23:12] = 12'(value);
      bank_word[bank][address][STRIPE_FLAG1] = flag;
    end
  endfunction

  // CLUSTERS
  typedef struct {
    int x;
    int y;
    int value;
  } pixel_t;

  typedef pixel_t pixel_list_t[$];

  int frame_number = 0;

  function automatic close_record_t make_record(input pixel_list_t pixels, input int count_override);
    close_record_t r;
    int charge;
    int first;
    r = '0;
    r.frame = 16'(frame_number);
    r.x_min = 8'd255;
    r.y_min = 8'd255;
    charge = 0;
    first = 0;
    foreach (pixels[i]) begin
      if (pixels[i].x < int'(r.x_min)) r.x_min = 8'(pixels[i].x);
      if (pixels[i].x > int'(r.x_max)) r.x_max = 8'(pixels[i].x);
      if (pixels[i].y < int'(r.y_min)) r.y_min = 8'(pixels[i].y);
      if (pixels[i].y > int'(r.y_max)) r.y_max = 8'(pixels[i].y);
      if ((pixels[i].y < pixels[first].y) || ((pixels[i].y == pixels[first].y) && (pixels[i].x < pixels[first].x))) begin
        first = i;
      end
      charge += pixels[i].value;
    end
    r.charge = (charge > 262143) ? 18'h3FFFF : 18'(charge);
    r.count = (count_override > 0) ? 6'(count_override) : ((pixels.size() > 63) ? 6'd63 : 6'(pixels.size()));
    r.x_first = 8'(pixels[first].x);
    return r;
  endfunction

  function automatic void place(input pixel_list_t pixels);
    foreach (pixels[i]) begin
      stripe_put(pixels[i].x, pixels[i].y, pixels[i].value, 1'b1);
    end
  endfunction

  function automatic pixel_list_t raster_sorted(input pixel_list_t pixels);
    pixel_list_t sorted;
    sorted = pixels;
    sorted.sort() with (item.y * 256 + item.x);
    return sorted;
  endfunction

  // EXPECTED EVENTS AND CLUSTERS
  logic [63:0] expected_events[$];

  typedef struct {
    logic [63:0] header;
    logic [31:0] entries[$];
  } cluster_t;

  cluster_t expected_clusters[$];

  function automatic logic [63:0] single_event(input close_record_t r);
    return {KIND_ELECTRON, r.frame[5:0], SOURCE_SINGLE, 1'b0, r.y_min, 5'b0, r.x_first, 5'b0, 3'b0, r.charge, r.count};
  endfunction

  function automatic logic [63:0] oversize_event(input close_record_t r);
    return {KIND_OVERSIZE, r.frame[5:0], r.y_min, r.y_max, r.x_min, r.x_max, r.charge, r.count};
  endfunction

  // x = floor((32 * (x_a * v_a + x_b * v_b) + (v_a + v_b) / 2) / (v_a + v_b)), the same for y
  function automatic logic [63:0] pair_event(input close_record_t r, input pixel_t a, input pixel_t b);
    longint sum;
    longint x;
    longint y;
    sum = longint'(a.value) + longint'(b.value);
    x = (32 * (longint'(a.x) * a.value + longint'(b.x) * b.value) + sum / 2) / sum;
    y = (32 * (longint'(a.y) * a.value + longint'(b.y) * b.value) + sum / 2) / sum;
    return {KIND_ELECTRON, r.frame[5:0], SOURCE_PAIR, 1'b0, 13'(y), 13'(x), 3'b0, r.charge, r.count};
  endfunction

  function automatic cluster_t fit_cluster(input close_record_t r, input pixel_list_t members, input int cluster_number);
    cluster_t c;
    pixel_list_t sorted;
    int n;
    n = int'(r.count);
    c.header = {FLIT_HEADER, r.frame[5:0], 8'(cluster_number), 5'(n), r.x_min, r.y_min,
                3'(r.y_max - r.y_min), 5'(r.x_max - r.x_min), 19'b0};
    sorted = raster_sorted(members);
    for (int i = 0; i < n; i++) begin
      if (i < sorted.size()) begin
        c.entries.push_back({1'b1, 2'b0, 5'(sorted[i].x - int'(r.x_min)), 1'b0, 3'(sorted[i].y - int'(r.y_min)), 8'b0, 12'(sorted[i].value)});
      end else begin
        c.entries.push_back(32'h0);
      end
    end
    return c;
  endfunction

  // RECORD DRIVER
  // record_queue stands for the labeler's closed-cluster FIFO. Records of a close
  // schedule enter it as the labeler pushes them: a cluster record only while two
  // entries are free, otherwise it is dropped; a frame-end record once one is free.
  localparam int CLOSE_FIFO_DEPTH = 16;

  typedef struct {
    close_record_t record;
    int            gap;                     // idle cycles before the push
  } arrival_t;

  close_record_t record_queue[$];
  arrival_t      arrivals[$];
  int            close_drops = 0;
  int            close_peak = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      int occupancy;
      occupancy = record_queue.size();
      if (close_valid && close_ready) begin
        void'(record_queue.pop_front());
      end
      if (arrivals.size() > 0) begin
        arrival_t next;
        next = arrivals[0];
        if (next.gap > 0) begin
          arrivals[0].gap = next.gap - 1;
        end else if (next.record.frame_end) begin
          if (occupancy < CLOSE_FIFO_DEPTH) begin
            record_queue.push_back(next.record);
            void'(arrivals.pop_front());
          end
        end else begin
          if (occupancy < CLOSE_FIFO_DEPTH - 1) begin
            record_queue.push_back(next.record);
          end else begin
            close_drops++;
            fail($sformatf("close FIFO full: record at (%0d, %0d) dropped", next.record.x_first, next.record.y_min));
          end
          void'(arrivals.pop_front());
        end
      end
      if (record_queue.size() > close_peak) close_peak = record_queue.size();
      if (record_queue.size() > 0) begin
        close_valid <= 1'b1;
        close_data <= record_queue[0];
      end else begin
        close_valid <= 1'b0;
      end
    end
  end

  // FITTER LINK MODELS
  // Each fitter grants eight credits after reset and returns one a cycle for every flit,
  // unless its returns are stalled.
  int  credits_owed [4];
  bit  credit_stall [4];
  bit  auto_done = 1'b1;
  int  done_requests [4];
  int  done_given [4];
  int  pulses_now [4];
  int  pulses_before [4];
  int  flits_seen [4];
  int  queued_model [4];
  int  cluster_left [4];
  int  headers_seen [4];
  int  config_seen [4];
  cluster_t receiving [4];
  cluster_t received_clusters[$];
  int  received_links[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      lnk_credit <= '0;
      result_done <= '0;
      for (int f = 0; f < 4; f++) begin
        credits_owed[f] = LNK_CREDITS;
        pulses_now[f] = 0;
        pulses_before[f] = 0;
        flits_seen[f] = 0;
        queued_model[f] = 0;
        cluster_left[f] = 0;
        done_requests[f] = 0;
        done_given[f] = 0;
      end
    end else begin
      for (int f = 0; f < 4; f++) begin
        logic [1:0] kind;
        int         spare;
        bit         done_now;
        kind = lnk_data[f][63:62];
        done_now = 1'b0;

        // credit rule: decided one cycle earlier with the credits of that cycle
        spare = pulses_before[f] - flits_seen[f];
        if (lnk_valid[f]) begin
          flits_seen[f]++;
          credits_owed[f]++;
          if ((kind == FLIT_CONFIG) && (spare < 1)) fail($sformatf("link %0d: configuration flit without a credit", f));
          if ((kind != FLIT_CONFIG) && (spare < 2)) fail($sformatf("link %0d: cluster flit with %0d credits", f, spare));
          case (kind)
            FLIT_HEADER: begin
              if (cluster_left[f] != 0) fail($sformatf("link %0d: header inside a cluster", f));
              receiving[f].header = lnk_data[f];
              receiving[f].entries.delete();
              cluster_left[f] = int'(lnk_data[f][47:43]);
              headers_seen[f]++;
              queued_model[f]++;
            end
            FLIT_PIXELS: begin
              if (cluster_left[f] == 0) fail($sformatf("link %0d: pixel flit outside a cluster", f));
              receiving[f].entries.push_back(lnk_data[f][31:0]);
              cluster_left[f]--;
              if (cluster_left[f] > 0) begin
                receiving[f].entries.push_back({2'b00, lnk_data[f][61:32]});
                cluster_left[f]--;
              end else if (lnk_data[f][63:32] != {FLIT_PIXELS, 30'b0}) begin
                fail($sformatf("link %0d: upper half of an odd last flit not empty", f));
              end
              if (cluster_left[f] == 0) begin
                received_clusters.push_back(receiving[f]);
                received_links.push_back(f);
                done_now = auto_done;
              end
            end
            FLIT_CONFIG: begin
              if (cluster_left[f] != 0) fail($sformatf("link %0d: configuration flit inside a cluster", f));
              config_seen[f]++;
            end
            default: fail($sformatf("link %0d: flit of type %b", f, kind));
          endcase
        end
        pulses_before[f] = pulses_now[f];
        pulses_now[f] += int'(lnk_credit[f]);

        lnk_credit[f] <= !credit_stall[f] && (credits_owed[f] > 0);
        if (!credit_stall[f] && (credits_owed[f] > 0)) credits_owed[f]--;

        if (!done_now && (done_given[f] < done_requests[f])) begin
          done_now = 1'b1;
          done_given[f]++;
        end
        result_done[f] <= done_now;
        if (done_now) queued_model[f]--;
      end
    end
  end

  // MERGER-SIDE MONITOR
  bit          frame_is_open = 1'b0;
  logic [15:0] open_frame;
  int          begins_seen = 0;
  logic [15:0] begin_numbers[$];
  logic        begin_admits[$];
  logic [4:0]  end_flags[$];
  logic [15:0] end_clusters[$];
  int          dispatches = 0;
  int          counted_cluster = 0;
  int          counted_fit = 0;
  int          counted_drop_fit = 0;
  int          counted_drop_frame = 0;
  int          counted_lost = 0;
  longint      cycle_count = 0;
  longint      end_cycles[$];
  bit          end_with_begin[$];

  always @(posedge clk) begin
    cycle_count++;
    if (rst_n) begin
      if (frame_end) begin
        end_cycles.push_back(cycle_count);
        end_with_begin.push_back(frame_begin);
      end
      if (frame_begin) begin
        if (frame_is_open) fail("frame_begin while a frame is open");
        frame_is_open = 1'b1;
        open_frame = frame_begin_number;
        begin_numbers.push_back(frame_begin_number);
        begin_admits.push_back(frame_begin_admit);
      end
      if (local_valid) begin
        int found;
        found = -1;
        if (!frame_is_open) fail("local event outside a frame");
        if (local_data[61:56] != open_frame[5:0]) fail($sformatf("event %h in frame %0d", local_data, open_frame));
        foreach (expected_events[i]) begin
          if ((found < 0) && (expected_events[i] == local_data)) found = i;
        end
        if (found < 0) begin
          fail($sformatf("unexpected local event %h", local_data));
        end else begin
          expected_events.delete(found);
        end
      end
      if (dispatch) begin
        if (!frame_is_open) fail("dispatch outside a frame");
        dispatches++;
      end
      if (frame_end) begin
        if (!frame_is_open) fail("frame_end without frame_begin");
        frame_is_open = 1'b0;
        end_flags.push_back(frame_end_flags);
        end_clusters.push_back(frame_end_clusters);
      end
      if (count_fit != dispatch) fail("count_fit differs from dispatch");
      counted_cluster += int'(count_cluster);
      counted_fit += int'(count_fit);
      counted_drop_fit += int'(count_drop_fit);
      counted_drop_frame += int'(count_drop_frame);
      counted_lost += int'(count_lost);
    end
  end

  // TEST SETTINGS
  // The test sequence sets these; a clocked process applies them, so the DUT inputs
  // never change at the clock edge from the sequence itself.
  logic [8:0]  write_row_setting = '0;
  logic [6:0]  write_pair_setting = '0;
  logic        hold_setting = 1'b0;
  logic        frame_room_setting = 1'b1;
  logic [1:0]  cfg_fitter_setting = '0;
  logic [63:0] cfg_flit_setting = '0;
  int          cfg_requests = 0;
  int          cfg_sent = 0;

  always @(posedge clk) begin
    stripe_write_row <= write_row_setting;
    stripe_write_pair <= write_pair_setting;
    hold <= hold_setting;
    frame_room <= frame_room_setting;
    if (cfg_valid && cfg_ready) begin
      cfg_valid <= 1'b0;
      cfg_sent++;
    end else if (!cfg_valid && (cfg_sent < cfg_requests)) begin
      cfg_valid <= 1'b1;
      cfg_fitter <= cfg_fitter_setting;
      cfg_flit <= cfg_flit_setting;
    end
  end

  // TEST STEPS
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      if ((arrivals.size() == 0) && (record_queue.size() == 0) && !close_valid && (lnk_valid == '0) && !local_valid) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic check_clusters();
    for (int f = 0; f < 4; f++) begin
      if (fitter_idle[f] != (queued_model[f] == 0)) fail($sformatf("fitter_idle[%0d] is %b with %0d queued", f, fitter_idle[f], queued_model[f]));
    end
    while (received_clusters.size() > 0) begin
      cluster_t got;
      int found;
      got = received_clusters.pop_front();
      void'(received_links.pop_front());
      found = -1;
      foreach (expected_clusters[i]) begin
        if ((found < 0) && (expected_clusters[i].header == got.header)) found = i;
      end
      if (found < 0) begin
        fail($sformatf("unexpected cluster header %h", got.header));
      end else begin
        if (got.entries.size() != expected_clusters[found].entries.size()) begin
          fail($sformatf("cluster %h: %0d entries, expected %0d", got.header, got.entries.size(), expected_clusters[found].entries.size()));
        end else begin
          foreach (got.entries[i]) begin
            logic [31:0] want;
            want = expected_clusters[found].entries[i];
            if (i % 2 == 1) want[31:30] = 2'b00;
            if (got.entries[i] != want) fail($sformatf("cluster %h entry %0d: %h, expected %h", got.header, i, got.entries[i], want));
          end
        end
        expected_clusters.delete(found);
      end
    end
    if (expected_clusters.size() != 0) begin
      fail($sformatf("%0d expected clusters not received", expected_clusters.size()));
      expected_clusters.delete();
    end
    if (expected_events.size() != 0) begin
      foreach (expected_events[i]) fail($sformatf("expected local event %h not seen", expected_events[i]));
      expected_events.delete();
    end
  endtask

  task automatic check_frame(input logic admit, input logic [4:0] flags, input int clusters);
    if (begin_numbers.size() != 1 || end_flags.size() != 1) begin
      fail($sformatf("frame %0d: %0d begins and %0d ends", frame_number, begin_numbers.size(), end_flags.size()));
    end else begin
      if (begin_numbers[0] != 16'(frame_number)) fail($sformatf("frame_begin_number %0d, expected %0d", begin_numbers[0], frame_number));
      if (begin_admits[0] != admit) fail($sformatf("frame %0d admit %b, expected %b", frame_number, begin_admits[0], admit));
      if (end_flags[0] != flags) fail($sformatf("frame %0d flags %b, expected %b", frame_number, end_flags[0], flags));
      if (end_clusters[0] != 16'(clusters)) fail($sformatf("frame %0d clusters %0d, expected %0d", frame_number, end_clusters[0], clusters));
    end
    begin_numbers.delete();
    begin_admits.delete();
    end_flags.delete();
    end_clusters.delete();
  endtask

  task automatic check_counts(input int cluster, input int fit, input int drop_fit, input int drop_frame, input int lost);
    if (counted_cluster != cluster) fail($sformatf("count_cluster %0d, expected %0d", counted_cluster, cluster));
    if (counted_fit != fit) fail($sformatf("count_fit %0d, expected %0d", counted_fit, fit));
    if (counted_drop_fit != drop_fit) fail($sformatf("count_drop_fit %0d, expected %0d", counted_drop_fit, drop_fit));
    if (counted_drop_frame != drop_frame) fail($sformatf("count_drop_frame %0d, expected %0d", counted_drop_frame, drop_frame));
    if (counted_lost != lost) fail($sformatf("count_lost %0d, expected %0d", counted_lost, lost));
    counted_cluster = 0;
    counted_fit = 0;
    counted_drop_fit = 0;
    counted_drop_frame = 0;
    counted_lost = 0;
  endtask

  function automatic close_record_t frame_end_record(input bit incomplete, input bit label_miss, input bit long_frame, input bit short_frame);
    close_record_t r;
    r = '0;
    r.frame_end = 1'b1;
    r.frame = 16'(frame_number);
    r.incomplete = incomplete;
    r.label_miss = label_miss;
    r.long_frame = long_frame;
    r.short_frame = short_frame;
    return r;
  endfunction

  function automatic pixel_t px(input int x, input int y, input int value);
    pixel_t p;
    p.x = x;
    p.y = y;
    p.value = value;
    return p;
  endfunction

  // A cluster that is classified locally or fitted, with its expected outcome
  int cluster_index = 0;

  function automatic close_record_t expect_cluster(input pixel_list_t pixels, input int count_override, input pixel_list_t members);
    close_record_t r;
    r = make_record(pixels, count_override);
    place(pixels);
    if (r.count == 6'd1) begin
      expected_events.push_back(single_event(r));
    end else if ((r.count == 6'd2) && (r.y_max - r.y_min <= 1) && (r.x_max - r.x_min <= 1)) begin
      pixel_list_t sorted;
      sorted = raster_sorted(pixels);
      expected_events.push_back(pair_event(r, sorted[0], sorted[1]));
    end else if ((r.count >= 3) && (r.count <= 25) && (r.y_max - r.y_min <= 5) && (r.x_max - r.x_min <= 24)) begin
      expected_clusters.push_back(fit_cluster(r, (members.size() > 0) ? members : pixels, cluster_index));
    end else begin
      expected_events.push_back(oversize_event(r));
    end
    cluster_index++;
    return r;
  endfunction

  task automatic add_cluster(input pixel_list_t pixels, input int count_override, input pixel_list_t members);
    record_queue.push_back(expect_cluster(pixels, count_override, members));
  endtask

  // A record that the labeler pushes after gap idle cycles
  task automatic schedule(input close_record_t r, input int gap);
    arrival_t a;
    a.record = r;
    a.gap = gap;
    arrivals.push_back(a);
  endtask

  // A cluster whose rows are gone, or that is dropped, gives no event
  task automatic schedule_silent(input pixel_list_t pixels, input int gap);
    schedule(make_record(pixels, 0), gap);
    cluster_index++;
  endtask

  task automatic wait_schedule();
    while (arrivals.size() > 0) @(posedge clk);
  endtask

  // WRITER POSITION
  // The classifier counts the writer's frames from the changes of bit 8 of the
  // write row, so the writer passes through every frame, and each step is held
  // for two cycles to be seen whatever the order of the processes at the edge.
  // Rows are written in order, so the writer passes rows 1 to 7 on its way up, and
  // a frame that it leaves is full, with its last pair written, unless it is cut.
  int writer_frame = 0;
  int writer_row = 0;

  task automatic set_writer(input int row, input int pair);
    writer_row = row;
    write_row_setting = {1'(writer_frame), 8'(row)};
    write_pair_setting = 7'(pair);
    repeat (2) @(posedge clk);
  endtask

  task automatic climb_writer(input int row);
    while (writer_row + 1 < row && writer_row < 8) set_writer(writer_row + 1, 127);
  endtask

  task automatic next_writer_frame(input bit full);
    if (full) begin
      climb_writer(255);
      set_writer(255, 127);
    end
    writer_frame++;
    set_writer(0, 0);
  endtask

  task automatic move_writer(input int frame, input int row, input int pair);
    while (writer_frame < frame) next_writer_frame(1'b1);
    climb_writer(row);
    writer_row = row;
    write_row_setting = {1'(frame), 8'(row)};
    write_pair_setting = 7'(pair);
  endtask

  // The writer defaults to row 0 of the frame, which keeps every window readable.
  task automatic start_frame(input int number);
    frame_number = number;
    move_writer(number, 0, 0);
    cluster_index = 0;
    stripe_clear();
  endtask

  // TESTS
  pixel_list_t empty_list;

  initial begin
    pixel_list_t c;
    pixel_list_t m;
    close_data = '0;
    for (int f = 0; f < 4; f++) begin
      credit_stall[f] = 1'b0;
      headers_seen[f] = 0;
      config_seen[f] = 0;
    end
    stripe_clear();
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // single, pairs, oversize
    start_frame(0);
    c = '{px(10, 20, 100)};
    add_cluster(c, 0, empty_list);
    c = '{px(30, 40, 100), px(31, 40, 300)};
    add_cluster(c, 0, empty_list);
    c = '{px(51, 60, 4095), px(50, 61, 7)};
    add_cluster(c, 0, empty_list);
    c = '{px(61, 60, 100), px(60, 61, 300)};
    add_cluster(c, 0, empty_list);
    c = '{px(70, 80, 1), px(70, 81, 2)};
    add_cluster(c, 0, empty_list);
    c = '{px(0, 3, 9), px(1, 4, 4094)};
    add_cluster(c, 0, empty_list);
    c = '{px(254, 99, 300), px(255, 99, 301)};
    add_cluster(c, 0, empty_list);
    c = '{px(90, 100, 5), px(91, 100, 6)};
    add_cluster(c, 30, empty_list);
    c = '{px(120, 10, 9), px(120, 11, 9), px(120, 12, 9), px(120, 13, 9), px(120, 14, 9), px(120, 15, 9), px(120, 16, 9)};
    add_cluster(c, 0, empty_list);
    c = '{px(20, 150, 1000), px(21, 150, 1000), px(22, 150, 1000)};
    add_cluster(c, 63, empty_list);
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b00000, 10);
    check_counts(10, 0, 0, 0, 0);
    $display("frame 0: single, pair and oversize events done");

    // fitted clusters: a U with another cluster inside its box, an odd window origin,
    // six rows across all banks, and a 25-pixel row longer than the credits
    start_frame(1);
    c = '{px(101, 10, 11), px(101, 11, 12), px(101, 12, 13), px(101, 13, 14), px(102, 13, 15), px(103, 13, 16),
          px(104, 13, 17), px(105, 13, 18), px(105, 12, 19), px(105, 11, 20), px(105, 10, 21)};
    add_cluster(c, 0, empty_list);
    c = '{px(103, 10, 500), px(103, 11, 600)};
    add_cluster(c, 0, empty_list);
    c = '{px(7, 2, 31), px(7, 3, 32), px(7, 4, 33), px(7, 5, 34), px(8, 6, 35), px(9, 7, 36), px(10, 7, 37)};
    add_cluster(c, 0, empty_list);
    c.delete();
    for (int x = 3; x <= 27; x++) c.push_back(px(x, 1, 100 + x));
    add_cluster(c, 0, empty_list);
    c = '{px(200, 0, 1), px(201, 1, 2), px(202, 0, 3)};
    add_cluster(c, 0, empty_list);
    record_queue.push_back(frame_end_record(1'b0, 1'b1, 1'b0, 1'b0));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b00100, 5);
    check_counts(5, 4, 0, 0, 0);
    $display("frame 1: fitted clusters done");

    // pixel count differs from the flood fill: more members than counted, then fewer,
    // then a box whose third row the fill does not reach and whose last row holds
    // only a pixel that is not connected
    start_frame(2);
    c = '{px(40, 30, 1), px(41, 30, 2), px(42, 31, 3), px(43, 32, 4), px(44, 32, 5), px(45, 33, 6), px(46, 33, 7)};
    add_cluster(c, 5, empty_list);
    c = '{px(60, 30, 8), px(61, 31, 9), px(62, 32, 10), px(63, 33, 11)};
    m = c;
    add_cluster(c, 6, m);
    c = '{px(80, 30, 12), px(81, 30, 13), px(82, 31, 14), px(82, 33, 15)};
    m = '{px(80, 30, 12), px(81, 30, 13), px(82, 31, 14)};
    add_cluster(c, 0, m);
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b1, 1'b0));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b00010, 3);
    check_counts(3, 3, 0, 0, 0);
    $display("frame 2: count mismatch done");

    // rows overwritten: beyond y_min + 7, at y_min + 7 from pair 100, and at y_min + 7
    // up to pair 99
    start_frame(3);
    c = '{px(10, 50, 1), px(11, 50, 2), px(12, 51, 3)};
    move_writer(3, 58, 0);
    @(posedge clk);
    record_queue.push_back(make_record(c, 0));
    place(c);
    wait_idle();
    move_writer(3, 57, 100);
    repeat (2) @(posedge clk);
    c = '{px(20, 50, 1), px(21, 51, 2)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    wait_idle();
    c = '{px(30, 50, 1), px(31, 50, 2), px(32, 51, 3)};
    move_writer(3, 56, 127);
    cluster_index = 2;
    repeat (2) @(posedge clk);
    move_writer(3, 57, 99);
    @(posedge clk);
    add_cluster(c, 0, empty_list);
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b1));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b01001, 3);
    check_counts(3, 1, 0, 0, 2);
    $display("frame 3: lost rule done");

    // a cluster of frame 4 read while the writer is in frame 5, then one from too far back
    start_frame(4);
    move_writer(5, 1, 0);
    @(posedge clk);
    c = '{px(10, 250, 1), px(11, 251, 2), px(11, 252, 3), px(12, 253, 4), px(12, 254, 5), px(12, 255, 6)};
    add_cluster(c, 0, empty_list);
    c = '{px(40, 246, 1), px(41, 247, 2), px(42, 248, 3)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b01000, 2);
    check_counts(2, 1, 0, 0, 1);
    $display("frame 4: frame wrap of the lost rule done");

    // hold, then every queue full
    start_frame(5);
    hold_setting = 1'b1;
    @(posedge clk);
    c = '{px(10, 50, 1), px(11, 50, 2), px(12, 51, 3)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    wait_idle();
    hold_setting = 1'b0;
    auto_done = 1'b0;
    cluster_index = 1;
    for (int i = 0; i < 12; i++) begin
      c = '{px(2 + 10 * i, 60, 1 + i), px(3 + 10 * i, 60, 2), px(4 + 10 * i, 61, 3)};
      add_cluster(c, 0, empty_list);
    end
    c = '{px(10, 70, 1), px(11, 70, 2), px(12, 71, 3)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    wait_idle();
    // fewest queued first: the twelve clusters go round the four fitters
    for (int i = 0; i < 12; i++) begin
      if (received_links[i] != i % 4) fail($sformatf("cluster %0d went to fitter %0d, expected %0d", i, received_links[i], i % 4));
    end
    check_clusters();
    for (int f = 0; f < 4; f++) begin
      if (headers_seen[f] < 3) fail($sformatf("fitter %0d got %0d clusters before the queues filled", f, headers_seen[f]));
      if (fitter_idle[f]) fail($sformatf("fitter %0d idle with a full queue", f));
    end
    // one place frees at fitter 2, so the next cluster must go there
    for (int f = 0; f < 4; f++) headers_seen[f] = 0;
    done_requests[2]++;
    repeat (3) @(posedge clk);
    cluster_index = 14;
    c = '{px(10, 80, 1), px(11, 80, 2), px(12, 81, 3)};
    add_cluster(c, 0, empty_list);
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0));
    wait_idle();
    check_clusters();
    if (headers_seen[2] != 1) fail("the cluster after a free place did not go to fitter 2");
    check_frame(1'b1, 5'b01000, 15);
    check_counts(15, 13, 2, 0, 0);
    for (int f = 0; f < 4; f++) begin
      done_requests[f] += 3;
    end
    repeat (20) @(posedge clk);
    auto_done = 1'b1;
    $display("frame 5: hold and full queues done");

    // configuration flits: one at idle, one on the link that a long cluster holds
    start_frame(6);
    cfg_fitter_setting = 2'd3;
    cfg_flit_setting = {FLIT_CONFIG, 1'b1, 1'b0, 3'b0, 9'd17, 8'h5A, 8'h0, 32'h0};
    cfg_requests++;
    while (cfg_sent < 1) @(posedge clk);
    // fitter 0 returns no credits, so the 14-flit cluster stops after seven flits
    // with one credit left, which it must keep
    credit_stall[0] = 1'b1;
    c.delete();
    for (int x = 3; x <= 27; x++) c.push_back(px(x, 14, 200 + x));
    add_cluster(c, 0, empty_list);
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0));
    repeat (12) @(posedge clk);
    if (headers_seen[0] != 1) fail("the long cluster did not start on fitter 0");
    cfg_fitter_setting = 2'd0;
    cfg_requests++;
    begin
      int first_flit;
      first_flit = flits_seen[0] - 1;
      while (flits_seen[0] < first_flit + 7) @(posedge clk);
      repeat (30) @(posedge clk);
      if (flits_seen[0] != first_flit + 7) fail($sformatf("%0d flits sent without credit returns", flits_seen[0] - first_flit));
    end
    if ((cfg_sent != 1) || (config_seen[0] != 0)) fail("configuration flit sent into a cluster");
    credit_stall[0] = 1'b0;
    while (cfg_sent < 2) @(posedge clk);
    wait_idle();
    check_clusters();
    if ((config_seen[3] != 1) || (config_seen[0] != 1)) fail($sformatf("configuration flits seen %0d and %0d", config_seen[3], config_seen[0]));
    check_frame(1'b1, 5'b00000, 1);
    check_counts(1, 1, 0, 0, 0);
    $display("frame 6: configuration flits done");

    // a frame that is not admitted, then an empty frame that is
    start_frame(9);
    frame_room_setting = 1'b0;
    c = '{px(10, 50, 1)};
    record_queue.push_back(make_record(c, 0));
    c = '{px(20, 50, 1), px(21, 50, 2), px(22, 51, 3)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    record_queue.push_back(frame_end_record(1'b0, 1'b1, 1'b0, 1'b0));
    wait_idle();
    check_clusters();
    check_frame(1'b0, 5'b11100, 2);
    check_counts(2, 0, 0, 2, 0);
    start_frame(10);
    frame_room_setting = 1'b1;
    record_queue.push_back(frame_end_record(1'b1, 1'b0, 1'b0, 1'b0));
    wait_idle();
    check_frame(1'b1, 5'b01000, 0);
    check_counts(0, 0, 0, 0, 0);
    $display("frames 9 and 10: admission done");

    // a close every cycle for 128 cycles: fits and pairs wait for the window while
    // singles, oversize and lost records pass them, and the frame-end record waits
    // for the last fit
    start_frame(11);
    move_writer(11, 44, 0);
    close_peak = 0;
    for (int i = 0; i < 128; i++) begin
      case (i)
        0: c = '{px(10, 40, 11), px(11, 40, 12), px(12, 41, 13)};
        30: c = '{px(30, 40, 400), px(31, 41, 90)};
        60: c = '{px(40, 40, 21), px(41, 41, 22), px(42, 41, 23), px(43, 42, 24)};
        61: c = '{px(50, 40, 31), px(50, 41, 32), px(51, 42, 33)};
        100: c = '{px(60, 40, 7), px(60, 41, 3000)};
        126: c = '{px(70, 40, 41), px(71, 40, 42), px(72, 40, 43)};
        127: c = '{px(80, 40, 51), px(81, 41, 52), px(81, 42, 53)};
        default: c.delete();
      endcase
      if (c.size() > 0) begin
        schedule(expect_cluster(c, 0, empty_list), 0);
      end else if (i % 4 == 0) begin
        c = '{px(64 + 2 * (i / 4), 44, 100 + i)};
        schedule(expect_cluster(c, 0, empty_list), 0);
      end else if (i % 4 == 1) begin
        c = '{px(130 + 2 * (i / 4), 46, 50), px(131 + 2 * (i / 4), 46, 60)};
        schedule(expect_cluster(c, 40, empty_list), 0);
      end else if (i % 4 == 2) begin
        c = '{px(100 + 2 * (i / 4), 20, 1), px(101 + 2 * (i / 4), 21, 2)};
        schedule_silent(c, 0);
      end else begin
        c = '{px(100 + 2 * (i / 4), 20, 1), px(101 + 2 * (i / 4), 20, 2), px(102 + 2 * (i / 4), 21, 3)};
        schedule_silent(c, 0);
      end
    end
    schedule(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0), 0);
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b01000, 128);
    check_counts(128, 5, 0, 0, 61);
    $display("frame 11: a close every cycle done, at most %0d records in the close FIFO", close_peak);

    // dot grid: 128 one-pixel closes in 128 cycles after every dotted row, and a
    // next frame that starts right after the frame-end record
    close_peak = 0;
    for (int frame = 12; frame <= 13; frame++) begin
      start_frame(frame);
      for (int row = 0; row < ((frame == 12) ? 6 : 2); row++) begin
        for (int x = 0; x < 256; x += 2) begin
          c = '{px(x, 2 * row, 200 + (x + 2 * row) % 7)};
          schedule(expect_cluster(c, 0, empty_list), ((x == 0) && (row > 0)) ? 124 : 0);
        end
      end
      schedule(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0), (frame == 12) ? 4 : 0);
    end
    wait_idle();
    check_clusters();
    for (int frame = 12; frame <= 13; frame++) begin
      if ((begin_numbers.size() == 0) || (end_clusters.size() == 0)) begin
        fail($sformatf("frame %0d missing", frame));
      end else begin
        if (begin_numbers.pop_front() != 16'(frame)) fail($sformatf("frame %0d began out of order", frame));
        if (!begin_admits.pop_front()) fail($sformatf("frame %0d not admitted", frame));
        if (end_flags.pop_front() != 5'b00000) fail($sformatf("frame %0d flags", frame));
        if (end_clusters.pop_front() != 16'((frame == 12) ? 768 : 256)) fail($sformatf("frame %0d cluster count", frame));
      end
    end
    check_counts(1024, 0, 0, 0, 0);
    // Only the first record of each frame holds the stage for a cycle.
    if (close_peak > 2) fail($sformatf("dot grid: %0d records waited in the close FIFO, expected at most 2", close_peak));
    $display("dot grid frames 12 and 13 done, at most %0d records in the close FIFO", close_peak);

    // lost at the record stage and at hand-off in the same cycle, then dropped for
    // hold at both places in the same cycle; the counter pulses must add up
    for (int frame = 15; frame <= 16; frame++) begin
      start_frame(frame);
      credit_stall[0] = 1'b1;
      c.delete();
      for (int x = 3; x <= 27; x++) c.push_back(px(x, 14, 300 + x));
      schedule(expect_cluster(c, 0, empty_list), 0);
      c = '{px(100, 10, 1), px(101, 10, 2), px(102, 11, 3)};
      place(c);
      schedule_silent(c, 0);
      wait_schedule();
      repeat (30) @(posedge clk);
      if (frame == 15) begin
        move_writer(15, 30, 0);
      end else begin
        hold_setting = 1'b1;
      end
      repeat (3) @(posedge clk);
      for (int i = 0; i < 60; i++) begin
        c = '{px(2 * i, 10, 1), px(2 * i + 1, 10, 2), px(2 * i + 2, 11, 3)};
        schedule_silent(c, 0);
      end
      repeat (20) @(posedge clk);
      credit_stall[0] = 1'b0;
      schedule(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0), 0);
      wait_idle();
      hold_setting = 1'b0;
      check_clusters();
      check_frame(1'b1, 5'b01000, 62);
      if (frame == 15) begin
        check_counts(62, 1, 0, 0, 61);
      end else begin
        check_counts(62, 1, 61, 0, 0);
      end
    end
    $display("frames 15 and 16: lost and dropped at both stages done");

    // the writer in row y_min + 7 for thousands of cycles: kept up to pair 99,
    // lost from pair 100
    start_frame(17);
    move_writer(17, 57, 99);
    repeat (3000) @(posedge clk);
    c = '{px(10, 50, 1), px(11, 50, 2), px(12, 51, 3)};
    add_cluster(c, 0, empty_list);
    wait_idle();
    move_writer(17, 57, 100);
    repeat (3000) @(posedge clk);
    c = '{px(20, 50, 1), px(21, 50, 2), px(22, 51, 3)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    cluster_index++;
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b01000, 2);
    check_counts(2, 1, 0, 0, 1);
    $display("frame 17: pair rule in row y_min + 7 done");

    // the writer two frames on, in a row that looks safe
    start_frame(18);
    move_writer(20, 2, 0);
    repeat (2) @(posedge clk);
    c = '{px(10, 50, 1), px(11, 50, 2), px(12, 51, 3)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    cluster_index++;
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b01000, 1);
    check_counts(1, 0, 0, 0, 1);
    $display("frame 18: a record two frames behind the writer done");

    // frame-end records with no frame open, back to back: each frame begins and
    // ends in one cycle, admitted and then dropped
    for (int burst = 0; burst < 2; burst++) begin
      int first;
      first = 21 + 8 * burst;
      start_frame(first);
      frame_room_setting = (burst == 0);
      repeat (2) @(posedge clk);
      end_cycles.delete();
      end_with_begin.delete();
      for (int n = 0; n < 8; n++) begin
        frame_number = first + n;
        record_queue.push_back(frame_end_record(1'b0, 1'b0, n % 3 == 1, n % 2 == 1));
      end
      wait_idle();
      if (end_cycles.size() != 8 || begin_numbers.size() != 8) begin
        fail($sformatf("frames %0d to %0d: %0d begins and %0d ends", first, first + 7, begin_numbers.size(),
                       end_cycles.size()));
      end else begin
        for (int n = 0; n < 8; n++) begin
          logic [4:0] want;
          want = {burst == 1, burst == 1, 1'b0, n % 3 == 1, n % 2 == 1};
          if (!end_with_begin[n]) fail($sformatf("frame %0d: frame_end without frame_begin in its cycle", first + n));
          if (end_cycles[n] != end_cycles[0] + n) fail($sformatf("frame %0d ended %0d cycles after frame %0d", first + n,
                                                                  end_cycles[n] - end_cycles[0], first));
          if (begin_numbers[n] != 16'(first + n)) fail($sformatf("frame_begin_number %0d, expected %0d", begin_numbers[n], first + n));
          if (begin_admits[n] != (burst == 0)) fail($sformatf("frame %0d admit %b", first + n, begin_admits[n]));
          if (end_flags[n] != want) fail($sformatf("frame %0d flags %b, expected %b", first + n, end_flags[n], want));
          if (end_clusters[n] != 16'd0) fail($sformatf("frame %0d clusters %0d", first + n, end_clusters[n]));
        end
      end
      begin_numbers.delete();
      begin_admits.delete();
      end_flags.delete();
      end_clusters.delete();
      check_counts(0, 0, 0, 0, 0);
    end
    frame_room_setting = 1'b1;
    $display("frames 21 to 36: frame-end records at one a cycle done");

    // after a full frame, short frames below the clusters' rows keep them, the
    // writer's approach to row y_min - 249 from pair 100 loses one, and so does a
    // later frame that reached row y_min - 248
    start_frame(37);
    next_writer_frame(1'b1);
    set_writer(1, 127);
    next_writer_frame(1'b0);
    set_writer(1, 99);
    c = '{px(10, 250, 1), px(11, 251, 2), px(11, 252, 3), px(12, 253, 4)};
    add_cluster(c, 0, empty_list);
    wait_idle();
    set_writer(1, 100);
    c = '{px(30, 250, 5), px(31, 251, 6), px(32, 252, 7)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    cluster_index++;
    wait_idle();
    c = '{px(50, 252, 8), px(50, 253, 9)};
    add_cluster(c, 0, empty_list);
    wait_idle();
    set_writer(4, 0);
    next_writer_frame(1'b0);
    c = '{px(70, 252, 10), px(70, 253, 11)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    cluster_index++;
    c = '{px(90, 253, 12), px(90, 254, 13)};
    add_cluster(c, 0, empty_list);
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b0));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b01000, 5);
    check_counts(5, 1, 0, 0, 2);
    $display("frame 37: rows of a full frame behind short frames done");

    // a frame cut short in row 255: its pair is lost once the next frame begins,
    // although its rows are still in the ring
    start_frame(41);
    move_writer(41, 255, 10);
    repeat (2) @(posedge clk);
    next_writer_frame(1'b0);
    c = '{px(10, 250, 1), px(10, 251, 2)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    cluster_index++;
    c = '{px(30, 252, 700)};
    add_cluster(c, 0, empty_list);
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b1));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b01001, 2);
    check_counts(2, 0, 0, 0, 1);
    $display("frame 41: pair of a frame cut short in row 255 done");

    // frame 43 is full and the next 65,536 frames are cut in row 0, so frame 65,579
    // has its number; cut short in row 255, that frame's pair must still be lost
    start_frame(43);
    next_writer_frame(1'b1);
    while (writer_frame < 43 + 65536) next_writer_frame(1'b0);
    frame_number = 43 + 65536;
    cluster_index = 0;
    stripe_clear();
    move_writer(43 + 65536, 255, 10);
    repeat (2) @(posedge clk);
    next_writer_frame(1'b0);
    c = '{px(10, 250, 1), px(10, 251, 2)};
    record_queue.push_back(make_record(c, 0));
    place(c);
    cluster_index++;
    record_queue.push_back(frame_end_record(1'b0, 1'b0, 1'b0, 1'b1));
    wait_idle();
    check_clusters();
    check_frame(1'b1, 5'b01001, 1);
    check_counts(1, 0, 0, 0, 1);
    $display("frame 65,579: a frame cut short with the number of a full frame done");

    if (errors == 0) begin
      $display("PASS classifier_tb");
    end else begin
      $error("FAIL classifier_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $error("FAIL classifier_tb: time-out");
    $finish;
  end

endmodule
