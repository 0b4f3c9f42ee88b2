// Unit bench of the labeler and stripe buffer: random and worst-case frames against a flood-fill reference.
`timescale 1ns / 1ps

module labeler_tb;
  import clf_pkg::*;

  // CLOCK AND DUT
  logic          clk = 1'b0;
  logic          rst_n;
  logic          mem_enable;
  logic [11:0]   threshold;
  logic          pix_valid;
  logic          pix_sof;
  logic [23:0]   pix_data;
  logic          stripe_we;
  logic [8:0]    stripe_row;
  logic [6:0]    stripe_pair;
  logic [31:0]   stripe_word;
  logic          close_valid;
  logic          close_ready;
  close_record_t close_data;
  logic          frame_started;
  logic          label_miss;
  logic          close_lost;
  logic          settled = 1'b1;   // rst_n reaches the DUT directly

  always #4 clk = ~clk;

  // The inputs are driven from tasks that resume on the clock edge. They reach
  // the labeler 1 ps later, because Verilator runs such a task before the gated
  // clocks rise in the same time step, and the gated registers would take the
  // new values while their gates took the old ones.
  logic          rst_n_late;
  logic          mem_enable_late;
  logic [11:0]   threshold_late;
  logic          pix_valid_late;
  logic          pix_sof_late;
  logic [23:0]   pix_data_late;
  logic          close_ready_late;

  assign #1ps rst_n_late = rst_n;
  assign #1ps mem_enable_late = mem_enable;
  assign #1ps threshold_late = threshold;
  assign #1ps pix_valid_late = pix_valid;
  assign #1ps pix_sof_late = pix_sof;
  assign #1ps pix_data_late = pix_data;
  assign #1ps close_ready_late = close_ready;

  labeler dut (
    .clk           (clk),
    .rst_n         (rst_n_late),
    .settled       (settled),
    .test_enable   (1'b0),
    .mem_enable    (mem_enable_late),
    .threshold     (threshold_late),
    .pix_valid     (pix_valid_late),
    .pix_sof       (pix_sof_late),
    .pix_data      (pix_data_late),
    .stripe_we     (stripe_we),
    .stripe_row    (stripe_row),
    .stripe_pair   (stripe_pair),
    .stripe_word   (stripe_word),
    .close_valid   (close_valid),
    .close_ready   (close_ready_late),
    .close_data    (close_data),
    .frame_started (frame_started),
    .label_miss    (label_miss),
    .close_lost    (close_lost)
  );

  // FRAME DATA
  typedef struct {
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int charge;
    int count;
    int x_first;
  } cluster_t;

  typedef struct {
    logic short_frame;
    logic long_frame;
    logic check_free;                  // the bench leaves the labeler idle after this frame
    logic exhausted;                   // runs out of labels: records are counted, not matched
    int   lost;                        // close_lost pulses counted for this frame
    int   received;
    int   expected_count;
    int   misses;                      // label_miss pulses
    int   missed_runs;                 // runs written to the stripe buffer as background
    logic quiet;                       // no line for its frame-end record
  } frame_info_t;

  // Runs of short frames keep hundreds of frames in flight at once.
  localparam int FRAME_SLOTS = 1024;

  logic [11:0]  image [256][256];      // [y][x]
  cluster_t     expected [FRAME_SLOTS][$];  // by frame number mod FRAME_SLOTS
  frame_info_t  info [FRAME_SLOTS];
  logic [31:0]  stripe_expected [$];
  int           errors = 0;
  int           frames_checked = 0;
  int           records_checked = 0;
  int           frame_count = 0;

  // REFERENCE
  // Flood fill over the pixels sent; only clusters whose row y_max + 1 was
  // complete are expected from a frame that was cut.
  int label_map [256][256];
  int stack_x [65536];
  int stack_y [65536];

  function automatic void reference(input int slot, input int rows, input int pairs, input logic [11:0] level);
    int sent_rows;
    int top;
    int clusters;
    cluster_t c;
    expected[slot].delete();
    sent_rows = (pairs > 0) ? rows + 1 : rows;
    for (int y = 0; y < sent_rows; y++) begin
      for (int x = 0; x < 256; x++) begin
        label_map[y][x] = 0;
      end
    end
    clusters = 0;
    for (int y = 0; y < sent_rows; y++) begin
      for (int x = 0; x < 256; x++) begin
        if (y == rows && x >= 2 * pairs) continue;
        if (image[y][x] <= level || label_map[y][x] != 0) continue;
        clusters++;
        c = '{x_min: x, x_max: x, y_min: y, y_max: y, charge: 0, count: 0, x_first: x};
        top = 0;
        stack_x[0] = x;
        stack_y[0] = y;
        label_map[y][x] = clusters;
        while (top >= 0) begin
          int px;
          int py;
          px = stack_x[top];
          py = stack_y[top];
          top--;
          c.charge += int'(image[py][px]);
          c.count++;
          if (px < c.x_min) c.x_min = px;
          if (px > c.x_max) c.x_max = px;
          if (py > c.y_max) c.y_max = py;
          for (int dy = -1; dy <= 1; dy++) begin
            for (int dx = -1; dx <= 1; dx++) begin
              int nx;
              int ny;
              nx = px + dx;
              ny = py + dy;
              if (nx < 0 || nx > 255 || ny < 0 || ny >= sent_rows) continue;
              if (ny == rows && nx >= 2 * pairs) continue;
              if (image[ny][nx] <= level || label_map[ny][nx] != 0) continue;
              label_map[ny][nx] = clusters;
              top++;
              stack_x[top] = nx;
              stack_y[top] = ny;
            end
          end
        end
        if (c.charge > 262143) c.charge = 262143;
        if (c.count > 63) c.count = 63;
        if (rows == 256 || c.y_max + 1 <= rows - 1) begin
          expected[slot].push_back(c);
        end
      end
    end
    info[slot].expected_count = expected[slot].size();
  endfunction

  // IMAGES
  function automatic void clear_image();
    for (int y = 0; y < 256; y++) begin
      for (int x = 0; x < 256; x++) begin
        image[y][x] = 12'($urandom_range(0, 64));
      end
    end
  endfunction

  function automatic void noise(input int percent, input int y_first, input int y_last);
    for (int y = y_first; y <= y_last; y++) begin
      for (int x = 0; x < 256; x++) begin
        if ($urandom_range(0, 99) < percent) begin
          image[y][x] = 12'($urandom_range(65, 4095));
        end
      end
    end
  endfunction

  function automatic void set_pixel(input int x, input int y);
    image[y][x] = 12'($urandom_range(65, 4095));
  endfunction

  // The plan's worst case: one-pixel runs at every even pixel under runs at every odd pixel.
  function automatic void worst_case(input int y);
    for (int x = 0; x < 256; x++) begin
      image[y][x] = 12'd0;
      image[y + 1][x] = 12'd0;
      image[y + 2][x] = 12'd0;
      image[y + 3][x] = 12'd0;
    end
    for (int x = 1; x < 256; x += 2) set_pixel(x, y + 1);
    for (int x = 0; x < 256; x += 2) set_pixel(x, y + 2);
  endfunction

  function automatic void shapes(input int y);
    for (int dy = 0; dy < 14; dy++) begin
      for (int x = 0; x < 256; x++) begin
        image[y + dy][x] = 12'd0;
      end
    end
    // design review R1: 9 absorbed into 7, then 7 closes
    set_pixel(40, y + 1);
    set_pixel(43, y + 1);
    set_pixel(41, y + 2);
    set_pixel(42, y + 2);
    // U: two columns joined at the bottom
    for (int dy = 1; dy < 8; dy++) begin
      set_pixel(60, y + dy);
      set_pixel(66, y + dy);
    end
    for (int x = 60; x <= 66; x++) set_pixel(x, y + 8);
    // V: diagonals meeting at a point
    for (int d = 0; d < 6; d++) begin
      set_pixel(100 + d, y + 1 + d);
      set_pixel(112 - d, y + 1 + d);
    end
    // comb: teeth joined by a bar in the row below
    for (int x = 150; x < 200; x += 2) set_pixel(x, y + 3);
    for (int x = 150; x < 200; x++) set_pixel(x, y + 4);
    // full-scale blob, saturates charge and count
    for (int dy = 9; dy < 13; dy++) begin
      for (int x = 200; x < 230; x++) begin
        image[y + dy][x] = 12'd4095;
      end
    end
  endfunction

  // Design review R11: a dot at every even x on every even row.
  function automatic void dot_grid(input int y_first, input int y_last);
    for (int y = y_first; y <= y_last; y++) begin
      for (int x = 0; x < 256; x++) begin
        image[y][x] = 12'd0;
      end
      if ((y - y_first) % 2 == 0) begin
        for (int x = 0; x < 256; x += 2) set_pixel(x, y);
      end
    end
  endfunction

  // Dots at x = 0 mod 4 on even rows and x = 2 mod 4 on odd rows. Every dot
  // takes a new label and closes at the end of the next row, so 64 labels a
  // row wait for the close reader.
  function automatic void checkerboard();
    for (int y = 0; y < 256; y++) begin
      for (int x = 0; x < 256; x++) begin
        image[y][x] = 12'd0;
        if (x % 4 == 2 * (y % 2)) set_pixel(x, y);
      end
    end
  endfunction

  // Shapes that need the stage B bypass, the write history and the late free of
  // absorbed labels. They start a fresh frame, so label 0 is the first one given.
  function automatic void hazards();
    for (int y = 0; y < 256; y++) begin
      for (int x = 0; x < 256; x++) begin
        image[y][x] = 12'd0;
      end
    end
    // label 0: a bar with two legs; row 3 names it at x 100 before it is
    // absorbed at x 199, and row 4 takes new labels before it reaches x 100
    for (int x = 100; x <= 200; x++) set_pixel(x, 0);
    for (int y = 1; y <= 2; y++) begin
      set_pixel(100, y);
      set_pixel(200, y);
    end
    set_pixel(198, 2);
    set_pixel(100, 3);
    set_pixel(199, 3);
    for (int x = 0; x <= 98; x += 2) set_pixel(x, 4);
    set_pixel(100, 4);
    // a U absorbed at pixel 9 whose other leg is read three pairs later
    for (int x = 10; x <= 16; x++) set_pixel(x, 28);
    set_pixel(10, 29);
    set_pixel(16, 29);
    set_pixel(8, 30);
    set_pixel(10, 30);
    set_pixel(16, 30);
    for (int x = 9; x <= 17; x++) set_pixel(x, 31);
    // the same with the other leg at an odd x
    for (int x = 10; x <= 15; x++) set_pixel(x, 38);
    set_pixel(10, 39);
    set_pixel(15, 39);
    set_pixel(8, 40);
    set_pixel(10, 40);
    set_pixel(15, 40);
    for (int x = 9; x <= 16; x++) set_pixel(x, 41);
    // a root flushed in one pair and absorbed in the next
    set_pixel(2, 59);
    for (int x = 3; x <= 7; x++) set_pixel(x, 58);
    set_pixel(8, 59);
    set_pixel(2, 60);
    set_pixel(8, 60);
    set_pixel(5, 60);
    set_pixel(1, 61);
    for (int x = 4; x <= 7; x++) set_pixel(x, 61);
    // a U absorbed at pair 20 whose other leg is the only pixel above a run
    // four pairs later, so u2 needs the merge of four cycles before
    for (int x = 41; x <= 49; x++) set_pixel(x, 80);
    set_pixel(41, 81);
    set_pixel(49, 81);
    set_pixel(38, 81);
    for (int x = 38; x <= 41; x++) set_pixel(x, 82);
    set_pixel(48, 82);
  endfunction

  // DRIVER
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
    end
  endtask

  // Sends rows 0 to rows-1 and pairs 0 to pairs-1 of row rows, with a bubble
  // before a pair at the given rate, then extra pairs past the end.
  task automatic send(input int rows, input int pairs, input int bubble_percent,
                      input int extra, input logic [11:0] level, input int change_at);
    int total;
    int sent;
    logic parity;
    parity = frame_count[0];
    total = rows * 128 + pairs;
    sent = 0;
    for (int y = 0; y < 256 && sent < total; y++) begin
      for (int p = 0; p < 128 && sent < total; p++) begin
        while (bubble_percent > 0 && $urandom_range(0, 99) < bubble_percent) begin
          @(posedge clk);
          pix_valid <= 1'b0;
          pix_sof <= 1'b0;
        end
        @(posedge clk);
        pix_valid <= 1'b1;
        pix_sof <= sent == 0;
        pix_data <= {image[y][2 * p + 1], image[y][2 * p]};
        if (sent == 0) begin
          threshold <= level;
        end
        if (sent == change_at) begin
          threshold <= level + 12'd300;
        end
        stripe_expected.push_back({6'd0, image[y][2 * p + 1] > level, image[y][2 * p] > level,
                                   image[y][2 * p + 1], image[y][2 * p]});
        stripe_expected.push_back({23'd0, parity, 8'(y)});
        stripe_expected.push_back(32'(p));
        stripe_expected.push_back(32'(frame_count % FRAME_SLOTS));
        sent++;
      end
    end
    for (int i = 0; i < extra; i++) begin
      @(posedge clk);
      pix_valid <= 1'b1;
      pix_sof <= 1'b0;
      pix_data <= 24'hFFFFFF;
    end
  endtask

  // Prepares the reference of the frame about to be sent.
  task automatic frame(input int rows, input int pairs, input logic [11:0] level,
                       input logic long_frame, input logic check_free, input logic exhausted = 1'b0,
                       input logic quiet = 1'b0);
    int slot;
    slot = frame_count % FRAME_SLOTS;
    reference(slot, rows, pairs, level);
    info[slot].short_frame = rows < 256;
    info[slot].long_frame = long_frame;
    info[slot].check_free = check_free;
    info[slot].exhausted = exhausted;
    info[slot].lost = 0;
    info[slot].received = 0;
    info[slot].misses = 0;
    info[slot].missed_runs = 0;
    info[slot].quiet = quiet;
  endtask

  // MONITORS
  // In a frame that runs out of labels a run may be written as background:
  // its flags are clear for its whole length, and each such run must match
  // one label_miss pulse.
  logic above_left;                    // pixel x-1 of the row, above threshold
  logic joined_left;

  always @(posedge clk) begin
    if (rst_n && stripe_we) begin
      if (stripe_expected.size() < 4) begin
        $display("ERROR: stripe word with none expected");
        errors++;
      end else begin
        logic [31:0] word;
        logic [31:0] row;
        logic [31:0] pair;
        int          slot;
        logic        mismatch;
        word = stripe_expected.pop_front();
        row = stripe_expected.pop_front();
        pair = stripe_expected.pop_front();
        slot = int'(stripe_expected.pop_front());
        if (info[slot].exhausted) begin
          mismatch = stripe_word[23:0] !== word[23:0] || stripe_word[31:26] !== 6'd0
                     || (stripe_word[25:24] & ~word[25:24]) != 2'b00;
          if (stripe_pair == 7'd0) begin
            above_left = 1'b0;
            joined_left = 1'b0;
          end
          for (int k = 0; k < 2; k++) begin
            if (word[24 + k] && above_left && stripe_word[24 + k] !== joined_left) begin
              $display("ERROR: row %0d pixel %0d: a run is partly background", stripe_row[7:0],
                       2 * stripe_pair + 7'(k));
              errors++;
            end
            if (word[24 + k] && !stripe_word[24 + k] && !above_left) begin
              info[slot].missed_runs++;
            end
            above_left = word[24 + k];
            joined_left = stripe_word[24 + k];
          end
        end else begin
          mismatch = stripe_word !== word;
        end
        if (mismatch || stripe_row !== row[8:0] || stripe_pair !== pair[6:0]) begin
          $display("ERROR: stripe row %0h pair %0d word %h, expected row %0h pair %0d word %h",
                   stripe_row, stripe_pair, stripe_word, row[8:0], pair[6:0], word);
          errors++;
        end
        if (label_miss) begin
          info[slot].misses++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && label_miss && !stripe_we) begin
      $display("ERROR: label_miss without a pair in stage X");
      errors++;
    end
  end

  // A close is dropped for the oldest frame in the frame-end queue, or for the
  // frame in stage X when the queue is empty. The oldest waiting frame is the
  // count of frame-end records pushed so far.
  int end_pushes = 0;
  int lost_owner = 0;

  always @(posedge clk) begin
    if (rst_n && close_lost) begin
      info[lost_owner % FRAME_SLOTS].lost++;
    end
    lost_owner <= dut.u_close.ends[0].valid ? end_pushes : int'(dut.u_close.frame);
    if (rst_n && dut.u_close.end_push) begin
      end_pushes++;
    end
  end

  // frames waiting in the frame-end queue, the most seen
  int ends_waiting_most = 0;

  always @(posedge clk) begin
    int waiting;
    waiting = 0;
    for (int i = 0; i < $size(dut.u_close.ends); i++) begin
      if (dut.u_close.ends[i].valid) begin
        waiting += 1 + int'(dut.u_close.ends[i].repeats);
      end
    end
    if (waiting > ends_waiting_most) begin
      ends_waiting_most = waiting;
    end
  end

  function automatic int free_labels();
    int n;
    n = 0;
    for (int i = 0; i < 256; i++) begin
      if (dut.u_labels.state[i] == 3'd0) n++;
    end
    return n;
  endfunction

  always @(posedge clk) begin
    if (rst_n && close_valid && close_ready) begin
      int slot;
      slot = int'(close_data.frame) % FRAME_SLOTS;
      if (close_data.frame_end) begin
        int missing;
        missing = expected[slot].size();
        if (close_data.frame != 16'(frames_checked)) begin
          $display("ERROR: frame-end record of frame %0d after %0d of them", close_data.frame, frames_checked);
          errors++;
        end
        if (close_data.short_frame !== info[slot].short_frame || close_data.long_frame !== info[slot].long_frame
            || close_data.label_miss !== (info[slot].misses > 0) || close_data.incomplete !== (info[slot].lost > 0)) begin
          $display("ERROR: frame %0d end flags short %b long %b label %b incomplete %b, expected %b %b %b %b",
                   close_data.frame, close_data.short_frame, close_data.long_frame, close_data.label_miss,
                   close_data.incomplete, info[slot].short_frame, info[slot].long_frame, info[slot].misses > 0,
                   info[slot].lost > 0);
          errors++;
        end
        if (info[slot].misses != info[slot].missed_runs) begin
          $display("ERROR: frame %0d: %0d label_miss pulses for %0d runs written as background",
                   close_data.frame, info[slot].misses, info[slot].missed_runs);
          errors++;
        end
        if (info[slot].exhausted && info[slot].misses == 0) begin
          $display("ERROR: frame %0d was built to run out of labels, but no run missed one", close_data.frame);
          errors++;
        end
        if (!info[slot].exhausted && missing != info[slot].lost) begin
          $display("ERROR: frame %0d: %0d clusters not reported, %0d records lost", close_data.frame,
                   missing, info[slot].lost);
          for (int i = 0; i < missing && i < 5; i++) begin
            $display("  missing: y %0d..%0d x %0d..%0d first x %0d count %0d", expected[slot][i].y_min,
                     expected[slot][i].y_max, expected[slot][i].x_min, expected[slot][i].x_max,
                     expected[slot][i].x_first, expected[slot][i].count);
          end
          errors++;
        end
        if (info[slot].check_free && free_labels() != 256) begin
          $display("ERROR: frame %0d: %0d labels free after the frame", close_data.frame, free_labels());
          errors++;
        end
        if (!info[slot].quiet) begin
          $display("frame %0d: %0d of %0d clusters reported, %0d lost, %0d label misses, short %b long %b",
                   close_data.frame, info[slot].received, info[slot].expected_count, info[slot].lost,
                   info[slot].misses, close_data.short_frame, close_data.long_frame);
        end
        frames_checked++;
      end else if (info[slot].exhausted) begin
        info[slot].received++;
      end else begin
        int found;
        found = -1;
        foreach (expected[slot][i]) begin
          if (expected[slot][i].y_min == int'(close_data.y_min) && expected[slot][i].x_first == int'(close_data.x_first)) begin
            found = i;
          end
        end
        if (found < 0) begin
          $display("ERROR: frame %0d: unexpected record y %0d..%0d x %0d..%0d first x %0d count %0d charge %0d",
                   close_data.frame, close_data.y_min, close_data.y_max, close_data.x_min, close_data.x_max,
                   close_data.x_first, close_data.count, close_data.charge);
          errors++;
        end else begin
          cluster_t c;
          c = expected[slot][found];
          if (c.x_min != int'(close_data.x_min) || c.x_max != int'(close_data.x_max)
              || c.y_max != int'(close_data.y_max) || c.charge != int'(close_data.charge)
              || c.count != int'(close_data.count)) begin
            $display("ERROR: frame %0d: record y %0d..%0d x %0d..%0d count %0d charge %0d, expected y %0d..%0d x %0d..%0d count %0d charge %0d",
                     close_data.frame, close_data.y_min, close_data.y_max, close_data.x_min, close_data.x_max,
                     close_data.count, close_data.charge, c.y_min, c.y_max, c.x_min, c.x_max, c.count, c.charge);
            errors++;
          end
          expected[slot].delete(found);
          info[slot].received++;
          records_checked++;
        end
      end
    end
  end

  // STRIPE BUFFER
  // Every word the labeler writes is kept in a model of the four banks. Each
  // cycle every bank is read at a random address with the chance of one in
  // two, and the data is checked two cycles after rd_en. A read of the word
  // that reaches the macro in the same cycle is not checked.
  logic [8:0]       write_row;
  logic [6:0]       write_pair;
  logic [3:0]       rd_en;
  logic [3:0][7:0]  rd_addr;
  logic [3:0][31:0] rd_data;

  stripe_buffer u_stripe (
    .clk        (clk),
    .rst_n      (rst_n),
    .mem_enable (mem_enable),
    .wr_en      (stripe_we),
    .wr_row     (stripe_row),
    .wr_pair    (stripe_pair),
    .wr_word    (stripe_word),
    .write_row  (write_row),
    .write_pair (write_pair),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  logic [31:0] bank_model [4][256];
  logic        bank_known [4][256];
  logic        pending_write;          // taken at the last edge, reaches the macro at this one
  logic [8:0]  pending_row;
  logic [7:0]  pending_address;
  logic [31:0] pending_word;
  logic        applied_write;          // reached the macro at the last edge
  logic [8:0]  applied_row;
  logic [6:0]  pending_pair;
  logic [6:0]  applied_pair;
  logic [3:0]  read_check [2];
  logic [31:0] read_expected [2][4];
  int          stripe_reads = 0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        bank_known[b][a] = 1'b0;
      end
    end
    rd_en = 4'd0;
    rd_addr = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_write = 1'b0;
      applied_write = 1'b0;
      read_check[0] = 4'd0;
      read_check[1] = 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (read_check[1][b]) begin
          stripe_reads++;
          if (rd_data[b] !== read_expected[1][b]) begin
            $display("ERROR: stripe bank %0d read %h, expected %h", b, rd_data[b], read_expected[1][b]);
            errors++;
          end
        end
      end
      read_check[1] = read_check[0];
      read_expected[1] = read_expected[0];
      for (int b = 0; b < 4; b++) begin
        read_check[0][b] = rd_en[b] && bank_known[b][rd_addr[b]]
                           && !(pending_write && int'(pending_row[1:0]) == b && pending_address == rd_addr[b]);
        read_expected[0][b] = bank_model[b][rd_addr[b]];
      end

      if (applied_write && (write_row !== applied_row || write_pair !== applied_pair)) begin
        $display("ERROR: stripe write_row %h pair %0d, expected %h pair %0d", write_row, write_pair, applied_row,
                 applied_pair);
        errors++;
      end
      applied_write = pending_write;
      applied_row = pending_row;
      applied_pair = pending_pair;
      if (pending_write) begin
        bank_model[pending_row[1:0]][pending_address] = pending_word;
        bank_known[pending_row[1:0]][pending_address] = 1'b1;
      end
      pending_write = stripe_we;
      pending_row = stripe_row;
      pending_pair = stripe_pair;
      pending_address = {stripe_row[2], stripe_pair};
      pending_word = stripe_word;
    end
    for (int b = 0; b < 4; b++) begin
      rd_en[b] <= $urandom_range(0, 1) == 1;
      rd_addr[b] <= 8'($urandom_range(0, 255));
    end
  end

  // READY
  logic stall;
  logic ready_always = 1'b0;

  always @(posedge clk) begin
    close_ready <= ~stall & (ready_always | ($urandom_range(0, 9) != 0));
  end

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_n = 1'b0;
    mem_enable = 1'b0;
    threshold = 12'd64;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_data = 24'd0;
    stall = 1'b0;
    repeat (4) @(posedge clk);
    mem_enable <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    // pairs before the first pix_sof are ignored
    repeat (10) begin
      @(posedge clk);
      pix_valid <= 1'b1;
      pix_data <= 24'hFFFFFF;
    end

    // frame 0: shapes, worst case, dot grid and sparse noise
    clear_image();
    noise(3, 0, 255);
    shapes(20);
    worst_case(50);
    dot_grid(100, 140);
    worst_case(252);
    frame(256, 0, 12'd64, 1'b0, 1'b1);
    send(256, 0, 0, 0, 12'd64, -1);
    frame_count++;
    idle(400);

    // frame 1: dense noise, threshold input changed mid-frame, followed at once by frame 2
    clear_image();
    noise(12, 0, 255);
    frame(256, 0, 12'd64, 1'b0, 1'b0);
    send(256, 0, 0, 0, 12'd64, 9000);
    frame_count++;

    // frame 2: cut short in row 20 by frame 3
    clear_image();
    noise(8, 0, 25);
    frame(20, 37, 12'd64, 1'b0, 1'b0);
    send(20, 37, 0, 0, 12'd64, -1);
    frame_count++;

    // frame 3: cut short in row 3 by frame 4
    clear_image();
    noise(20, 0, 5);
    frame(3, 5, 12'd64, 1'b0, 1'b0);
    send(3, 5, 0, 0, 12'd64, -1);
    frame_count++;

    // frame 4: sparse noise, a stalled classifier, then pairs past the end
    clear_image();
    noise(5, 0, 255);
    dot_grid(60, 70);
    frame(256, 0, 12'd64, 1'b1, 1'b1);
    fork
      send(256, 0, 0, 40, 12'd64, -1);
      begin
        repeat (7600) @(posedge clk);
        stall = 1'b1;
        repeat (3000) @(posedge clk);
        stall = 1'b0;
      end
    join
    frame_count++;
    idle(400);

    // frame 5: higher threshold, bubbles in the pixel stream
    clear_image();
    noise(6, 0, 255);
    shapes(120);
    frame(256, 0, 12'd300, 1'b0, 1'b1);
    send(256, 0, 30, 0, 12'd300, -1);
    frame_count++;
    idle(400);

    // frame 6: hazard shapes in a fresh frame
    hazards();
    frame(256, 0, 12'd64, 1'b0, 1'b1);
    send(256, 0, 0, 0, 12'd64, -1);
    frame_count++;
    idle(400);

    // Frames 7 to 10: label exhaustion. The classifier stops in row 200 of
    // frame 7, so the FIFO fills and the end record of frame 8 (cut in row 10)
    // waits for space. Closes are then served for frame 8 only, and the dots
    // of frame 9 use up the labels by row 4. The classifier resumes in row 40.
    clear_image();
    noise(5, 0, 255);
    frame(256, 0, 12'd64, 1'b0, 1'b0);
    fork
      send(256, 0, 0, 0, 12'd64, -1);
      begin
        repeat (200 * 128) @(posedge clk);
        stall = 1'b1;
      end
    join
    frame_count++;

    clear_image();
    noise(5, 0, 15);
    frame(10, 0, 12'd64, 1'b0, 1'b0);
    send(10, 0, 0, 0, 12'd64, -1);
    frame_count++;

    checkerboard();
    frame(256, 0, 12'd64, 1'b0, 1'b1, 1'b1);
    fork
      send(256, 0, 0, 0, 12'd64, -1);
      begin
        repeat (40 * 128) @(posedge clk);
        stall = 1'b0;
      end
    join
    frame_count++;
    idle(400);

    // frame 10: labelled exactly after the exhaustion
    clear_image();
    noise(5, 0, 255);
    shapes(60);
    frame(256, 0, 12'd64, 1'b0, 1'b1);
    send(256, 0, 0, 0, 12'd64, -1);
    frame_count++;
    idle(400);

    // frame 11: a long frame whose last rows close 128 dots at its end, followed
    // at once by short frames of 32 pairs and of one pair, then by frame 18
    ends_waiting_most = 0;
    clear_image();
    noise(3, 0, 240);
    dot_grid(244, 255);
    frame(256, 0, 12'd64, 1'b1, 1'b0);
    send(256, 0, 0, 3, 12'd64, -1);
    frame_count++;
    for (int n = 0; n < 6; n++) begin
      int pairs;
      pairs = (n % 3 == 1) ? 1 : 32;
      clear_image();
      noise(30, 0, 0);
      frame(0, pairs, 12'd64, 1'b0, 1'b0);
      send(0, pairs, 0, 0, 12'd64, -1);
      frame_count++;
    end
    clear_image();
    noise(4, 0, 255);
    frame(256, 0, 12'd64, 1'b0, 1'b1);
    send(256, 0, 0, 0, 12'd64, -1);
    frame_count++;
    idle(400);
    if (ends_waiting_most < 4) begin
      $display("ERROR: frames 11 to 17: at most %0d frames waited in the frame-end queue", ends_waiting_most);
      errors++;
    end
    $display("frames 11 to 18: at most %0d frames waited in the frame-end queue", ends_waiting_most);

    // frames 19 to 618: one pair each, back to back, while the classifier stalls;
    // it then takes a record every cycle, and frame 619 ends the last of them
    stall = 1'b1;
    ends_waiting_most = 0;
    for (int y = 0; y < 256; y++) begin
      for (int x = 0; x < 256; x++) begin
        image[y][x] = 12'd0;
      end
    end
    for (int n = 0; n < 600; n++) begin
      image[0][0] = (n % 3 == 0) ? 12'd900 : 12'd0;
      image[0][1] = (n % 5 == 0) ? 12'd700 : 12'd0;
      frame(0, 1, 12'd64, 1'b0, 1'b0, 1'b0, 1'b1);
      send(0, 1, 0, 0, 12'd64, -1);
      frame_count++;
    end
    clear_image();
    noise(2, 0, 255);
    frame(256, 0, 12'd64, 1'b0, 1'b1);
    fork
      send(256, 0, 0, 0, 12'd64, -1);
      begin
        repeat (1000) @(posedge clk);
        ready_always = 1'b1;
        stall = 1'b0;
        repeat (2000) @(posedge clk);
        ready_always = 1'b0;
      end
    join
    frame_count++;
    idle(400);
    if (ends_waiting_most < 500) begin
      $display("ERROR: frames 19 to 618: at most %0d frames waited in the frame-end queue", ends_waiting_most);
      errors++;
    end
    $display("frames 19 to 619: at most %0d frames waited in the frame-end queue", ends_waiting_most);

    if (frames_checked != frame_count) begin
      $display("ERROR: %0d frame-end records for %0d frames", frames_checked, frame_count);
      errors++;
    end
    if (stripe_reads < 100000) begin
      $display("ERROR: only %0d stripe buffer reads checked", stripe_reads);
      errors++;
    end
    if (stripe_expected.size() != 0) begin
      $display("ERROR: %0d stripe words not written", stripe_expected.size() / 4);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "labeler_tb: FAIL, %0d errors", errors);
    end
    $display("labeler_tb: PASS, %0d frames, %0d records and %0d stripe buffer reads checked", frames_checked,
             records_checked, stripe_reads);
    $finish;
  end

endmodule
