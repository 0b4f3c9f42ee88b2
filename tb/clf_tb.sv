`timescale 1ns/1ps

module clf_tb;

  // FORMATS
  localparam int PAIRS_PER_ROW = 128;
  localparam int PAIRS_PER_FRAME = 32768;
  localparam logic [1:0] KIND_ELECTRON = 2'b00;
  localparam logic [1:0] KIND_MARKER = 2'b01;
  localparam logic [1:0] KIND_OVERSIZE = 2'b10;
  localparam logic [1:0] SOURCE_FIT1 = 2'b10;
  localparam logic [1:0] SOURCE_FIT2 = 2'b11;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_THRESHOLD = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_FRAMES = 16'h0010;
  localparam logic [15:0] REG_CLUSTERS = 16'h0014;
  localparam logic [15:0] REG_FITS = 16'h0018;
  localparam logic [15:0] REG_DROP_EVENTS = 16'h001C;
  localparam logic [15:0] REG_DROP_FIT = 16'h0020;
  localparam logic [15:0] REG_DROP_FRAME_CLUSTERS = 16'h0024;
  localparam logic [15:0] REG_LOST = 16'h0028;
  localparam logic [15:0] REG_LABEL_MISS = 16'h002C;
  localparam logic [15:0] REG_FRAME_FLAGS = 16'h0030;
  localparam logic [31:0] ID_VALUE = 32'h434C_4601;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0040;
  localparam logic [31:0] STATUS_IDLE_RESET = 32'h0000_00F1;

  // CASE FILE LIMITS
  localparam int CONFIG_WORDS = 1 << 13;
  localparam int MAX_FRAMES = (CONFIG_WORDS - 4) / 2;
  localparam int PIXEL_WORDS = 1 << 20;
  localparam int EXPECTED_WORDS = 1 << 18;
  localparam logic [43:0] PIXEL_END = {44{1'b1}};
  localparam logic [63:0] EXPECTED_END = {64{1'b1}};
  localparam int PATCH_WORDS = 64;
  localparam logic [47:0] PATCH_END = {48{1'b1}};

  // TIMEOUTS
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int DRAIN_TIMEOUT_CYCLES = 200000;

  // CLOCKS AND RESETS
  real period_ns = 8.0;
  real pclk_ns = 20.0;
  real pclk_phase_ns = 3.7;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      #(pclk_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // DUT
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic [23:0] pix_data = '0;
  logic        evt_valid;
  logic        evt_ready = 1'b1;
  logic [63:0] evt_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [55:0] scan_out;

  clf_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_data    (pix_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (56'd0),
    .scan_out    (scan_out)
  );

  // FAILURES
  int failures = 0;
  string test_name = "basic";

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (at %0t)", test_name, message, $time);
    if (failures >= 20) begin
      $display("BENCH FAIL %s: too many failures, stopping", test_name);
      $fatal(1, "bench stopped");
    end
  endtask

  task automatic stop_now(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (at %0t)", test_name, message, $time);
    $fatal(1, "bench stopped");
  endtask

  // WATCHDOG
  // Every phase moves the deadline, so a hang ends the run within one phase's budget.
  longint cycle = 0;
  longint deadline = 400000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > deadline) stop_now($sformatf("watchdog: cycle %0d passed the deadline", cycle));
  end

  task automatic allow_cycles(input longint cycles);
    deadline = cycle + cycles;
  endtask

  // CASE DATA
  logic [31:0] config_words [CONFIG_WORDS];
  logic [43:0] pixel_words [PIXEL_WORDS];
  logic [63:0] expected_words [EXPECTED_WORDS];
  logic [31:0] profile_words [512];
  logic [31:0] slope_words [512];

  int case_frames;
  logic [11:0] case_threshold;
  logic [11:0] case_background;
  bit case_exact;
  int frame_pairs [MAX_FRAMES];
  int frame_idle [MAX_FRAMES];
  int expected_first [MAX_FRAMES];
  int expected_count [MAX_FRAMES];
  logic [63:0] expected_marker [MAX_FRAMES];
  int pixel_count;

  // FRAME MODES
  // In an exact case a test can mark frames that must be dropped.
  localparam int MODE_EXACT = 0;
  localparam int MODE_DROPPED = 1;
  int frame_mode [MAX_FRAMES];

  // Lines that hold a word; -1 when the file cannot be opened.
  function automatic int count_lines(input string path);
    int fd;
    int count = 0;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && (line[0] inside {["0":"9"], ["a":"f"], ["A":"F"]})) count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit is_cluster_end(input logic [63:0] word);
    if (word[63:62] == KIND_OVERSIZE) return 1'b1;
    if (word[63:62] != KIND_ELECTRON) return 1'b0;
    return word[55:54] != SOURCE_FIT2 || word[53];
  endfunction

  function automatic bit is_fit_end(input logic [63:0] word);
    if (word[63:62] != KIND_ELECTRON) return 1'b0;
    return word[55:54] == SOURCE_FIT1 || (word[55:54] == SOURCE_FIT2 && word[53]);
  endfunction

  task automatic load_tables();
    string profile_path = "tests/cases/tables/profile.hex";
    string slope_path = "tests/cases/tables/slope.hex";
    if (count_lines(profile_path) != 512 || count_lines(slope_path) != 512)
      stop_now("tests/cases/tables/profile.hex and slope.hex must hold 512 words each");
    $readmemh(profile_path, profile_words);
    $readmemh(slope_path, slope_words);
  endtask

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    int index;
    int frame;
    int first;
    int config_lines;
    int pixel_lines;
    int expected_lines;
    logic [63:0] word;
    logic [43:0] previous;

    config_lines = count_lines({folder, "config.hex"});
    pixel_lines = count_lines({folder, "pixels.hex"});
    expected_lines = count_lines({folder, "expected.hex"});
    if (config_lines < 0 || pixel_lines < 0 || expected_lines < 0)
      stop_now($sformatf("case %s is missing config.hex, pixels.hex or expected.hex", name));
    if (config_lines < 4 || config_lines > CONFIG_WORDS || pixel_lines < 1
        || pixel_lines > PIXEL_WORDS || expected_lines < 1 || expected_lines > EXPECTED_WORDS)
      stop_now($sformatf("case %s: file lengths %0d, %0d, %0d are outside the bench's arrays", name,
                         config_lines, pixel_lines, expected_lines));
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "pixels.hex"}, pixel_words);
    $readmemh({folder, "expected.hex"}, expected_words);

    // CONFIG
    case_threshold = config_words[0][11:0];
    case_frames = int'(config_words[1]);
    case_background = config_words[2][11:0];
    case_exact = config_words[3][0];
    if (case_frames < 1 || case_frames > MAX_FRAMES)
      stop_now($sformatf("case %s: %0d frames is outside 1 to %0d", name, case_frames, MAX_FRAMES));
    if (config_lines < 4 + 2 * case_frames)
      stop_now($sformatf("case %s: config.hex ends before frame %0d", name, (config_lines - 4) / 2));
    for (int f = 0; f < case_frames; f++) begin
      frame_pairs[f] = int'(config_words[4 + 2 * f]);
      frame_idle[f] = int'(config_words[5 + 2 * f]);
      frame_mode[f] = MODE_EXACT;
    end

    // PIXELS
    pixel_count = -1;
    previous = '0;
    for (int i = 0; i < pixel_lines; i++) begin
      if (pixel_words[i] == PIXEL_END) begin
        pixel_count = i;
        break;
      end
      if (i > 0 && pixel_words[i][43:12] <= previous[43:12])
        stop_now($sformatf("case %s: pixels.hex line %0d is out of order", name, i + 1));
      if (int'(pixel_words[i][43:28]) >= case_frames)
        stop_now($sformatf("case %s: pixels.hex line %0d names frame %0d", name, i + 1,
                           pixel_words[i][43:28]));
      previous = pixel_words[i];
    end
    if (pixel_count < 0) stop_now($sformatf("case %s: pixels.hex has no end line", name));

    // EXPECTED
    index = 0;
    frame = 0;
    first = 0;
    forever begin
      if (index >= expected_lines)
        stop_now($sformatf("case %s: expected.hex has no end line", name));
      word = expected_words[index];
      if (word == EXPECTED_END) break;
      if (frame >= case_frames)
        stop_now($sformatf("case %s: expected.hex runs past frame %0d", name, case_frames - 1));
      if (word[63:62] == KIND_MARKER) begin
        if (int'(word[55:40]) != frame)
          stop_now($sformatf("case %s: expected marker of frame %0d where %0d is due", name,
                             word[55:40], frame));
        expected_first[frame] = first;
        expected_count[frame] = index - first;
        expected_marker[frame] = word;
        frame++;
        first = index + 1;
      end else if (word[61:56] != frame[5:0]) begin
        stop_now($sformatf("case %s: expected.hex line %0d is not of frame %0d", name, index + 1,
                           frame));
      end
      index++;
    end
    if (frame != case_frames)
      stop_now($sformatf("case %s: expected.hex has %0d markers for %0d frames", name, frame,
                         case_frames));
    $display("case %s: %0d frames, %0d pixels, %0d expected words, threshold %0d, exact %0d",
             name, case_frames, pixel_count, index, case_threshold, case_exact);
  endtask

  // APB MASTER
  bit apb_aborted;
  realtime apb_end_time = -1.0;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited = 0;
    apb_aborted = 1'b0;
    rdata = 'x;
    slverr = 1'bx;
    // Inputs change on the falling edge, because Verilator runs a non-blocking
    // assignment in an initial block as a blocking one.
    // An access that follows another at once starts in the same half cycle.
    if ($realtime != apb_end_time) @(negedge pclk);
    while (!presetn) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    if (!presetn) begin
      apb_aborted = 1'b1;
    end else begin
      @(negedge pclk);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) break;
        if ($isunknown(apb_pready)) fail($sformatf("apb_pready unknown, address %h", address));
        waited++;
        if (waited > APB_TIMEOUT_PCLK)
          stop_now($sformatf("APB %s of %h got no apb_pready in %0d pclk cycles",
                             write ? "write" : "read", address, APB_TIMEOUT_PCLK));
      end
    end
    if (!apb_aborted) begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
      if ($isunknown(slverr)) fail($sformatf("apb_pslverr unknown, address %h", address));
      if (!write && !slverr && $isunknown(rdata))
        fail($sformatf("apb_prdata unknown, address %h", address));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_end_time = $realtime;
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, address, '0, data, slverr);
    if (slverr !== 1'b0) fail($sformatf("read of %h failed with apb_pslverr", address));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic slverr;
    apb_access(1'b1, address, data, unused, slverr);
    if (slverr !== 1'b0) fail($sformatf("write of %h to %h failed with apb_pslverr", data, address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, value));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input string what);
    logic [31:0] data;
    logic slverr;
    apb_access(write, address, 32'h5A5A_0F0F, data, slverr);
    if (slverr !== 1'b1)
      fail($sformatf("%s: %s of %h completed without apb_pslverr", what, write ? "write" : "read",
                     address));
  endtask

  function automatic logic [15:0] table_address(input int fitter, input int table_select,
                                                 input int index);
    return 16'h8000 | 16'(fitter << 12) | 16'(table_select << 11) | 16'(index << 2);
  endfunction

  function automatic logic [31:0] table_word(input int table_select, input int index);
    return table_select == 0 ? profile_words[index] : slope_words[index];
  endfunction

  // APB RESET WINDOW
  // After presetn the slave must keep apb_pready low until the next access starts.
  bit apb_quiet_check = 1'b0;

  always @(posedge pclk) begin
    if (apb_quiet_check) begin
      if (apb_psel === 1'b1 && presetn === 1'b1) apb_quiet_check = 1'b0;
      else if (apb_pready !== 1'b0) fail("apb_pready not 0 between presetn and the next access");
    end
  end

  // PIXEL DRIVER
  int drive_frame = -1;
  int drive_row = -1;
  bit pause_pixels = 1'b0;
  bit abort_pixels = 1'b0;
  bit driving = 1'b0;

  task automatic send_pair(input logic sof, input logic [11:0] value0, input logic [11:0] value1);
    while (pause_pixels) send_idle(1);
    @(negedge clk);
    pix_valid = 1'b1;
    pix_sof = sof;
    pix_data = {value1, value0};
  endtask

  task automatic send_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_valid = 1'b0;
      pix_sof = 1'b0;
    end
  endtask

  task automatic send_frames(input int frames);
    int pointer = 0;
    for (int f = 0; f < frames && !abort_pixels; f++) begin
      drive_frame = f;
      drive_row = -1;
      send_idle(frame_idle[f]);
      while (pointer < pixel_count && int'(pixel_words[pointer][43:28]) < f) pointer++;
      for (int p = 0; p < frame_pairs[f] && !abort_pixels; p++) begin
        logic [11:0] value0;
        logic [11:0] value1;
        value0 = case_background;
        value1 = case_background;
        if (p < PAIRS_PER_FRAME) begin
          if (p % PAIRS_PER_ROW == 0) drive_row = p / PAIRS_PER_ROW;
          if (pointer < pixel_count && int'(pixel_words[pointer][43:28]) == f
              && int'(pixel_words[pointer][27:20]) == p / PAIRS_PER_ROW
              && int'(pixel_words[pointer][19:12]) == 2 * (p % PAIRS_PER_ROW)) begin
            value0 = pixel_words[pointer][11:0];
            pointer++;
          end
          if (pointer < pixel_count && int'(pixel_words[pointer][43:28]) == f
              && int'(pixel_words[pointer][27:20]) == p / PAIRS_PER_ROW
              && int'(pixel_words[pointer][19:12]) == 2 * (p % PAIRS_PER_ROW) + 1) begin
            value1 = pixel_words[pointer][11:0];
            pointer++;
          end
        end else if (p % PAIRS_PER_ROW == 0) begin
          drive_row = p / PAIRS_PER_ROW;
        end
        send_pair(p == 0, value0, value1);
      end
    end
    send_idle(1);
    driving = 1'b0;
  endtask

  task automatic wait_row(input int frame, input int row);
    wait (drive_frame > frame || (drive_frame == frame && drive_row >= row) || !driving);
  endtask

  // EVENT MONITOR
  bit segment_active = 1'b0;
  bit capture = 1'b0;                   // keep every event for a case that checks them itself
  logic [63:0] captured [$];
  int captured_markers = 0;
  bit segment_exact;
  int segment_frames;
  int next_frame;
  int frame_events;
  logic [63:0] pool [$];
  int missing_clusters;
  int exact_missing;
  int dropped_frames;
  int dropped_clusters;
  int received_fit_ends;
  logic [4:0] dropped_flags;
  int marker_frame_at [MAX_FRAMES];       // pixel driver's frame and row when the marker came
  int marker_row_at [MAX_FRAMES];
  logic [4:0] received_flags;
  longint fit_end_cycles [$];
  longint end_cycle [$];                // last event of every cluster in the segment
  int end_frame [$];
  int end_x [$];
  int end_y [$];
  bit random_ready = 1'b0;
  logic [15:0] ready_lfsr = 16'hACE1;

  bit stalled_before = 1'b0;
  logic [63:0] stalled_data;
  longint reset_fall_cycle = 0;
  bit reset_seen = 1'b1;                // the bench starts with rst_n low, as a reset at cycle 0

  task automatic open_frame(input int frame);
    pool.delete();
    frame_events = 0;
    if (frame < segment_frames)
      for (int i = 0; i < expected_count[frame]; i++)
        pool.push_back(expected_words[expected_first[frame] + i]);
  endtask

  task automatic start_segment(input int frames, input bit exact);
    segment_frames = frames;
    segment_exact = exact;
    next_frame = 0;
    missing_clusters = 0;
    exact_missing = 0;
    dropped_frames = 0;
    dropped_clusters = 0;
    received_fit_ends = 0;
    dropped_flags = '0;
    received_flags = '0;
    fit_end_cycles.delete();
    end_cycle.delete();
    end_frame.delete();
    end_x.delete();
    end_y.delete();
    open_frame(0);
    reset_seen = 1'b0;
    segment_active = 1'b1;
  endtask

  task automatic take_marker(input logic [63:0] word);
    logic [63:0] expected;
    logic [4:0] flags;
    int missing_ends = 0;
    expected = expected_marker[next_frame];
    flags = word[36:32];
    foreach (pool[i]) if (is_cluster_end(pool[i])) missing_ends++;

    if (word[55:40] !== 16'(next_frame) || word[61:56] !== 6'(next_frame))
      fail($sformatf("marker %h where the marker of frame %0d is due", word, next_frame));
    if (word[39:37] !== 3'b000) fail($sformatf("marker %h has reserved bits set", word));
    if (int'(word[31:16]) != (frame_events > 65535 ? 65535 : frame_events))
      fail($sformatf("marker of frame %0d counts %0d events, %0d were received", next_frame,
                     word[31:16], frame_events));

    marker_frame_at[next_frame] = drive_frame;
    marker_row_at[next_frame] = drive_row;
    if (flags[4]) begin
      if (flags !== 5'b11000 || word[31:0] !== 32'd0)
        fail($sformatf("marker %h of a dropped frame has other flags or counts", word));
      if (frame_events != 0) fail($sformatf("dropped frame %0d gave %0d events", next_frame, frame_events));
      dropped_frames++;
      dropped_clusters += missing_ends;
      dropped_flags |= flags;
    end else begin
      if (flags[2:0] !== expected[34:32])
        fail($sformatf("marker of frame %0d: short, long, label flags %b, expected %b", next_frame,
                       flags[2:0], expected[34:32]));
      // A cluster lost in the close FIFO never reaches the classifier, so an
      // incomplete frame's marker may count fewer clusters than the frame has.
      if (flags[3] ? (word[15:0] > expected[15:0]) : (word[15:0] !== expected[15:0]))
        fail($sformatf("marker of frame %0d counts %0d clusters, expected %0d", next_frame,
                       word[15:0], expected[15:0]));
      if (!flags[3] && pool.size() != 0)
        fail($sformatf("frame %0d lacks %0d events but its marker is not incomplete", next_frame,
                       pool.size()));
    end

    if (segment_exact && frame_mode[next_frame] == MODE_DROPPED && !flags[4])
      fail($sformatf("marker %h of frame %0d, which must be dropped", word, next_frame));
    if (segment_exact && frame_mode[next_frame] == MODE_EXACT) begin
      if (word !== expected)
        fail($sformatf("marker of frame %0d is %h, expected %h", next_frame, word, expected));
      if (pool.size() != 0) begin
        fail($sformatf("frame %0d: %0d expected events never came, first %h", next_frame,
                       pool.size(), pool[0]));
      end
      exact_missing += missing_ends;
    end

    missing_clusters += missing_ends;
    received_flags |= flags;
    next_frame++;
    open_frame(next_frame);
  endtask

  task automatic keep_event(input logic [63:0] word);
    captured.push_back(word);
    if (word[63:62] == KIND_MARKER) captured_markers++;
  endtask

  task automatic take_event(input logic [63:0] word);
    int found = -1;
    if ($isunknown(word)) begin
      fail($sformatf("event with unknown bits %h", word));
      return;
    end
    if (word[63:62] == 2'b11) begin
      fail($sformatf("event of kind 11: %h", word));
      return;
    end
    if (next_frame >= segment_frames) begin
      fail($sformatf("event %h after the marker of the last frame %0d", word, segment_frames - 1));
      return;
    end
    if (word[63:62] == KIND_MARKER) begin
      take_marker(word);
      return;
    end
    if (word[61:56] !== 6'(next_frame)) begin
      fail($sformatf("event %h of frame bits %0d before the marker of frame %0d", word,
                     word[61:56], next_frame));
      return;
    end
    frame_events++;
    if (is_fit_end(word)) begin
      received_fit_ends++;
      fit_end_cycles.push_back(cycle);
    end
    if (is_cluster_end(word)) begin
      end_cycle.push_back(cycle);
      end_frame.push_back(next_frame);
      end_x.push_back(int'(word[39:27]));
      end_y.push_back(int'(word[52:40]));
    end
    foreach (pool[i]) begin
      if (pool[i] === word) begin
        found = i;
        break;
      end
    end
    if (found < 0) fail($sformatf("frame %0d: event %h is not among the expected", next_frame, word));
    else pool.delete(found);
  endtask

  always @(posedge clk) begin
    // STALL RULES
    if (stalled_before && rst_n && !reset_seen) begin
      if (evt_valid !== 1'b1) fail("evt_valid fell while evt_ready was low");
      else if (evt_data !== stalled_data) fail("evt_data changed while evt_ready was low");
    end
    stalled_before = evt_valid === 1'b1 && evt_ready === 1'b0;
    stalled_data = evt_data;

    // RESET RULES
    if (reset_seen && cycle - reset_fall_cycle >= 5 && evt_valid !== 1'b0)
      fail("evt_valid not 0 from five cycles after rst_n fell until a new frame");

    // TRANSFERS
    if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
      if (segment_active) take_event(evt_data);
      else if (capture) keep_event(evt_data);
      else if (!reset_seen || cycle - reset_fall_cycle >= 5)
        fail($sformatf("event %h while no frame is open", evt_data));
    end

    // READY
    if (random_ready) begin
      ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      evt_ready <= ready_lfsr[1:0] != 2'b00;
    end
  end

  // RESET CONTROL
  task automatic core_reset_fall();
    abort_pixels = 1'b1;
    segment_active = 1'b0;
    reset_seen = 1'b1;
    reset_fall_cycle = cycle;
    rst_n = 1'b0;
  endtask

  task automatic pulse_core_reset(input real width_ns);
    core_reset_fall();
    #(width_ns);
    rst_n = 1'b1;
  endtask

  task automatic reset_all();
    segment_active = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    repeat (3) @(posedge pclk);
    #1.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    reset_seen = 1'b0;
  endtask

  // REGISTER STEPS
  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      apb_read(REG_STATUS, status);
      if (status[0]) return;
    end
    fail($sformatf("%s: STATUS.idle never rose", what));
  endtask

  bit tables_written = 1'b0;

  task automatic write_tables();
    tables_written = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    wait_idle("table load");
    allow_cycles(200000);
    for (int i = 0; i < 512; i++) begin
      apb_write(table_address(4, 0, i), profile_words[i]);
      apb_write(table_address(4, 1, i), slope_words[i]);
    end
  endtask

  task automatic check_tables(input int step);
    for (int fitter = 0; fitter < 4; fitter++)
      for (int t = 0; t < 2; t++)
        for (int i = fitter + t; i < 512; i += step)
          expect_register(table_address(fitter, t, i), table_word(t, i),
                          $sformatf("table %0d word %0d of fitter %0d", t, i, fitter));
  endtask

  // The tables survive rst_n, so a test that follows another in the same run only
  // reads them back.
  task automatic prepare_traffic(input logic [11:0] threshold);
    if (!tables_written) write_tables();
    check_tables(61);
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_THRESHOLD, 32'(threshold));
    expect_register(REG_THRESHOLD, 32'(threshold), "THRESHOLD");
  endtask

  // END OF A SEGMENT
  int side_threads = 0;

  task automatic finish_segment(input int frames, input bit hold_used, input bit check_clusters);
    logic [31:0] drop_events, drop_fit, drop_frame, lost, clusters, fits, frame_count;
    logic [31:0] label_miss, frame_flags, status;
    int expected_clusters = 0;
    int expected_fits = 0;
    logic [4:0] expected_flags = '0;
    bit label_expected = 1'b0;

    wait (!driving);
    allow_cycles(DRAIN_TIMEOUT_CYCLES);
    wait (next_frame >= frames || cycle > deadline - 10);
    if (next_frame < frames)
      stop_now($sformatf("only %0d of %0d end markers arrived", next_frame, frames));
    wait (side_threads == 0);
    repeat (300) @(posedge clk);

    apb_read(REG_DROP_EVENTS, drop_events);
    apb_read(REG_DROP_FIT, drop_fit);
    apb_read(REG_DROP_FRAME_CLUSTERS, drop_frame);
    apb_read(REG_LOST, lost);
    apb_read(REG_CLUSTERS, clusters);
    apb_read(REG_FITS, fits);
    apb_read(REG_FRAMES, frame_count);
    apb_read(REG_LABEL_MISS, label_miss);
    apb_read(REG_FRAME_FLAGS, frame_flags);
    apb_read(REG_STATUS, status);
    $display("segment of %0d frames: DROP_EVENTS %0d DROP_FIT %0d DROP_FRAME_CLUSTERS %0d LOST %0d",
             frames, drop_events, drop_fit, drop_frame, lost);
    $display("  CLUSTERS %0d FITS %0d FRAMES %0d LABEL_MISS %0d FRAME_FLAGS %b, %0d frames dropped",
             clusters, fits, frame_count, label_miss, frame_flags[4:0], dropped_frames);

    for (int f = 0; f < frames; f++) begin
      expected_clusters += int'(expected_marker[f][15:0]);
      expected_flags |= expected_marker[f][36:32];
      if (frame_mode[f] == MODE_EXACT)
        for (int i = 0; i < expected_count[f]; i++)
          if (is_fit_end(expected_words[expected_first[f] + i])) expected_fits++;
    end
    expected_flags |= dropped_flags;

    // ACCOUNTING
    if (drop_events + drop_fit + drop_frame + lost != 32'(missing_clusters))
      fail($sformatf("%0d clusters gave no event, drop counters and LOST add up to %0d",
                     missing_clusters, drop_events + drop_fit + drop_frame + lost));
    if (fits != 32'(received_fit_ends))
      fail($sformatf("FITS is %0d, %0d fitted clusters were reported", fits, received_fit_ends));
    if (drop_frame != 32'(dropped_clusters))
      fail($sformatf("DROP_FRAME_CLUSTERS is %0d, the dropped frames had %0d clusters", drop_frame,
                     dropped_clusters));
    if (frame_count != 32'(frames))
      fail($sformatf("FRAMES is %0d, %0d frames were started", frame_count, frames));
    if (check_clusters && clusters != 32'(expected_clusters))
      fail($sformatf("CLUSTERS is %0d, expected %0d", clusters, expected_clusters));
    if ((received_flags & ~frame_flags[4:0]) != 0 || frame_flags[31:5] != 0
        || (frame_flags[4:0] & ~(received_flags | expected_flags)) != 0)
      fail($sformatf("FRAME_FLAGS is %h, markers gave %b, the case %b", frame_flags,
                     received_flags, expected_flags));
    if ((label_miss != 0) != (frame_flags[2] == 1'b1))
      fail($sformatf("LABEL_MISS is %0d with FRAME_FLAGS.label %0d", label_miss, frame_flags[2]));
    if (segment_exact) begin
      if (exact_missing != 0) fail($sformatf("%0d clusters missing in exact frames", exact_missing));
      if (!hold_used && fits != 32'(expected_fits))
        fail($sformatf("FITS is %0d, the case has %0d fitted clusters", fits, expected_fits));
      if (frame_flags[4:0] !== expected_flags)
        fail($sformatf("FRAME_FLAGS is %b, expected %b", frame_flags[4:0], expected_flags));
    end
    if (status !== STATUS_IDLE_RESET)
      fail($sformatf("STATUS is %h after the drain, expected %h", status, STATUS_IDLE_RESET));

    // CLEARING
    clear_counter(REG_CLUSTERS, clusters, "CLUSTERS");
    clear_counter(REG_FITS, fits, "FITS");
    clear_counter(REG_DROP_EVENTS, drop_events, "DROP_EVENTS");
    clear_counter(REG_DROP_FIT, drop_fit, "DROP_FIT");
    clear_counter(REG_DROP_FRAME_CLUSTERS, drop_frame, "DROP_FRAME_CLUSTERS");
    clear_counter(REG_LOST, lost, "LOST");
    clear_counter(REG_LABEL_MISS, label_miss, "LABEL_MISS");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (frame_flags[bit_index]) begin
        frame_flags[bit_index] = 1'b0;
        apb_write(REG_FRAME_FLAGS, 32'(1) << bit_index);
        expect_register(REG_FRAME_FLAGS, frame_flags, $sformatf("FRAME_FLAGS after clearing bit %0d",
                                                                bit_index));
      end
    end
    apb_write(REG_FRAMES, 32'h0);
    expect_register(REG_FRAMES, frame_count, "FRAMES after a write (read only)");
    segment_active = 1'b0;
  endtask

  task automatic clear_counter(input logic [15:0] address, input logic [31:0] value,
                               input string name);
    if (value == 0) return;
    apb_write(address, 32'hFFFF_FFFF);
    expect_register(address, 32'h0, {name, " after a clearing write"});
  endtask

  // RUN ONE CASE
  task automatic launch_case(input int frames, input bit exact);
    longint budget = 0;
    for (int f = 0; f < frames; f++) budget += frame_pairs[f] + frame_idle[f];
    allow_cycles(budget + DRAIN_TIMEOUT_CYCLES);
    start_segment(frames, exact);
    drive_frame = -1;
    drive_row = -1;
    abort_pixels = 1'b0;
    driving = 1'b1;
    fork
      send_frames(frames);
    join_none
  endtask

  task automatic run_case(input int frames, input bit exact);
    launch_case(frames, exact);
    wait (!driving);
  endtask

  // REGISTER MAP
  task automatic check_register_map();
    logic [31:0] data;
    logic slverr;

    // RESET VALUES
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'h0, "CTRL reset value");
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD reset value");
    expect_register(REG_STATUS, STATUS_IDLE_RESET, "STATUS after reset");
    for (logic [15:0] address = REG_FRAMES; address <= REG_FRAME_FLAGS; address += 4)
      expect_register(address, 32'h0, "counter reset value");

    // ADDRESS BITS 1:0
    expect_register(16'h0003, ID_VALUE, "ID at byte address 3");
    expect_register(16'h000A, THRESHOLD_RESET, "THRESHOLD at byte address 0x0A");

    // READ-WRITE FIELDS
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h1, "CTRL after writing all ones");
    expect_register(REG_STATUS, 32'h0000_00F3, "STATUS with hold");
    apb_write(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL after writing 0");
    apb_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(REG_THRESHOLD, 32'h0000_0FFF, "THRESHOLD after writing all ones");
    apb_write(REG_THRESHOLD, 32'h0000_0123);
    expect_register(REG_THRESHOLD, 32'h0000_0123, "THRESHOLD after writing 0x123");

    // READ-ONLY WRITES
    apb_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    apb_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, STATUS_IDLE_RESET, "STATUS after a write");

    // FAILING ADDRESSES
    expect_error(1'b0, 16'h0034, "first address past the map");
    expect_error(1'b1, 16'h0034, "first address past the map");
    expect_error(1'b0, 16'h0100, "unmapped address");
    expect_error(1'b1, 16'h4000, "unmapped address");
    expect_error(1'b0, 16'h7FFC, "last address below the tables");
    expect_error(1'b1, 16'h7FFC, "last address below the tables");
    expect_register(REG_THRESHOLD, 32'h0000_0123, "THRESHOLD after failing writes");
    expect_register(REG_CTRL, 32'h0, "CTRL after failing writes");

    // TABLE ADDRESSES
    expect_error(1'b0, table_address(4, 0, 0), "table read of fitter 4");
    for (int fitter = 5; fitter < 8; fitter++) begin
      expect_error(1'b0, table_address(fitter, 1, 3), "table read of fitter 5 to 7");
      expect_error(1'b1, table_address(fitter, 0, 3), "table write of fitter 5 to 7");
    end
    expect_error(1'b1, table_address(0, 0, 7), "table write without hold");
    expect_error(1'b1, table_address(4, 1, 7), "broadcast write without hold");
  endtask

  // TABLE PATCH
  // A case with patch.hex is fitted with these words in place of the default ones. They
  // are written to all four fitters before its segment and the default words after it.
  logic [47:0] patch_words [PATCH_WORDS];
  int patch_count;

  task automatic load_patch(input string name);
    string path = {"tests/cases/", name, "/patch.hex"};
    int lines;
    lines = count_lines(path);
    if (lines < 2 || lines > PATCH_WORDS)
      stop_now($sformatf("case %s: patch.hex holds %0d lines, 2 to %0d expected", name, lines,
                         PATCH_WORDS));
    $readmemh(path, patch_words);
    patch_count = -1;
    for (int i = 0; i < lines; i++) begin
      if (patch_words[i] == PATCH_END) begin
        patch_count = i;
        break;
      end
      if (patch_words[i][47:45] != 3'd0 || patch_words[i][43:41] != 3'd0)
        stop_now($sformatf("case %s: patch.hex line %0d names no table word", name, i + 1));
    end
    if (patch_count < 1) stop_now($sformatf("case %s: patch.hex has no words or no end line", name));
  endtask

  task automatic write_patch(input bit restore);
    int t;
    int index;
    logic [31:0] word;
    apb_write(REG_CTRL, 32'h1);
    wait_idle("table patch");
    for (int i = 0; i < patch_count; i++) begin
      t = int'(patch_words[i][44]);
      index = int'(patch_words[i][40:32]);
      word = restore ? table_word(t, index) : patch_words[i][31:0];
      apb_write(table_address(4, t, index), word);
      for (int fitter = 0; fitter < 4; fitter++)
        expect_register(table_address(fitter, t, index), word,
                        $sformatf("%s table %0d word %0d of fitter %0d", restore ? "restored" : "patched",
                                  t, index, fitter));
    end
    apb_write(REG_CTRL, 32'h0);
  endtask

  // NEW VALUE FOR A TABLE WORD
  function automatic logic [31:0] other_word(input logic [31:0] word);
    return ~word ^ 32'h0100_0001;
  endfunction

  // TESTS
  // Case basic: frames 0 to 2 exactly, with THRESHOLD written to 0 at row 100 and to
  // 0xFFF at row 200 of frame 2, so the short frame 3 must give no cluster; the case
  // threshold is written back in frame 3 for frames 4 and 5.
  task automatic threshold_writes();
    wait_row(2, 100);
    pause_pixels = 1'b1;
    apb_write(REG_THRESHOLD, 32'h0);
    pause_pixels = 1'b0;
    wait_row(2, 200);
    pause_pixels = 1'b1;
    apb_write(REG_THRESHOLD, 32'hFFF);
    pause_pixels = 1'b0;
    wait_row(3, 5);
    pause_pixels = 1'b1;
    apb_write(REG_THRESHOLD, 32'(case_threshold));
    pause_pixels = 1'b0;
    side_threads--;
  endtask

  task automatic test_basic();
    reset_all();
    check_register_map();
    load_case("basic");
    if (case_frames != 6 || frame_pairs[3] >= PAIRS_PER_FRAME)
      stop_now("case basic must have six frames, frame 3 short, for the threshold check");
    write_tables();
    apb_write(REG_CTRL, 32'h0);
    expect_error(1'b1, table_address(1, 0, 5), "table write without hold");
    expect_error(1'b1, table_address(4, 1, 6), "broadcast write without hold");
    check_tables(29);
    apb_write(REG_THRESHOLD, 32'(case_threshold));
    expected_count[3] = 0;
    expected_marker[3][35:34] = 2'b00;
    expected_marker[3][31:0] = 32'h0;
    launch_case(case_frames, case_exact);
    side_threads++;
    fork
      threshold_writes();
    join_none
    finish_segment(case_frames, 1'b0, 1'b1);
  endtask

  // The core may still be in its synchronized reset, so apb_pslverr is allowed
  // once; the access after it must succeed.
  task automatic first_core_access(input logic [15:0] address, input logic [31:0] value,
                                   input string name);
    logic [31:0] data;
    logic slverr;
    apb_access(1'b0, address, '0, data, slverr);
    if (slverr === 1'b0 && data !== value)
      fail($sformatf("first read after rst_n gave %s %h, expected %h", name, data, value));
    expect_register(address, value, {name, " after rst_n"});
  endtask

  // A new segment starts after an rst_n pulse, so its frames count from 0. The
  // tables are kept.
  task automatic core_reset_pulse();
    pulse_core_reset(20.0);
    @(negedge pclk);
    #2.0;
    first_core_access(REG_FRAMES, 32'h0, "FRAMES");
  endtask

  task automatic next_segment(input string name);
    core_reset_pulse();
    load_case(name);
    apb_write(REG_THRESHOLD, 32'(case_threshold));
  endtask

  task automatic start_test();
    if (tables_written) core_reset_pulse();
    else reset_all();
  endtask

  // TWO FITS IN ONE FITTER
  // Every band of frame 1 of case limits ends with two 3-pixel fits that close in one
  // row, at columns 30 and 34. A fitter that holds both interleaves their iterations, so
  // the second ends about one solve (131 cycles) after the first, and two fitters end
  // them closer still. One after the other they would end a whole fit apart, about 680
  // cycles.
  localparam int PAIR_GAP_CYCLES = 250;

  task automatic check_pair_overlap(input int frame);
    longint cycles [$];
    int rows [$];
    longint gap;
    foreach (end_cycle[i])
      if (end_frame[i] == frame && end_x[i] >= 29 * 32 && end_x[i] < 37 * 32) begin
        cycles.push_back(end_cycle[i]);
        rows.push_back(end_y[i] / 32);
      end
    if (cycles.size() < 2 || cycles.size() % 2 != 0) begin
      fail($sformatf("frame %0d: %0d fits at columns 29 to 36, expected pairs", frame, cycles.size()));
      return;
    end
    for (int i = 0; i < cycles.size(); i += 2) begin
      gap = cycles[i + 1] - cycles[i];
      if (rows[i + 1] - rows[i] > 1 || rows[i] - rows[i + 1] > 1)
        fail($sformatf("frame %0d: fits at columns 29 to 36 in rows %0d and %0d do not pair", frame,
                       rows[i], rows[i + 1]));
      else if (gap > PAIR_GAP_CYCLES)
        fail($sformatf("frame %0d: the two fits of row %0d ended %0d cycles apart, at most %0d allowed",
                       frame, rows[i], gap, PAIR_GAP_CYCLES));
    end
    $display("frame %0d: %0d pairs of fits checked for overlap", frame, cycles.size() / 2);
  endtask

  task automatic test_limits();
    start_test();
    expect_register(REG_ID, ID_VALUE, "ID");
    load_case("limits");
    prepare_traffic(case_threshold);
    run_case(case_frames, case_exact);
    finish_segment(case_frames, 1'b0, 1'b1);
    check_pair_overlap(1);

    next_segment("malformed");
    run_case(case_frames, case_exact);
    finish_segment(case_frames, 1'b0, 1'b1);

    next_segment("labels");
    run_case(case_frames, case_exact);
    finish_segment(case_frames, 1'b0, 1'b1);

    next_segment("patched");
    load_patch("patched");
    write_patch(1'b0);
    run_case(case_frames, case_exact);
    finish_segment(case_frames, 1'b0, 1'b1);
    write_patch(1'b1);

    next_segment("reach");
    run_case(case_frames, case_exact);
    finish_segment(case_frames, 1'b0, 1'b1);
  endtask

  // WORKLOAD
  // The saturated window is the longest run of STATUS polls in which no fitter queue is empty.
  bit poll_status = 1'b0;
  bit polling = 1'b0;
  longint busy_start [$];
  longint busy_end [$];

  task automatic poll_busy();
    logic [31:0] status;
    longint run_start = -1;
    polling = 1'b1;
    while (poll_status) begin
      apb_read(REG_STATUS, status);
      if (status[7:4] == 4'b0000) begin
        if (run_start < 0) run_start = cycle;
      end else if (run_start >= 0) begin
        busy_start.push_back(run_start);
        busy_end.push_back(cycle);
        run_start = -1;
      end
    end
    if (run_start >= 0) begin
      busy_start.push_back(run_start);
      busy_end.push_back(cycle);
    end
    polling = 1'b0;
  endtask

  task automatic report_fit_interval();
    longint best_start = 0;
    longint best_end = 0;
    longint first = -1;
    longint last = -1;
    int count = 0;
    foreach (busy_start[i])
      if (busy_end[i] - busy_start[i] > best_end - best_start) begin
        best_start = busy_start[i];
        best_end = busy_end[i];
      end
    foreach (fit_end_cycles[i])
      if (fit_end_cycles[i] >= best_start && fit_end_cycles[i] <= best_end) begin
        if (first < 0) first = fit_end_cycles[i];
        last = fit_end_cycles[i];
        count++;
      end
    $display("saturated window: cycles %0d to %0d, %0d fitted clusters in it, %0d in the run",
             best_start, best_end, count, fit_end_cycles.size());
    if (count < 16) begin
      fail($sformatf("only %0d fitted clusters while all four fitters were busy, too few to measure",
                     count));
      return;
    end
    $display("FIGURE fit_interval_cycles %0d", (last - first + (count - 1) / 2) / (count - 1));
  endtask

  task automatic test_workload();
    reset_all();
    load_case("workload");
    prepare_traffic(case_threshold);
    launch_case(3, case_exact);
    poll_status = 1'b1;
    fork
      poll_busy();
    join_none
    wait (!driving);
    wait (next_frame >= 3 || cycle > deadline - 10);
    poll_status = 1'b0;
    wait (!polling);
    finish_segment(3, 1'b0, 1'b1);
    report_fit_interval();
  endtask

  task automatic busy_writes();
    logic [31:0] status;
    wait_row(0, 12);
    expect_error(1'b1, table_address(2, 0, 9), "table write in traffic without hold");
    apb_write(REG_CTRL, 32'h1);
    apb_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b1)
      fail($sformatf("STATUS %h with hold set in traffic: expected hold 1 and idle 0", status));
    expect_error(1'b1, table_address(2, 0, 9), "table write with hold while a fitter is busy");
    expect_error(1'b1, table_address(4, 1, 9), "broadcast write with hold while a fitter is busy");
    expect_register(table_address(2, 0, 9), profile_words[9], "table word after refused writes");
    expect_register(table_address(1, 1, 9), slope_words[9], "table word after refused writes");
    repeat (1000) @(posedge clk);
    apb_write(REG_CTRL, 32'h0);
  endtask

  // STALL
  task automatic stall_accesses(input longint stall_cycles);
    logic [31:0] data;
    longint start;
    busy_writes();
    wait_row(0, 60);
    @(negedge clk);
    evt_ready = 1'b0;
    start = cycle;
    repeat (2000) @(posedge clk);
    apb_read(REG_STATUS, data);
    if (data[7:4] !== 4'b0000)
      fail($sformatf("STATUS %h in the stall: a fitter queue is empty, so the table reads below prove less",
                     data));
    apb_read(REG_DROP_FIT, data);
    apb_read(REG_DROP_FRAME_CLUSTERS, data);
    for (int fitter = 0; fitter < 4; fitter++)
      expect_register(table_address(fitter, fitter % 2, 100 + fitter),
                      table_word(fitter % 2, 100 + fitter), "table read with evt_ready low");
    if (evt_valid !== 1'b1) fail("no event waits in the stall, so the stall checks prove nothing");
    while (cycle - start < stall_cycles) begin
      apb_read(REG_DROP_FRAME_CLUSTERS, data);
      repeat (2000) @(posedge clk);
    end
    expect_register(table_address(3, 0, 200), profile_words[200], "table read at the end of the stall");
    random_ready = 1'b1;
    side_threads--;
  endtask

  task automatic test_stall();
    longint stall = 2 * PAIRS_PER_FRAME + PAIRS_PER_FRAME / 4;
    start_test();
    load_case("workload");
    prepare_traffic(case_threshold);
    if (case_frames < 3) fail("case workload has fewer than three frames for the long stall");
    launch_case(3, 1'b0);
    allow_cycles(deadline - cycle + stall);
    side_threads++;
    fork
      stall_accesses(stall);
    join_none
    finish_segment(3, 1'b1, 1'b1);
    // Frames 0 and 1 are open when frame 2 starts, so frame 2 must be dropped.
    if (dropped_frames == 0) fail("no frame was dropped in a stall of 2.25 frames");
    random_ready = 1'b0;
    @(negedge clk);
    evt_ready = 1'b1;
    test_order();
  endtask

  // FRAME ORDER
  // evt_ready is low for the whole of frames 0 to 2, so frame 2 is dropped. It is low
  // again from frame 3 to row 10 of frame 5, so frame 5 is dropped at its first
  // cluster, and its second cluster, which closes in row 102, must be dropped too.

  task automatic ready_schedule();
    wait_row(3, 0);
    @(negedge clk);
    evt_ready = 1'b1;
    wait_row(3, 2);
    if (next_frame != 3)
      fail($sformatf("%0d markers left in two rows after a stall of three frames, expected 3",
                     next_frame));
    @(negedge clk);
    evt_ready = 1'b0;
    wait_row(5, 10);
    @(negedge clk);
    evt_ready = 1'b1;
    side_threads--;
  endtask

  task automatic test_order();
    next_segment("order");
    if (case_frames != 6) stop_now("case order must have six frames");
    frame_mode[2] = MODE_DROPPED;
    frame_mode[5] = MODE_DROPPED;
    @(negedge clk);
    evt_ready = 1'b0;
    launch_case(case_frames, case_exact);
    side_threads++;
    fork
      ready_schedule();
    join_none
    finish_segment(case_frames, 1'b0, 1'b1);
    // The interface lets a dropped frame's marker leave before the frame ends, but
    // does not require it.
    $display("marker of the dropped frame 5 left while frame %0d row %0d was sent",
             marker_frame_at[5], marker_row_at[5]);
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [31:0] data;
    logic slverr;
    int frames;

    reset_all();
    load_case("basic");
    frames = case_frames > 2 ? 2 : case_frames;
    prepare_traffic(case_threshold);

    // TABLE READ CUT BY RST_N IN TRAFFIC
    // An event is held at the port first, so the reset must clear a high evt_valid.
    launch_case(frames, case_exact);
    wait_row(0, 160);
    @(negedge clk);
    evt_ready = 1'b0;
    wait (evt_valid === 1'b1 || !driving);
    if (evt_valid !== 1'b1) fail("no event was held at the port when rst_n fell");
    fork
      apb_access(1'b0, table_address(0, 0, 33), '0, data, slverr);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.0;
        core_reset_fall();
      end
    join
    if (slverr !== 1'b1) fail("table read cut by rst_n completed without apb_pslverr");
    wait (!driving);
    evt_ready = 1'b1;

    // ACCESSES DURING RST_N
    expect_error(1'b0, REG_CTRL, "register read during rst_n");
    expect_error(1'b1, REG_THRESHOLD, "register write during rst_n");
    expect_error(1'b0, table_address(1, 1, 3), "table read during rst_n");
    repeat (30) @(posedge clk);

    // FIRST ACCESS AFTER RELEASE
    @(posedge pclk);
    #2.0;
    rst_n = 1'b1;
    first_core_access(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD");
    expect_register(REG_CTRL, 32'h0, "CTRL after rst_n");
    expect_register(REG_FRAMES, 32'h0, "FRAMES after rst_n");
    expect_register(REG_STATUS, STATUS_IDLE_RESET, "STATUS after rst_n");

    // Two bright rows without pix_sof would close as a cluster unless they are ignored.
    allow_cycles(20000);
    for (int p = 0; p < 2 * PAIRS_PER_ROW; p++) send_pair(1'b0, 12'hFFF, 12'hFFF);
    for (int p = 0; p < 4 * PAIRS_PER_ROW; p++) send_pair(1'b0, 12'h000, 12'h000);
    send_idle(10);
    check_tables(97);

    // SHORT PULSE IN TRAFFIC
    apb_write(REG_THRESHOLD, 32'(case_threshold));
    launch_case(1, 1'b0);
    wait_row(0, 60);
    pulse_core_reset(1.5);
    wait (!driving);
    repeat (20) @(posedge clk);
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after a 1.5 ns rst_n pulse");

    // REPLAY
    check_tables(211);
    apb_write(REG_THRESHOLD, 32'(case_threshold));
    run_case(1, case_exact);
    finish_segment(1, 1'b0, 1'b1);
  endtask

  // APB RESET
  task automatic apb_reset_pulse(input int pclk_cycles);
    presetn = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_quiet_check = 1'b1;
  endtask

  // Runs after test_reset_core, so the tables are loaded.
  task automatic test_reset_apb();
    logic [31:0] data;
    logic slverr;
    logic [31:0] word;
    int frames;

    core_reset_pulse();
    load_case("basic");
    frames = 1;

    // CTRL WRITE CUT BY PRESETN
    // presetn falls in the second cycle of the access phase; THRESHOLD is read in
    // the first pclk cycle after its release.
    @(negedge pclk);
    apb_end_time = $realtime;
    fork
      apb_access(1'b1, REG_CTRL, 32'h1, data, slverr);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.5;
        apb_reset_pulse(2);
      end
    join
    apb_access(1'b0, REG_THRESHOLD, '0, data, slverr);
    if (slverr !== 1'b0 || data !== THRESHOLD_RESET)
      fail($sformatf("first read after presetn gave %h with apb_pslverr %b, expected THRESHOLD %h",
                     data, slverr, THRESHOLD_RESET));
    apb_write(REG_CTRL, 32'h1);
    wait_idle("table write after presetn");

    // BROADCAST WRITE CUT BY PRESETN
    fork
      apb_access(1'b1, table_address(4, 0, 300), other_word(profile_words[300]), data, slverr);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(posedge pclk);
        #0.5;
        apb_reset_pulse(3);
      end
    join
    apb_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("first read after presetn gave %h, not ID", data));
    for (int fitter = 0; fitter < 4; fitter++) begin
      apb_read(table_address(fitter, 0, 300), word);
      if (word !== profile_words[300] && word !== other_word(profile_words[300]))
        fail($sformatf("fitter %0d word 300 is %h after a cut broadcast write", fitter, word));
    end
    apb_write(table_address(4, 0, 300), profile_words[300]);
    check_tables(61);
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_THRESHOLD, 32'(case_threshold));

    // TABLE READ CUT BY PRESETN IN TRAFFIC
    launch_case(frames, case_exact);
    wait_row(0, 80);
    fork
      apb_access(1'b0, table_address(1, 1, 17), '0, data, slverr);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #0.5;
        apb_reset_pulse(2);
      end
    join
    // An answer to the cut read must not complete either of these.
    apb_read(REG_THRESHOLD, data);
    if (data !== 32'(case_threshold))
      fail($sformatf("first read after presetn gave %h, not THRESHOLD", data));
    expect_register(table_address(1, 1, 18), slope_words[18], "table read after presetn");
    expect_register(REG_CTRL, 32'h0, "CTRL after presetn");

    // IDLE PULSE, THEN AN ACCESS IN THE FIRST CYCLE AFTER
    wait_row(0, 200);
    @(posedge pclk);
    apb_reset_pulse(1);
    apb_read(table_address(2, 0, 19), data);
    if (data !== profile_words[19]) fail($sformatf("first table read after presetn gave %h", data));
    expect_register(REG_FRAMES, 32'h1, "FRAMES after presetn");

    finish_segment(frames, 1'b0, 1'b1);
  endtask

  // OVERRUN
  // Pairs and singles only, so no table is needed. A row of 85 pairs closes at once,
  // more than the classifier takes before the close FIFO fills, and a pair closes
  // behind 48 singles two pairs before a cut. LOST must then be non-zero, or the case
  // proves nothing.
  task automatic test_overrun();
    logic [31:0] lost;
    reset_all();
    load_case("overrun");
    apb_write(REG_THRESHOLD, 32'(case_threshold));
    launch_case(case_frames, case_exact);
    wait (next_frame >= case_frames || !driving);
    wait (next_frame >= case_frames || cycle > deadline - 1000);
    apb_read(REG_LOST, lost);
    if (lost == 0) fail("the overrun case lost no cluster");
    finish_segment(case_frames, 1'b0, 1'b1);
  endtask

  // CLEARING IN THE COUNTING CYCLE
  // The cycle in which a write acts depends on the bridge's synchronizers, so this
  // case never counts core cycles. Every trial starts on the common period of clk and
  // pclk after the same resets, with the same pixels and evt_ready low. Trial A reads
  // each register at a set time and trial B writes it then, over the same path, and
  // both read everything at the end. A's read holds what counted before the write's
  // cycle, so A's read plus B's last read must equal A's last read, at every offset.
  // Each offset sends the pixels one clk cycle later, and the fall of A's read from the
  // offset before is the step that landed in the write's cycle.
  // LABEL_MISS and the label flag cannot be reached (labeler note, Running out of
  // labels), and the long flag would take a frame of 32,768 pairs in every trial, so
  // they are only checked to stay 0.
  localparam int CLEAR_OFFSETS = 5;
  localparam realtime CLEAR_PERIOD_NS = 40.0;     // common period of clk (8 ns) and pclk (20 ns)
  localparam realtime CLEAR_RESET_NS = 203.0;     // both resets low from the start
  localparam int CLEAR_LEAD_CYCLES = 40;          // idle cycles before the first pair at offset 0
  localparam int CLEAR_SETTLE_CYCLES = 100;       // after the last pair, before the last reads
  localparam int CLEAR_TRIAL_CYCLES = 4000;       // watchdog of one trial
  localparam int CLEAR_TARGETS = 7;
  localparam int CLEAR_FLAGS_TARGET = CLEAR_TARGETS - 1;
  localparam logic [4:0] CLEAR_FLAGS_SET = 5'b11001;  // dropped, incomplete, short: frame 2's end
  localparam realtime CLEAR_FLAGS_FIRST_NS = 21500.5; // FRAME_FLAGS cleared in both trials

  // FRAMES
  // Frame 0 holds 20 fits in row 0 for four fitters, 48 singles in row 3 for a queue of
  // 32, and 64 pairs in row 6 that overflow the close FIFO. Its 128 six-pixel lines in
  // rows 10 to 15 still fill the FIFO when row 17 has been written for 100 cycles, so
  // their records are lost while others are dropped at the FIFO. Frame 1 is empty and
  // admitted while frame 0 waits, so frame 2 is dropped. Frame 3 never ends.
  localparam int CLEAR_FRAMES = 4;
  localparam logic [11:0] CLEAR_VALUE = 12'd1000;
  int clear_frame_pairs [CLEAR_FRAMES] = '{19 * PAIRS_PER_ROW + 40, 64, 2 * PAIRS_PER_ROW + 10, 64};

  // ACCESS TIMES
  // Each time, from the start of a trial, puts the write's cycle one to four offsets
  // after an event of its register, and after a double step for CLUSTERS and LOST.
  logic [15:0] clear_address [CLEAR_TARGETS] = '{REG_FITS, REG_DROP_FIT, REG_DROP_EVENTS,
                                                 REG_CLUSTERS, REG_LOST, REG_DROP_FRAME_CLUSTERS,
                                                 REG_FRAME_FLAGS};
  string clear_name [CLEAR_TARGETS] = '{"FITS", "DROP_FIT", "DROP_EVENTS", "CLUSTERS", "LOST",
                                        "DROP_FRAME_CLUSTERS", "FRAME_FLAGS"};
  int clear_most_step [CLEAR_TARGETS] = '{1, 1, 1, 2, 2, 1, 1};
  realtime clear_at_ns [CLEAR_TARGETS] = '{3040.5, 3920.5, 6000.5, 8900.5, 18740.5, 22920.5,
                                           23180.5};

  logic [31:0] clear_read [CLEAR_OFFSETS][CLEAR_TARGETS];    // trial A at the set times
  logic [31:0] clear_total [CLEAR_OFFSETS][CLEAR_TARGETS];   // trial A at the end
  logic [31:0] clear_kept [CLEAR_OFFSETS][CLEAR_TARGETS];    // trial B at the end

  function automatic bit clear_above(input int frame, input int row, input int x);
    case (frame)
      0: return (row == 0 && x % 4 < 3 && x / 4 < 20) || (row == 3 && x % 4 == 0 && x / 4 < 48)
                || (row == 6 && x % 4 < 2) || (row >= 10 && row <= 15 && x % 2 == 0);
      2: return row == 0 && x % 4 == 0 && x / 4 < 32;
      default: return 1'b0;
    endcase
  endfunction

  task automatic send_clear_frames(input int offset);
    logic [11:0] value0;
    logic [11:0] value1;
    send_idle(CLEAR_LEAD_CYCLES + offset);
    for (int f = 0; f < CLEAR_FRAMES; f++)
      for (int p = 0; p < clear_frame_pairs[f]; p++) begin
        value0 = clear_above(f, p / PAIRS_PER_ROW, 2 * (p % PAIRS_PER_ROW)) ? CLEAR_VALUE : 12'h000;
        value1 = clear_above(f, p / PAIRS_PER_ROW, 2 * (p % PAIRS_PER_ROW) + 1) ? CLEAR_VALUE : 12'h000;
        send_pair(p == 0, value0, value1);
      end
    send_idle(1);
    driving = 1'b0;
  endtask

  task automatic wait_until(input realtime at_ns, input string what);
    if ($realtime > at_ns) stop_now($sformatf("%s is due at %0.1f ns, which has passed", what, at_ns));
    #(at_ns - $realtime);
  endtask

  // ONE TRIAL
  task automatic clear_trial(input int offset, input bit clearing);
    realtime start;
    logic [31:0] last [CLEAR_TARGETS];
    #(CLEAR_PERIOD_NS - ($realtime - CLEAR_PERIOD_NS * $floor($realtime / CLEAR_PERIOD_NS)));
    start = $realtime;
    allow_cycles(CLEAR_TRIAL_CYCLES);
    reset_seen = 1'b1;
    reset_fall_cycle = cycle;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(CLEAR_RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    reset_seen = 1'b0;
    driving = 1'b1;
    fork
      send_clear_frames(offset);
    join_none

    // SET TIMES
    for (int t = 0; t < CLEAR_TARGETS; t++) begin
      if (t == CLEAR_FLAGS_TARGET - 1) begin
        wait_until(start + CLEAR_FLAGS_FIRST_NS, "the FRAME_FLAGS write of both trials");
        apb_write(REG_FRAME_FLAGS, 32'h1F);
      end
      wait_until(start + clear_at_ns[t], {"the access to ", clear_name[t]});
      if (clearing) apb_write(clear_address[t], t == CLEAR_FLAGS_TARGET ? 32'h1F : 32'hFFFF_FFFF);
      else apb_read(clear_address[t], clear_read[offset][t]);
    end

    // LAST READS
    wait (!driving);
    repeat (CLEAR_SETTLE_CYCLES) @(posedge clk);
    for (int t = 0; t < CLEAR_TARGETS; t++) begin
      apb_read(clear_address[t], last[t]);
      if (clearing) clear_kept[offset][t] = last[t];
      else clear_total[offset][t] = last[t];
    end
    expect_register(REG_LABEL_MISS, 32'h0, "LABEL_MISS in a clearing trial");
    expect_register(REG_FRAMES, 32'(CLEAR_FRAMES), "FRAMES in a clearing trial");
  endtask

  // One failure for each register, naming every offset at which a count went missing.
  task automatic check_clearing();
    logic [31:0] step;
    string steps;
    string missing;
    bit seen [3];

    // COUNTERS
    for (int t = 0; t < CLEAR_FLAGS_TARGET; t++) begin
      steps = "";
      missing = "";
      seen = '{1'b0, 1'b0, 1'b0};
      for (int k = 0; k < CLEAR_OFFSETS; k++) begin
        if (clear_total[k][t] !== clear_total[0][t])
          fail($sformatf("%s: %0d in all at offset %0d, %0d at offset 0", clear_name[t],
                         clear_total[k][t], k, clear_total[0][t]));
        if (clear_read[k][t] + clear_kept[k][t] !== clear_total[k][t])
          missing = {missing, $sformatf(", offset %0d: %0d + %0d of %0d", k, clear_read[k][t],
                                        clear_kept[k][t], clear_total[k][t])};
        if (k > 0) begin
          step = clear_read[k - 1][t] - clear_read[k][t];
          if (step > 32'(clear_most_step[t]))
            fail($sformatf("%s: step %0d in the write's cycle at offset %0d", clear_name[t],
                           $signed(step), k));
          else seen[step] = 1'b1;
          steps = {steps, $sformatf(" %0d", step)};
        end
      end
      $display("%s: %0d in all; steps in the clearing write's cycle at offsets 1 to %0d:%s", clear_name[t],
               clear_total[0][t], CLEAR_OFFSETS - 1, steps);
      if (missing != "")
        fail({clear_name[t], ": read before plus read after the clearing write is short of the total",
              missing});
      if (!seen[1])
        fail($sformatf("%s: no offset put a step of 1 in the clearing write's cycle", clear_name[t]));
      if (clear_most_step[t] == 2 && !seen[2])
        fail($sformatf("%s: no offset put a step of 2 in the clearing write's cycle", clear_name[t]));
    end

    // FLAGS
    for (int k = 0; k < CLEAR_OFFSETS; k++)
      if (clear_total[k][CLEAR_FLAGS_TARGET] !== 32'(CLEAR_FLAGS_SET))
        fail($sformatf("FRAME_FLAGS at offset %0d ends %b, expected %b", k,
                       clear_total[k][CLEAR_FLAGS_TARGET], CLEAR_FLAGS_SET));
    for (int b = 0; b < 5; b++) begin
      logic [31:0] flags_read;
      logic [31:0] flags_kept;
      logic [31:0] flags_total;
      int landed = -1;
      missing = "";
      for (int k = 0; k < CLEAR_OFFSETS; k++) begin
        flags_read = clear_read[k][CLEAR_FLAGS_TARGET];
        flags_kept = clear_kept[k][CLEAR_FLAGS_TARGET];
        flags_total = clear_total[k][CLEAR_FLAGS_TARGET];
        if (2'(flags_read[b]) + 2'(flags_kept[b]) !== 2'(flags_total[b]))
          missing = {missing, $sformatf(", offset %0d: %b + %b of %b", k, flags_read[b], flags_kept[b],
                                        flags_total[b])};
        if (k > 0 && clear_read[k - 1][CLEAR_FLAGS_TARGET][b] && !flags_read[b]) landed = k;
      end
      if (missing != "")
        fail($sformatf("FRAME_FLAGS bit %0d: read before plus read after the clearing write is %s%s", b,
                       "short of the total", missing));
      if (CLEAR_FLAGS_SET[b]) begin
        if (landed < 0)
          fail($sformatf("FRAME_FLAGS bit %0d: no offset put its setting in the clearing write's cycle", b));
        else $display("FRAME_FLAGS bit %0d: set in the clearing write's cycle at offset %0d", b, landed);
      end
    end
  endtask

  task automatic test_clearing();
    if (period_ns != 8.0 || pclk_ns != 20.0)
      stop_now("the clearing case is timed for clk at 8 ns and pclk at 20 ns");
    if (!tables_written) begin
      reset_all();
      write_tables();
    end
    @(negedge clk);
    evt_ready = 1'b0;
    segment_active = 1'b0;
    for (int k = 0; k < CLEAR_OFFSETS; k++) begin
      clear_trial(k, 1'b0);
      clear_trial(k, 1'b1);
    end
    check_clearing();
    // Events still held go with the reset.
    allow_cycles(1000);
    reset_all();
    repeat (10) @(posedge clk);
    @(negedge clk);
    evt_ready = 1'b1;
  endtask

  // CAPTURED CASES
  // These cases drive their own pixels and keep every event, so a case can check the
  // markers of any number of frames. Each frame is given an outcome: exact (the
  // marker and events as listed), either (exact, or dropped whole with its marker
  // as the interface gives it), dropped, or own (frame number only; the case checks
  // the rest).
  localparam int CAPTURE_DRAIN_CYCLES = 20000;
  localparam int OUTCOME_EXACT = 0;
  localparam int OUTCOME_EITHER = 1;
  localparam int OUTCOME_DROPPED = 2;
  localparam int OUTCOME_OWN = 3;
  localparam logic [4:0] FLAG_SHORT = 5'b00001;
  localparam logic [4:0] FLAG_INCOMPLETE = 5'b01000;
  localparam logic [4:0] FLAGS_DROPPED = 5'b11000;

  int want_outcome [$];
  logic [63:0] want_marker [$];
  int want_first [$];
  int want_count [$];
  logic [63:0] want_events [$];
  int got_marker [$];                   // index in captured of each frame's marker
  int got_dropped;
  logic [31:0] counter_read [13];       // registers by address / 4

  function automatic logic [63:0] single_word(input int frame, input int x, input int y,
                                              input int value);
    return {KIND_ELECTRON, 6'(frame), 2'b00, 1'b0, 13'(32 * y), 13'(32 * x), 3'b000, 18'(value), 6'd1};
  endfunction

  function automatic logic [63:0] marker_word(input int frame, input logic [4:0] flags,
                                              input int events, input int clusters);
    return {KIND_MARKER, 6'(frame), 16'(frame), 3'b000, flags, 16'(events), 16'(clusters)};
  endfunction

  task automatic want_event(input logic [63:0] word);
    want_events.push_back(word);
  endtask

  // Closes the frame whose events were given since the last call.
  task automatic want_frame(input int outcome, input logic [4:0] flags, input int clusters);
    int frame;
    int first;
    frame = want_outcome.size();
    first = frame == 0 ? 0 : want_first[frame - 1] + want_count[frame - 1];
    want_outcome.push_back(outcome);
    want_first.push_back(first);
    want_count.push_back(want_events.size() - first);
    want_marker.push_back(marker_word(frame, flags, want_events.size() - first, clusters));
  endtask

  task automatic start_capture();
    captured.delete();
    captured_markers = 0;
    want_outcome.delete();
    want_marker.delete();
    want_first.delete();
    want_count.delete();
    want_events.delete();
    got_marker.delete();
    got_dropped = 0;
    reset_seen = 1'b0;
    capture = 1'b1;
  endtask

  task automatic drain_capture(input int frames, input int cycles);
    longint limit;
    limit = cycle + cycles;
    allow_cycles(cycles + 20000);
    wait (captured_markers >= frames || cycle >= limit);
    repeat (300) @(posedge clk);
    if (captured_markers < frames)
      fail($sformatf("only %0d of %0d end markers arrived in %0d cycles", captured_markers, frames,
                     cycles));
  endtask

  task automatic read_counters();
    for (int index = 4; index < 13; index++) apb_read(16'(4 * index), counter_read[index]);
    $display("FRAMES %0d CLUSTERS %0d FITS %0d DROP_EVENTS %0d DROP_FIT %0d DROP_FRAME_CLUSTERS %0d",
             counter_read[4], counter_read[5], counter_read[6], counter_read[7], counter_read[8],
             counter_read[9]);
    $display("  LOST %0d LABEL_MISS %0d FRAME_FLAGS %b, %0d events and %0d markers received",
             counter_read[10], counter_read[11], counter_read[12][4:0],
             captured.size() - captured_markers, captured_markers);
  endtask

  task automatic expect_counter(input logic [15:0] address, input int value, input string name);
    if (counter_read[address / 4] !== 32'(value))
      fail($sformatf("%s is %0d, expected %0d", name, counter_read[address / 4], value));
  endtask

  // Counters that every captured case expects at 0.
  task automatic expect_no_drops();
    expect_counter(REG_DROP_EVENTS, 0, "DROP_EVENTS");
    expect_counter(REG_DROP_FIT, 0, "DROP_FIT");
    expect_counter(REG_LABEL_MISS, 0, "LABEL_MISS");
  endtask

  // The flags of every frame reach FRAME_FLAGS, dropped or not.
  task automatic expect_frame_flags(input logic [4:0] flags);
    logic [4:0] expected;
    expected = got_dropped > 0 ? flags | FLAGS_DROPPED : flags;
    if (counter_read[12] !== 32'(expected))
      fail($sformatf("FRAME_FLAGS is %b, expected %b", counter_read[12][4:0], expected));
  endtask

  task automatic check_frame(input int frame, input int first, input int last);
    logic [63:0] marker;
    logic [63:0] pool [$];
    int found;
    marker = captured[last];
    if (marker[55:40] !== 16'(frame) || marker[61:56] !== 6'(frame))
      fail($sformatf("marker %h where the marker of frame %0d is due", marker, frame));
    for (int i = first; i < last; i++)
      if ($isunknown(captured[i]) || captured[i][63:62] == 2'b11 || captured[i][61:56] !== 6'(frame))
        fail($sformatf("event %h inside frame %0d", captured[i], frame));

    if (marker[39:32] == 8'(FLAGS_DROPPED) && marker[31:0] == 32'd0 && last == first) begin
      got_dropped++;
      if (want_outcome[frame] == OUTCOME_EXACT || want_outcome[frame] == OUTCOME_OWN)
        fail($sformatf("frame %0d was dropped, marker %h", frame, marker));
      return;
    end
    if (want_outcome[frame] == OUTCOME_DROPPED) begin
      fail($sformatf("marker %h of frame %0d, which must be dropped", marker, frame));
      return;
    end
    if (want_outcome[frame] == OUTCOME_OWN) return;

    if (marker !== want_marker[frame])
      fail($sformatf("marker of frame %0d is %h, expected %h", frame, marker, want_marker[frame]));
    for (int i = 0; i < want_count[frame]; i++) pool.push_back(want_events[want_first[frame] + i]);
    for (int i = first; i < last; i++) begin
      found = -1;
      foreach (pool[j]) begin
        if (pool[j] === captured[i]) begin
          found = j;
          break;
        end
      end
      if (found < 0) fail($sformatf("frame %0d: event %h is not among the expected", frame, captured[i]));
      else pool.delete(found);
    end
    if (pool.size() != 0)
      fail($sformatf("frame %0d: %0d expected events never came, first %h", frame, pool.size(),
                     pool[0]));
  endtask

  task automatic check_capture();
    int frames;
    int frame = 0;
    int first = 0;
    frames = want_outcome.size();
    foreach (captured[i]) begin
      if (captured[i][63:62] != KIND_MARKER) continue;
      if (frame < frames) check_frame(frame, first, i);
      else fail($sformatf("marker %h after the marker of the last frame %0d", captured[i], frames - 1));
      got_marker.push_back(i);
      frame++;
      first = i + 1;
    end
    if (first < captured.size())
      fail($sformatf("%0d events after the last marker, first %h", captured.size() - first,
                     captured[first]));
    $display("%0d frames checked, %0d dropped", frame, got_dropped);
  endtask

  // PIXEL PATTERNS
  localparam int PATTERN_ZERO = 0;
  localparam int PATTERN_LAST_ROW = 1;  // 500 at every even x of row 255
  localparam int PATTERN_SINGLE = 2;    // 700 at x 100, y 100
  localparam int PATTERN_TWELVE = 3;    // twelve 25-pixel clusters from row top
  localparam int PATTERN_NOISE = 4;     // 0 to 40 in rows 0 to 23, twelve singles of 2000 in row 2
  localparam int PATTERN_FIRST_ROW = 5; // 900 at x = 0, 8, ..., 248 of row 0
  localparam int PATTERN_LOW_LINES = 6; // 500 at every even x of rows 192 to 255
  localparam int PATTERN_STEP_LINES = 7; // 300 at even x to row 25 + (x / 2) mod 64, but 600 at x 240, y 0
  localparam int PATTERN_END_CLUSTERS = 8; // two pairs, two fits and a single in rows 250 to 255
  localparam int PATTERN_END_PAIRS = 9;  // the same, with vertical pairs in rows 253 and 254
  localparam int PATTERN_LAST_FITS = 10; // twelve 25-pixel clusters in rows 250 to 255, six pairs below
  localparam int PATTERN_BRIGHT_TOP = 11; // 4095 in rows 0 to 7
  localparam int PATTERN_CUT_PAIR = 12;  // a pair at x 80 in rows 252 and 253, a single at x 30, y 250

  // Cluster k takes pixel i at x = 2 + 7k + i mod 4, y = top + i / 4 for i < 20, and
  // along row top + 5 from x = 2 + 7k for the last five, with the value 300 + 37i + step k.
  function automatic int twelve_value(input int x, input int y, input int top, input int step);
    int k;
    int column;
    int row;
    int i;
    if (x < 2) return 0;
    k = (x - 2) / 7;
    column = (x - 2) % 7;
    row = y - top;
    if (k >= 12 || row < 0 || row > 5) return 0;
    if (row < 5 && column < 4) i = 4 * row + column;
    else if (row == 5 && column < 5) i = 20 + column;
    else return 0;
    return 300 + 37 * i + step * k;
  endfunction

  // Part A's five clusters. The four that need a window close at the frame's end.
  function automatic int end_cluster_value(input int x, input int y);
    if (x == 24 && y == 253) return 500;
    if (x == 24 && y == 254) return 400;
    if (x == 80 && y == 255) return 300;
    if (x == 81 && y == 255) return 600;
    if (x >= 140 && x <= 142 && y >= 253) return x == 141 && y == 254 ? 800 : 200;
    if (x == 200 && y >= 250) return 300;
    if (x == 201 && y == 252) return 250;
    if (x == 230 && y == 255) return 700;
    return 0;
  endfunction

  // Added pairs stand at x mod 4 = 2 up to END_PAIR_LAST_X, where no pixel of the
  // other clusters is an 8-neighbour. They close with the other five clusters in one
  // burst at the frame's end, and a few more would overflow the labeler's close FIFO.
  localparam int END_PAIR_LAST_X = 46;

  function automatic bit end_pair_column(input int x);
    if (x % 4 != 2 || x > END_PAIR_LAST_X) return 1'b0;
    for (int column = x - 1; column <= x + 1; column++)
      for (int row = 252; row <= 255; row++)
        if (end_cluster_value(column, row) != 0) return 1'b0;
    return 1'b1;
  endfunction

  // Part E's clusters: the twelve of the pause case moved to rows 250 to 255, and
  // vertical pairs in rows 254 and 255 to the right of them.
  localparam int LAST_FIT_TOP = 250;
  localparam int LAST_PAIRS = 6;

  function automatic int last_pair_x(input int j);
    return 100 + 20 * j;
  endfunction

  function automatic bit last_pair_column(input int x);
    return x >= last_pair_x(0) && x <= last_pair_x(LAST_PAIRS - 1) && (x - last_pair_x(0)) % 20 == 0;
  endfunction

  function automatic int noise_single_x(input int k);
    return 8 + 21 * k;
  endfunction

  function automatic logic [11:0] pattern_value(input int pattern, input int top, input int step,
                                                input int x, input int y);
    case (pattern)
      PATTERN_LAST_ROW: return y == 255 && x % 2 == 0 ? 12'd500 : 12'd0;
      PATTERN_SINGLE: return x == 100 && y == 100 ? 12'd700 : 12'd0;
      PATTERN_TWELVE: return 12'(twelve_value(x, y, top, step));
      PATTERN_NOISE: begin
        if (y >= 24) return 12'd0;
        if (y == 2 && x >= 8 && (x - 8) % 21 == 0 && (x - 8) / 21 < 12) return 12'd2000;
        return 12'((3 * x + 5 * y) % 41);
      end
      PATTERN_FIRST_ROW: return y == 0 && x % 8 == 0 ? 12'd900 : 12'd0;
      PATTERN_LOW_LINES: return y >= 192 && x % 2 == 0 ? 12'd500 : 12'd0;
      PATTERN_STEP_LINES: begin
        if (x % 2 != 0) return 12'd0;
        if (x == 240) return y == 0 ? 12'd600 : 12'd0;
        return y <= 25 + (x / 2) % 64 ? 12'd300 : 12'd0;
      end
      PATTERN_END_CLUSTERS: return 12'(end_cluster_value(x, y));
      PATTERN_END_PAIRS: begin
        if (y == 253 && end_pair_column(x)) return 12'd500;
        if (y == 254 && end_pair_column(x)) return 12'd400;
        return 12'(end_cluster_value(x, y));
      end
      PATTERN_LAST_FITS: begin
        if (y == 254 && last_pair_column(x)) return 12'd500;
        if (y == 255 && last_pair_column(x)) return 12'd400;
        return 12'(twelve_value(x, y, LAST_FIT_TOP, 1));
      end
      PATTERN_BRIGHT_TOP: return y <= 7 ? 12'hFFF : 12'd0;
      PATTERN_CUT_PAIR: begin
        if (x == 80 && y == 252) return 12'd500;
        if (x == 80 && y == 253) return 12'd400;
        return x == 30 && y == 250 ? 12'd700 : 12'd0;
      end
      default: return 12'd0;
    endcase
  endfunction

  // One frame of pairs in consecutive cycles, pix_sof on the first, with pix_valid
  // low for pause_cycles before pair pause_at.
  task automatic send_pattern(input int pattern, input int pairs, input int top = 0,
                              input int step = 0, input int pause_at = -1, input int pause_cycles = 0);
    int x;
    int y;
    for (int p = 0; p < pairs; p++) begin
      x = 2 * (p % PAIRS_PER_ROW);
      y = p / PAIRS_PER_ROW;
      if (p == pause_at) send_idle(pause_cycles);
      send_pair(p == 0, pattern_value(pattern, top, step, x, y),
                pattern_value(pattern, top, step, x + 1, y));
    end
  endtask

  // FRAME ENDS
  // Part A: two frames of 32 pairs follow a frame whose 128 singles close at its end,
  // so three frame ends meet while the labeler is still closing. Part B: 201 frames of
  // one pair in 201 cycles. Every frame must give its own marker in order. A frame
  // without clusters is admitted at its end only if at most one frame is open then,
  // so the short frames may be dropped.
  task automatic test_frame_ends();
    reset_all();
    prepare_traffic(12'd64);

    // PART A
    start_capture();
    for (int x = 0; x < 256; x += 2) want_event(single_word(0, x, 255, 500));
    want_frame(OUTCOME_EXACT, 5'b0, 128);
    want_frame(OUTCOME_EITHER, FLAG_SHORT, 0);
    want_frame(OUTCOME_EITHER, FLAG_SHORT, 0);
    for (int frame = 3; frame < 6; frame++) begin
      want_event(single_word(frame, 100, 100, 700));
      want_frame(OUTCOME_EXACT, 5'b0, 1);
    end
    allow_cycles(5 * PAIRS_PER_FRAME);
    send_pattern(PATTERN_LAST_ROW, PAIRS_PER_FRAME);
    send_pattern(PATTERN_ZERO, 32);
    send_pattern(PATTERN_ZERO, 32);
    for (int frame = 3; frame < 6; frame++) send_pattern(PATTERN_SINGLE, PAIRS_PER_FRAME);
    send_idle(1);
    drain_capture(6, CAPTURE_DRAIN_CYCLES);
    read_counters();
    check_capture();
    expect_counter(REG_FRAMES, 6, "FRAMES");
    expect_counter(REG_CLUSTERS, 131, "CLUSTERS");
    expect_counter(REG_FITS, 0, "FITS");
    expect_counter(REG_LOST, 0, "LOST");
    expect_counter(REG_DROP_FRAME_CLUSTERS, 0, "DROP_FRAME_CLUSTERS");
    expect_no_drops();
    expect_frame_flags(FLAG_SHORT);
    capture = 1'b0;

    // PART B
    core_reset_pulse();
    apb_write(REG_THRESHOLD, 32'd64);
    start_capture();
    for (int frame = 0; frame < 201; frame++) want_frame(OUTCOME_EITHER, FLAG_SHORT, 0);
    for (int frame = 201; frame < 204; frame++) begin
      want_event(single_word(frame, 100, 100, 700));
      want_frame(OUTCOME_EXACT, 5'b0, 1);
    end
    allow_cycles(4 * PAIRS_PER_FRAME);
    for (int frame = 0; frame < 201; frame++) send_pair(1'b1, 12'd0, 12'd0);
    send_idle(200);
    for (int frame = 201; frame < 204; frame++) send_pattern(PATTERN_SINGLE, PAIRS_PER_FRAME);
    send_idle(1);
    drain_capture(204, CAPTURE_DRAIN_CYCLES);
    read_counters();
    check_capture();
    expect_counter(REG_FRAMES, 204, "FRAMES");
    expect_counter(REG_CLUSTERS, 3, "CLUSTERS");
    expect_counter(REG_FITS, 0, "FITS");
    expect_counter(REG_LOST, 0, "LOST");
    expect_counter(REG_DROP_FRAME_CLUSTERS, 0, "DROP_FRAME_CLUSTERS");
    expect_no_drops();
    expect_frame_flags(FLAG_SHORT);
    capture = 1'b0;
  endtask

  // FIT WORDS
  // Printed by tb/gen_fit_words.py from the reference model with the default
  // tables, frame 0; regenerate rather than edit.
  localparam int PAUSE_FIT_WORDS = 23;
  localparam logic [63:0] PAUSE_FIT_WORD [PAUSE_FIT_WORDS] = '{
    64'h00c5320388024b19,
    64'h00e5850388005a59,
    64'h00c5320a88024c99,
    64'h00e5850a88005a99,
    64'h00c5321188024dd9,
    64'h00e5851188005b99,
    64'h00853c188802a219,
    64'h00c5321f88024f99,
    64'h00e5851f880058d9,
    64'h00c5322688025059,
    64'h00e5852688005959,
    64'h00c5322d880251d9,
    64'h00e5852d88005a59,
    64'h00c5323488025299,
    64'h00e5853488005b59,
    64'h00c5323b88025359,
    64'h00e5853b88005b99,
    64'h00c5324288025459,
    64'h00e5854288005859,
    64'h00c5324988025599,
    64'h00e5854988005d59,
    64'h00c5325088025699,
    64'h00e58550880059d9
  };
  localparam int PAUSE_FIT_CLUSTER [PAUSE_FIT_WORDS] = '{0, 0, 1, 1, 2, 2, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 11};
  localparam int CUT_FIT_WORDS = 24;
  localparam logic [63:0] CUT_FIT_WORD [CUT_FIT_WORDS] = '{
    64'h00c1f20388024b19,
    64'h00e2450388005a59,
    64'h00c1f20a88025699,
    64'h00e2450a880059d9,
    64'h00c1f21188026159,
    64'h00e2511180040d59,
    64'h00c1f21880026d19,
    64'h00e257188003e9d9,
    64'h00c1f21f800277d9,
    64'h00e2511f800422d9,
    64'h00c1f22680028359,
    64'h00e2512680042d59,
    64'h00c1f22d80028c99,
    64'h00e2312d80039459,
    64'h00c1f234800297d9,
    64'h00e2313480039f59,
    64'h00c1f23b8002a259,
    64'h00e2303b8003a999,
    64'h00c1f2428002add9,
    64'h00e230428003b459,
    64'h00c1f2498002b9d9,
    64'h00e23149800364d9,
    64'h00c1f1508002c499,
    64'h00e230508003bc59
  };
  localparam int CUT_FIT_CLUSTER [CUT_FIT_WORDS] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 11};
  // END OF FIT WORDS

  // PAUSE IN THE READ
  // Twelve fits close at the end of row 46, and the source pauses for 5,000 cycles after
  // three pairs of row 47. No row is overwritten while the source is paused, so every
  // cluster must be fitted.
  task automatic test_pause_lost();
    reset_all();
    prepare_traffic(12'd64);
    start_capture();
    for (int i = 0; i < PAUSE_FIT_WORDS; i++) want_event(PAUSE_FIT_WORD[i]);
    want_frame(OUTCOME_EXACT, 5'b0, 12);
    allow_cycles(2 * PAIRS_PER_FRAME);
    send_pattern(PATTERN_TWELVE, PAIRS_PER_FRAME, 40, 1, 47 * PAIRS_PER_ROW + 3, 5000);
    send_idle(1);
    drain_capture(1, CAPTURE_DRAIN_CYCLES);
    read_counters();
    check_capture();
    expect_counter(REG_FRAMES, 1, "FRAMES");
    expect_counter(REG_CLUSTERS, 12, "CLUSTERS");
    expect_counter(REG_FITS, 12, "FITS");
    expect_counter(REG_LOST, 0, "LOST");
    expect_counter(REG_DROP_FRAME_CLUSTERS, 0, "DROP_FRAME_CLUSTERS");
    expect_no_drops();
    expect_frame_flags(5'b0);
    capture = 1'b0;
  endtask

  // CUT WHILE READING
  // Twelve fits close in row 20 and the frame is cut after row 20 and up to three more
  // pairs. A cluster still unread when the next frame's rows begin is lost, so each
  // must be reported from its own pixels or counted in LOST, never fitted from the
  // rows of frame 2, whose values lie below the threshold. Frames 1 and 2 may be
  // dropped while frame 0 waits for its fits.
  task automatic check_cut(input int cut);
    logic [63:0] marker;
    int words [12];
    int expected_words [12];
    int reported = 0;
    int found;
    int events;
    marker = captured[got_marker[0]];
    events = got_marker[0];
    for (int k = 0; k < 12; k++) begin
      words[k] = 0;
      expected_words[k] = 0;
    end
    for (int i = 0; i < CUT_FIT_WORDS; i++) expected_words[CUT_FIT_CLUSTER[i]]++;
    for (int e = 0; e < events; e++) begin
      found = -1;
      for (int i = 0; i < CUT_FIT_WORDS; i++)
        if (CUT_FIT_WORD[i] === captured[e]) found = i;
      if (found < 0) fail($sformatf("frame 0: event %h belongs to no cluster of the frame", captured[e]));
      else words[CUT_FIT_CLUSTER[found]]++;
    end
    for (int k = 0; k < 12; k++) begin
      if (words[k] == expected_words[k]) reported++;
      else if (words[k] != 0)
        fail($sformatf("frame 0: cluster %0d gave %0d of its %0d events", k, words[k], expected_words[k]));
    end
    $display("cut after %0d pairs: %0d of 12 clusters reported, LOST %0d", cut, reported,
             counter_read[REG_LOST / 4]);

    if (marker[39:32] !== {3'b000, 1'b0, 1'(reported < 12), 2'b00, 1'b1})
      fail($sformatf("marker of frame 0 is %h: flags %b with %0d of 12 clusters reported", marker,
                     marker[36:32], reported));
    if (int'(marker[31:16]) != events)
      fail($sformatf("marker of frame 0 counts %0d events, %0d were received", marker[31:16], events));
    if (int'(marker[15:0]) < reported || int'(marker[15:0]) > 12)
      fail($sformatf("marker of frame 0 counts %0d clusters, %0d were reported", marker[15:0], reported));
    expect_counter(REG_LOST, 12 - reported, "LOST");
    expect_counter(REG_FITS, reported, "FITS");
  endtask

  task automatic test_cut_identity();
    reset_all();
    prepare_traffic(12'd64);
    for (int extra = 0; extra < 4; extra++) begin
      if (extra > 0) begin
        core_reset_pulse();
        apb_write(REG_THRESHOLD, 32'd64);
      end
      start_capture();
      want_frame(OUTCOME_OWN, FLAG_SHORT, 12);
      want_frame(OUTCOME_EITHER, FLAG_SHORT, 0);
      for (int k = 0; k < 12; k++) want_event(single_word(2, noise_single_x(k), 2, 2000));
      want_frame(OUTCOME_EITHER, FLAG_SHORT, 12);
      want_frame(OUTCOME_EXACT, 5'b0, 0);
      allow_cycles(2 * PAIRS_PER_FRAME);
      send_pattern(PATTERN_TWELVE, 21 * PAIRS_PER_ROW + extra, 14, 11);
      send_idle(1);
      send_pair(1'b1, 12'd0, 12'd0);
      send_idle(1);
      send_pattern(PATTERN_NOISE, 30 * PAIRS_PER_ROW);
      send_pattern(PATTERN_ZERO, PAIRS_PER_FRAME);
      send_idle(1);
      drain_capture(4, CAPTURE_DRAIN_CYCLES);
      read_counters();
      check_capture();
      if (got_marker.size() > 0) check_cut(21 * PAIRS_PER_ROW + extra);
      expect_counter(REG_FRAMES, 4, "FRAMES");
      expect_counter(REG_CLUSTERS, 24, "CLUSTERS");
      expect_counter(REG_DROP_FRAME_CLUSTERS, got_marker.size() > 2
                     && captured[got_marker[2]][36] ? 12 : 0, "DROP_FRAME_CLUSTERS");
      expect_no_drops();
      expect_frame_flags(counter_read[REG_LOST / 4] != 0 ? FLAG_SHORT | FLAG_INCOMPLETE : FLAG_SHORT);
      capture = 1'b0;
    end
  endtask

  // STALL OVER THE FRAME NUMBER WRAP
  // evt_ready is low from reset, so frames 0 and 1 stay open and every later frame is
  // dropped, frames 65,536 to 65,543 among them, whose numbers equal those of frames 0
  // to 7 in 16 bits.
  localparam int WRAP_FRAMES = 65545;

  task automatic test_stall_wrap();
    @(negedge clk);
    evt_ready = 1'b0;
    reset_all();
    prepare_traffic(12'd64);
    start_capture();
    for (int frame = 0; frame < 2; frame++) begin
      for (int x = 0; x < 256; x += 8) want_event(single_word(frame, x, 0, 900));
      want_frame(OUTCOME_EXACT, FLAG_SHORT, 32);
    end
    for (int frame = 2; frame < WRAP_FRAMES; frame++) want_frame(OUTCOME_DROPPED, 5'b0, 0);
    allow_cycles(8 * PAIRS_PER_FRAME);
    for (int frame = 0; frame < 2; frame++) begin
      send_idle(1);
      send_pattern(PATTERN_FIRST_ROW, 3 * PAIRS_PER_ROW);
    end
    for (int frame = 2; frame < 65536; frame++) begin
      send_idle(1);
      send_pair(1'b1, 12'd0, 12'd0);
    end
    for (int frame = 65536; frame < 65544; frame++) begin
      send_idle(1);
      send_pattern(PATTERN_FIRST_ROW, 3 * PAIRS_PER_ROW);
    end
    send_idle(1);
    send_pattern(PATTERN_ZERO, PAIRS_PER_FRAME);
    send_idle(2000);
    if (captured.size() != 0) fail($sformatf("%0d events taken while evt_ready was low", captured.size()));
    evt_ready = 1'b1;
    drain_capture(WRAP_FRAMES, DRAIN_TIMEOUT_CYCLES);
    read_counters();
    check_capture();
    expect_counter(REG_FRAMES, WRAP_FRAMES, "FRAMES");
    expect_counter(REG_CLUSTERS, 320, "CLUSTERS");
    expect_counter(REG_FITS, 0, "FITS");
    expect_counter(REG_LOST, 0, "LOST");
    expect_counter(REG_DROP_FRAME_CLUSTERS, 256, "DROP_FRAME_CLUSTERS");
    expect_no_drops();
    expect_frame_flags(FLAG_SHORT);
    capture = 1'b0;
  endtask

  // CLOSES BEHIND SHORT FRAMES
  // Frame 0's 128 oversize lines all close at its end, and the next frames follow with
  // no idle cycle, so its closes are read while they start. Part A: a frame of one
  // pair, then a frame of frame 0's parity whose single at x 240, y 0 closes at its
  // second row end and must keep its own frame number. Part B: the same frame after
  // three frames of one pair. Part C: 2,000 frames of one pair, which the frame-end
  // queue holds only if frame 0's closes are read meanwhile. A frame without clusters
  // may be dropped by the admission rule, as in the frame ends case.
  localparam int CLOSE_RUN_FRAMES = 2000;

  function automatic logic [63:0] oversize_word(input int frame, input int y_min, input int y_max,
                                                input int x, input int value, input int pixels);
    return {KIND_OVERSIZE, 6'(frame), 8'(y_min), 8'(y_max), 8'(x), 8'(x), 18'(value * pixels),
            6'(pixels > 63 ? 63 : pixels)};
  endfunction

  task automatic want_low_lines(input int frame);
    for (int x = 0; x < 256; x += 2) want_event(oversize_word(frame, 192, 255, x, 500, 64));
    want_frame(OUTCOME_EXACT, 5'b0, 128);
  endtask

  task automatic want_step_lines(input int frame);
    for (int x = 0; x < 256; x += 2) begin
      if (x == 240) want_event(single_word(frame, 240, 0, 600));
      else want_event(oversize_word(frame, 0, 25 + (x / 2) % 64, x, 300, 26 + (x / 2) % 64));
    end
    want_frame(OUTCOME_EXACT, 5'b0, 128);
  endtask

  task automatic want_single(input int frame);
    want_event(single_word(frame, 100, 100, 700));
    want_frame(OUTCOME_EXACT, 5'b0, 1);
  endtask

  // The single must leave once, with the number of its own frame.
  task automatic expect_single_of(input int frame, input int x, input int y, input int value);
    logic [63:0] word;
    int found = 0;
    word = single_word(frame, x, y, value);
    foreach (captured[i]) begin
      if (captured[i] === word) found++;
      else if (captured[i][63:62] == KIND_ELECTRON && captured[i][55:0] === word[55:0])
        fail($sformatf("the single at x %0d, y %0d of frame %0d left with frame number %0d: %h", x, y,
                       frame, captured[i][61:56], captured[i]));
    end
    if (found != 1)
      fail($sformatf("the single at x %0d, y %0d of frame %0d left %0d times as %h", x, y, frame,
                     found, word));
  endtask

  task automatic check_close_part(input int frames, input int clusters);
    read_counters();
    check_capture();
    expect_counter(REG_FRAMES, frames, "FRAMES");
    expect_counter(REG_CLUSTERS, clusters, "CLUSTERS");
    expect_counter(REG_FITS, 0, "FITS");
    expect_counter(REG_LOST, 0, "LOST");
    expect_counter(REG_DROP_FRAME_CLUSTERS, 0, "DROP_FRAME_CLUSTERS");
    expect_no_drops();
    expect_frame_flags(FLAG_SHORT);
    capture = 1'b0;
  endtask

  task automatic test_close_frames();
    reset_all();
    prepare_traffic(12'd64);

    // PART A
    start_capture();
    want_low_lines(0);
    want_frame(OUTCOME_EITHER, FLAG_SHORT, 0);
    want_step_lines(2);
    want_single(3);
    allow_cycles(4 * PAIRS_PER_FRAME);
    send_pattern(PATTERN_LOW_LINES, PAIRS_PER_FRAME);
    send_pair(1'b1, 12'd0, 12'd0);
    send_pattern(PATTERN_STEP_LINES, PAIRS_PER_FRAME);
    send_pattern(PATTERN_SINGLE, PAIRS_PER_FRAME);
    send_idle(1);
    drain_capture(4, CAPTURE_DRAIN_CYCLES);
    expect_single_of(2, 240, 0, 600);
    check_close_part(4, 257);

    // PART B
    core_reset_pulse();
    apb_write(REG_THRESHOLD, 32'd64);
    start_capture();
    want_low_lines(0);
    for (int frame = 1; frame < 4; frame++) want_frame(OUTCOME_EITHER, FLAG_SHORT, 0);
    want_step_lines(4);
    want_single(5);
    allow_cycles(4 * PAIRS_PER_FRAME);
    send_pattern(PATTERN_LOW_LINES, PAIRS_PER_FRAME);
    for (int frame = 1; frame < 4; frame++) send_pair(1'b1, 12'd0, 12'd0);
    send_pattern(PATTERN_STEP_LINES, PAIRS_PER_FRAME);
    send_pattern(PATTERN_SINGLE, PAIRS_PER_FRAME);
    send_idle(1);
    drain_capture(6, CAPTURE_DRAIN_CYCLES);
    expect_single_of(4, 240, 0, 600);
    check_close_part(6, 257);

    // PART C
    core_reset_pulse();
    apb_write(REG_THRESHOLD, 32'd64);
    start_capture();
    want_low_lines(0);
    for (int frame = 1; frame <= CLOSE_RUN_FRAMES; frame++) want_frame(OUTCOME_EITHER, FLAG_SHORT, 0);
    want_single(CLOSE_RUN_FRAMES + 1);
    allow_cycles(3 * PAIRS_PER_FRAME + CLOSE_RUN_FRAMES);
    send_pattern(PATTERN_LOW_LINES, PAIRS_PER_FRAME);
    for (int frame = 1; frame <= CLOSE_RUN_FRAMES; frame++) send_pair(1'b1, 12'd0, 12'd0);
    send_pattern(PATTERN_SINGLE, PAIRS_PER_FRAME);
    send_idle(1);
    drain_capture(CLOSE_RUN_FRAMES + 2, CAPTURE_DRAIN_CYCLES);
    expect_single_of(CLOSE_RUN_FRAMES + 1, 100, 100, 700);
    check_close_part(CLOSE_RUN_FRAMES + 2, 129);
  endtask

  // ROWS KEPT BEHIND SHORT FRAMES
  // The clusters of a full frame's last rows keep their rows in the stripe buffer until
  // a later frame writes one of their ring rows, however many short frames pass first.
  // Parts A to D close four clusters that need a window at frame 0's end and follow it
  // with one, three, two (2 and 127 pairs) and 2,000 short frames, then a full frame, so
  // every cluster must be reported. In part E twelve fits and six pairs close at frame
  // 0's end, and the fits still waiting for link credits when frame 2 writes their ring
  // rows must be lost. Part F cuts a frame while its pair still waits.
  localparam int ROWS_RUN_FRAMES = 2000;
  localparam logic [17:0] CHARGE_SATURATED = 18'h3FFFF;

  int rows_short_pairs [$];             // lengths of the short frames after frame 0
  logic [63:0] end_fit_words [$];       // frame 0's fits as first reported

  function automatic logic [63:0] pair_word(input int frame, input int x_a, input int y_a,
                                            input int value_a, input int x_b, input int y_b,
                                            input int value_b);
    int total;
    int x;
    int y;
    total = value_a + value_b;
    x = (32 * (x_a * value_a + x_b * value_b) + total / 2) / total;
    y = (32 * (y_a * value_a + y_b * value_b) + total / 2) / total;
    return {KIND_ELECTRON, 6'(frame), 2'b01, 1'b0, 13'(y), 13'(x), 3'b000, 18'(total), 6'd2};
  endfunction

  function automatic int end_pair_count();
    int count = 0;
    for (int x = 0; x < 256; x++) count += end_pair_column(x);
    return count;
  endfunction

  // A fitted position may lie up to half a pixel outside the window.
  function automatic bit fit_inside(input logic [63:0] word, input int x_min, input int x_max,
                                    input int y_min, input int y_max);
    int x;
    int y;
    x = int'(word[39:27]);
    y = int'(word[52:40]);
    return x >= 32 * x_min - 16 && x <= 32 * x_max + 15 && y >= 32 * y_min - 16
           && y <= 32 * y_max + 15;
  endfunction

  // The seven-pixel cluster gives two fit2 events and the nine-pixel one a fit1 event
  // with the default tables. Their words must be the same in every part.
  task automatic check_end_fits(input logic [63:0] fits [$]);
    logic [63:0] known [$];
    int seven = 0;
    int seconds = 0;
    int nine = 0;
    int found;
    foreach (fits[i]) begin
      $display("frame 0: fit event %h", fits[i]);
      if (fits[i][26:24] !== 3'b000)
        fail($sformatf("frame 0: fit event %h has bits 26:24 set", fits[i]));
      if (fits[i][5:0] == 6'd7 && fits[i][55:54] == SOURCE_FIT2
          && fit_inside(fits[i], 200, 201, 250, 255)) begin
        seven++;
        seconds += int'(fits[i][53]);
      end else if (fits[i][5:0] == 6'd9 && fits[i][55:54] == SOURCE_FIT1 && !fits[i][53]
                   && fit_inside(fits[i], 140, 142, 253, 255)) begin
        nine++;
      end else begin
        fail($sformatf("frame 0: fit event %h belongs to neither fitted cluster", fits[i]));
      end
    end
    if (seven != 2 || seconds != 1 || nine != 1)
      fail($sformatf("frame 0: %0d fit2 events (%0d second) of the seven-pixel cluster and %0d fit1 %s",
                     seven, seconds, nine, "of the nine-pixel one, expected 2 (1) and 1"));

    if (end_fit_words.size() == 0) begin
      if (seven == 2 && seconds == 1 && nine == 1) end_fit_words = fits;
      return;
    end
    known = end_fit_words;
    foreach (fits[i]) begin
      found = -1;
      foreach (known[j]) if (found < 0 && known[j] === fits[i]) found = j;
      if (found < 0) fail($sformatf("frame 0: fit event %h differs from the first part's", fits[i]));
      else known.delete(found);
    end
    if (known.size() != 0)
      fail($sformatf("frame 0: fit event %h of the first part is missing", known[0]));
  endtask

  // Frame 0 of parts A to D: the marker and the local events exactly, the fits by
  // cluster.
  task automatic check_end_frame(input bit added_pairs);
    logic [63:0] marker;
    logic [63:0] expected [$];
    logic [63:0] fits [$];
    logic [63:0] want;
    int clusters;
    int found;
    if (got_marker.size() == 0) return;
    expected.push_back(pair_word(0, 24, 253, 500, 24, 254, 400));
    expected.push_back(pair_word(0, 80, 255, 300, 81, 255, 600));
    expected.push_back(single_word(0, 230, 255, 700));
    if (added_pairs)
      for (int x = 0; x < 256; x++)
        if (end_pair_column(x)) expected.push_back(pair_word(0, x, 253, 500, x, 254, 400));
    clusters = expected.size() + 2;
    want = marker_word(0, 5'b0, clusters + 1, clusters);
    marker = captured[got_marker[0]];
    if (marker !== want) fail($sformatf("marker of frame 0 is %h, expected %h", marker, want));

    for (int i = 0; i < got_marker[0]; i++) begin
      found = -1;
      foreach (expected[j]) if (found < 0 && expected[j] === captured[i]) found = j;
      if (found >= 0) expected.delete(found);
      else if (captured[i][63:62] == KIND_ELECTRON && captured[i][55]) fits.push_back(captured[i]);
      else fail($sformatf("frame 0: event %h is not among the expected", captured[i]));
    end
    if (expected.size() != 0)
      fail($sformatf("frame 0: %0d expected events never came, first %h", expected.size(), expected[0]));
    check_end_fits(fits);
  endtask

  task automatic expect_rows_counters(input int frames, input int clusters, input int fits,
                                      input int lost, input logic [4:0] flags,
                                      input int dropped_clusters = 0);
    expect_counter(REG_FRAMES, frames, "FRAMES");
    expect_counter(REG_CLUSTERS, clusters, "CLUSTERS");
    expect_counter(REG_FITS, fits, "FITS");
    expect_counter(REG_LOST, lost, "LOST");
    expect_counter(REG_DROP_FRAME_CLUSTERS, dropped_clusters, "DROP_FRAME_CLUSTERS");
    expect_no_drops();
    expect_frame_flags(flags);
    capture = 1'b0;
  endtask

  task automatic run_end_part(input string part, input bit added_pairs);
    int last;
    int short_total = 0;
    last = rows_short_pairs.size() + 1;
    foreach (rows_short_pairs[i]) short_total += rows_short_pairs[i];
    $display("part %s: frame 0, %0d short frames, the single in frame %0d", part, last - 1, last);
    start_capture();
    want_frame(OUTCOME_OWN, 5'b0, 0);
    foreach (rows_short_pairs[i]) want_frame(OUTCOME_EITHER, FLAG_SHORT, 0);
    want_single(last);
    allow_cycles(3 * PAIRS_PER_FRAME + short_total);
    send_pattern(added_pairs ? PATTERN_END_PAIRS : PATTERN_END_CLUSTERS, PAIRS_PER_FRAME);
    foreach (rows_short_pairs[i]) send_pattern(PATTERN_ZERO, rows_short_pairs[i]);
    send_pattern(PATTERN_SINGLE, PAIRS_PER_FRAME);
    send_idle(1);
    drain_capture(last + 1, CAPTURE_DRAIN_CYCLES);
    read_counters();
    check_capture();
    check_end_frame(added_pairs);
    expect_rows_counters(last + 1, 6 + (added_pairs ? end_pair_count() : 0), 2, 0, FLAG_SHORT);
  endtask

  // The fit is made in window coordinates, so the model's words for part E's fits are
  // those of the pause case moved down by 210 rows.
  function automatic logic [63:0] last_fit_word(input int index);
    logic [63:0] word;
    word = PAUSE_FIT_WORD[index];
    word[52:40] = word[52:40] + 13'(32 * (LAST_FIT_TOP - 40));
    return word;
  endfunction

  // Part E: every cluster of frame 0 gives its own events or counts in LOST. A fit read
  // from the rows of frame 2 would carry values of 4095 and differ from the model's words.
  task automatic check_last_fits(output int fits);
    logic [63:0] marker;
    logic [63:0] want;
    logic [63:0] word;
    bit pair_seen [LAST_PAIRS];
    int fit_events [12];
    int fit_seconds [12];
    int fit_ones [12];
    int fit_known [12];
    int model_events [12];
    int events;
    int lost;
    int reached;
    int pairs = 0;
    int reported;
    int found;
    int cluster;
    string fitted = "";
    fits = 0;
    if (got_marker.size() == 0) return;
    marker = captured[got_marker[0]];
    events = got_marker[0];
    lost = int'(counter_read[REG_LOST / 4]);
    reached = int'(marker[15:0]);
    foreach (pair_seen[j]) pair_seen[j] = 1'b0;
    for (int k = 0; k < 12; k++) begin
      fit_events[k] = 0;
      fit_seconds[k] = 0;
      fit_ones[k] = 0;
      fit_known[k] = 0;
      model_events[k] = 0;
    end
    for (int i = 0; i < PAUSE_FIT_WORDS; i++) model_events[PAUSE_FIT_CLUSTER[i]]++;

    // EVENTS BY CLUSTER
    for (int e = 0; e < events; e++) begin
      word = captured[e];
      found = -1;
      for (int j = 0; j < LAST_PAIRS; j++)
        if (word === pair_word(0, last_pair_x(j), 254, 500, last_pair_x(j), 255, 400)) found = j;
      if (found >= 0) begin
        if (pair_seen[found])
          fail($sformatf("frame 0: the pair at x %0d was reported twice", last_pair_x(found)));
        pair_seen[found] = 1'b1;
        continue;
      end

      cluster = -1;
      for (int k = 0; k < 12; k++)
        if (fit_inside(word, 2 + 7 * k, 6 + 7 * k, LAST_FIT_TOP, LAST_FIT_TOP + 5)) cluster = k;
      if (word[63:62] != KIND_ELECTRON || !word[55] || word[5:0] != 6'd25 || word[26:24] !== 3'b000
          || cluster < 0) begin
        fail($sformatf("frame 0: event %h is neither a pair nor a fit within a cluster's window",
                       word));
        continue;
      end
      fit_events[cluster]++;
      fit_seconds[cluster] += int'(word[53]);
      fit_ones[cluster] += int'(word[55:54] == SOURCE_FIT1);
      found = -1;
      for (int i = 0; i < PAUSE_FIT_WORDS; i++)
        if (PAUSE_FIT_CLUSTER[i] == cluster && last_fit_word(i) === word) found = i;
      if (found < 0)
        fail($sformatf("frame 0: fit event %h of cluster %0d is not the model's, %s", word, cluster,
                       "so it was not fitted from the cluster's own pixels"));
      else fit_known[cluster]++;
    end

    // FITS
    for (int k = 0; k < 12; k++) begin
      if (fit_events[k] == 0) continue;
      fits++;
      if (!(fit_events[k] == 1 && fit_ones[k] == 1 && fit_seconds[k] == 0)
          && !(fit_events[k] == 2 && fit_ones[k] == 0 && fit_seconds[k] == 1))
        fail($sformatf("frame 0: cluster %0d gave %0d fit events, %0d fit1 and %0d second", k,
                       fit_events[k], fit_ones[k], fit_seconds[k]));
      if (fit_known[k] != model_events[k])
        fail($sformatf("frame 0: cluster %0d gave %0d of the model's %0d events", k, fit_known[k],
                       model_events[k]));
    end
    foreach (pair_seen[j]) pairs += int'(pair_seen[j]);
    reported = pairs + fits;
    for (int k = 0; k < 12; k++) fitted = {fitted, fit_events[k] != 0 ? $sformatf(" %0d", k) : ""};
    $display("part E: fits reported for clusters%s", fits != 0 ? fitted : " none");

    // ACCOUNTING
    // The marker counts only the clusters that reached the classifier, which tells a
    // loss in the close FIFO from one of overwritten rows.
    $display("part E: %0d of %0d pairs and %0d of 12 fits reported, LOST %0d, %0d lost in the %s",
             pairs, LAST_PAIRS, fits, lost, 12 + LAST_PAIRS - reached,
             $sformatf("close FIFO and %0d in the classifier", reached - reported));
    if (reported + lost != 12 + LAST_PAIRS)
      fail($sformatf("part E: %0d clusters reported and %0d lost, expected %0d in all", reported, lost,
                     12 + LAST_PAIRS));
    if (lost == 0) fail("part E: no cluster was lost");
    if (fits == 0) fail("part E: no fit was reported");
    if (reached < reported || reached > 12 + LAST_PAIRS)
      fail($sformatf("part E: marker counts %0d clusters with %0d reported", reached, reported));
    else if (reached == reported)
      fail("part E: no cluster was lost in the classifier, so the rows rule was not reached");
    want = marker_word(0, lost != 0 ? FLAG_INCOMPLETE : 5'b0, events, reached);
    if (marker !== want) fail($sformatf("marker of frame 0 is %h, expected %h", marker, want));
  endtask

  // Frame 2 is dropped when its oversize cluster is classified while frames 0 and 1
  // are still open, which depends on how long frame 0's fits take.
  task automatic run_last_fits_part();
    logic [4:0] flags;
    int fits;
    bit frame_2_dropped;
    $display("part E: twelve fits and six pairs in rows 250 to 255, one short frame, %s",
             "rows 0 to 7 at 4095");
    start_capture();
    want_frame(OUTCOME_OWN, 5'b0, 0);
    want_frame(OUTCOME_EITHER, FLAG_SHORT, 0);
    want_event({KIND_OVERSIZE, 6'd2, 8'd0, 8'd7, 8'd0, 8'd255, CHARGE_SATURATED, 6'd63});
    want_frame(OUTCOME_EITHER, 5'b0, 1);
    allow_cycles(3 * PAIRS_PER_FRAME);
    send_pattern(PATTERN_LAST_FITS, PAIRS_PER_FRAME);
    send_pair(1'b1, 12'd0, 12'd0);
    send_pattern(PATTERN_BRIGHT_TOP, PAIRS_PER_FRAME);
    send_idle(1);
    drain_capture(3, CAPTURE_DRAIN_CYCLES);
    read_counters();
    check_capture();
    check_last_fits(fits);
    frame_2_dropped = got_marker.size() > 2 && captured[got_marker[2]][36];
    flags = counter_read[REG_LOST / 4] != 0 ? FLAG_SHORT | FLAG_INCOMPLETE : FLAG_SHORT;
    expect_rows_counters(3, 13 + LAST_PAIRS, fits, int'(counter_read[REG_LOST / 4]), flags,
                         frame_2_dropped ? 1 : 0);
  endtask

  // Part F: the pair in rows 252 and 253 closes at the end of row 254, and the next
  // frame's first pair follows that row's last pair at once, so the pair's record is
  // read after the next frame's first word and must be lost. A cut later in row 255
  // lets the window read the pair first, and a pair whose row y_max + 1 is cut is freed
  // at the cut without a record. The single closed rows earlier.
  task automatic run_cut_part();
    $display("part F: frame 0 cut at the start of row 255, a pair in rows 252 and 253");
    start_capture();
    want_event(single_word(0, 30, 250, 700));
    want_frame(OUTCOME_EXACT, FLAG_SHORT | FLAG_INCOMPLETE, 2);
    want_single(1);
    allow_cycles(3 * PAIRS_PER_FRAME);
    send_pattern(PATTERN_CUT_PAIR, 255 * PAIRS_PER_ROW);
    send_pattern(PATTERN_SINGLE, PAIRS_PER_FRAME);
    send_idle(1);
    drain_capture(2, CAPTURE_DRAIN_CYCLES);
    read_counters();
    check_capture();
    expect_rows_counters(2, 3, 0, 1, FLAG_SHORT | FLAG_INCOMPLETE);
  endtask

  task automatic next_rows_part();
    core_reset_pulse();
    apb_write(REG_THRESHOLD, 32'd64);
  endtask

  task automatic test_frame_rows();
    reset_all();
    prepare_traffic(12'd64);
    end_fit_words.delete();

    // PART A
    rows_short_pairs = '{1};
    run_end_part("A", 1'b0);

    // PART B
    next_rows_part();
    rows_short_pairs = '{1, 1, 1};
    run_end_part("B", 1'b0);

    // PART C
    next_rows_part();
    rows_short_pairs = '{2, 127};
    run_end_part("C", 1'b0);

    // PART D
    next_rows_part();
    rows_short_pairs.delete();
    for (int frame = 0; frame < ROWS_RUN_FRAMES; frame++) rows_short_pairs.push_back(1);
    run_end_part("D", 1'b1);

    // PART E
    next_rows_part();
    run_last_fits_part();

    // PART F
    next_rows_part();
    run_cut_part();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk %0.3f ns, pclk %0.3f ns", test_name, period_ns, pclk_ns);
    load_tables();
    case (test_name)
      "workload": test_workload();
      "basic": begin
        test_basic();
        test_stall();
      end
      "limits": begin
        test_reset_core();
        test_reset_apb();
        test_limits();
      end
      "overrun": test_overrun();
      "clearing": test_clearing();
      "frame_ends": test_frame_ends();
      "pause_lost": test_pause_lost();
      "cut_identity": test_cut_identity();
      "stall_wrap": test_stall_wrap();
      "close_frames": test_close_frames();
      "frame_rows": test_frame_rows();
      default: stop_now($sformatf("no test named %s", test_name));
    endcase
    repeat (50) @(posedge clk);
    if (failures != 0) begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
