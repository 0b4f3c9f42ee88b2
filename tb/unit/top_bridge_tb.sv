// Unit testbench of the APB bridge and the register file, with both resets.
`timescale 1ns / 1ps

module top_bridge_tb;
  import clf_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #4 clk = ~clk;
  always #10.15 pclk = ~pclk;

  // DUT
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_mem_enable;
  logic        core_rst_n;
  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        hold;
  logic [11:0] threshold;
  logic        cfg_valid;
  logic [1:0]  cfg_fitter;
  logic [63:0] cfg_flit;
  logic        cfg_ready = 1'b0;
  logic        answer_valid = 1'b0;
  logic [1:0]  answer_fitter = '0;
  logic [7:0]  answer_tag = '0;
  logic [31:0] answer_data = '0;
  logic [3:0]  fitter_idle = 4'hF;
  logic        frame_started = 1'b0;
  logic        frame_end = 1'b0;
  logic [4:0]  frame_end_flags = '0;
  logic        count_cluster = 1'b0;
  logic        count_fit = 1'b0;
  logic        count_drop_event = 1'b0;
  logic        count_drop_fit = 1'b0;
  logic        count_drop_frame = 1'b0;
  logic        count_lost = 1'b0;
  logic        close_lost = 1'b0;
  logic        label_miss = 1'b0;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (1'b0),
    .mem_enable  (core_mem_enable),
    .rst_n       (core_rst_n),
    .settled     ()
  );

  apb_bridge u_bridge (
    .pclk            (pclk),
    .presetn         (presetn),
    .clk             (clk),
    .test_mode       (1'b0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_mem_enable (core_mem_enable),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata)
  );

  csr u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .resp_valid       (resp_valid),
    .resp_error       (resp_error),
    .resp_rdata       (resp_rdata),
    .hold             (hold),
    .threshold        (threshold),
    .cfg_valid        (cfg_valid),
    .cfg_fitter       (cfg_fitter),
    .cfg_flit         (cfg_flit),
    .cfg_ready        (cfg_ready),
    .answer_valid     (answer_valid),
    .answer_fitter    (answer_fitter),
    .answer_tag       (answer_tag),
    .answer_data      (answer_data),
    .fitter_idle      (fitter_idle),
    .frame_started    (frame_started),
    .frame_end        (frame_end),
    .frame_end_flags  (frame_end_flags),
    .count_cluster    (count_cluster),
    .count_fit        (count_fit),
    .count_drop_event (count_drop_event),
    .count_drop_fit   (count_drop_fit),
    .count_drop_frame (count_drop_frame),
    .count_lost       (count_lost),
    .close_lost       (close_lost),
    .label_miss       (label_miss)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  // FITTER MODEL
  // Takes a configuration flit after a random wait, applies it to its table copy and
  // answers after answer_delay cycles. A core reset drops the answers owed.
  logic [31:0] table_word [4][2][512];
  int          answer_delay = 6;
  int          flits_sent = 0;
  int          answer_wait = -1;
  logic [1:0]  pending_fitter;
  logic [7:0]  pending_tag;
  logic [31:0] pending_data;
  bit          stale_answer = 1'b0;

  always @(posedge clk) begin
    cfg_ready <= 1'b0;
    answer_valid <= 1'b0;
    if (!core_rst_n) begin
      answer_wait = -1;
    end else begin
      if (cfg_valid && !cfg_ready && answer_wait < 0 && $urandom_range(2) == 0) begin
        automatic logic [1:0] fitter = cfg_fitter;
        automatic logic       table_select = cfg_flit[60];
        automatic logic [8:0] word = cfg_flit[56:48];
        if (cfg_flit[63:62] != FLIT_CONFIG || cfg_flit[59:57] != 3'd0 || cfg_flit[39:32] != 8'd0) begin
          fail($sformatf("malformed configuration flit %h", cfg_flit));
        end
        cfg_ready <= 1'b1;
        flits_sent++;
        if (!cfg_flit[61]) begin
          table_word[fitter][table_select][word] = cfg_flit[31:0];
        end
        pending_fitter = fitter;
        pending_tag = cfg_flit[47:40];
        pending_data = cfg_flit[61] ? table_word[fitter][table_select][word] : 32'd0;
        answer_wait = answer_delay;
      end else if (answer_wait > 0) begin
        answer_wait--;
        // A wrong tag from the right fitter must be ignored.
        if (stale_answer && answer_wait == 2) begin
          answer_valid <= 1'b1;
          answer_fitter <= pending_fitter;
          answer_tag <= pending_tag + 8'd77;
          answer_data <= 32'hDEAD_BEEF;
        end
      end else if (answer_wait == 0) begin
        answer_valid <= 1'b1;
        answer_fitter <= pending_fitter;
        answer_tag <= pending_tag;
        answer_data <= pending_data;
        answer_wait = -1;
      end
    end
  end

  // CORE RESET WINDOW
  // The core counts as in reset from mem_enable falling to the release of its rst_n.
  // No request may reach the registers in that window.
  logic core_window = 1'b1;
  logic core_window_low = 1'b0;
  int   window_requests = 0;

  always @(posedge clk) begin
    if (presetn && req_valid && (core_window || !core_mem_enable || !core_rst_n)) begin
      window_requests++;
      fail("request reached the registers while the core was in reset");
    end
    if (!core_mem_enable) begin
      core_window <= 1'b1;
    end else if (core_window && core_window_low && core_rst_n) begin
      core_window <= 1'b0;
    end
    core_window_low <= core_window && !core_rst_n ? 1'b1
                     : (core_window && core_rst_n && core_window_low) ? 1'b0 : core_window_low;
  end

  // APB MASTER
  // apb_abort ends an access without a response, as a master does when presetn falls.
  logic [31:0] read_data;
  logic        read_error;
  bit          apb_abort = 1'b0;
  bit          apb_aborted;

  task automatic apb(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    int waits = 0;
    apb_aborted = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (!apb_pready && waits < 2000 && !apb_abort);
    if (apb_abort) begin
      apb_aborted = 1'b1;
    end else if (!apb_pready) begin
      fail($sformatf("access to %h hangs", addr));
    end
    if (waits < 4 && !apb_abort) begin
      fail($sformatf("access to %h took %0d cycles in the access phase", addr, waits));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value,
                             input logic error);
    apb(1'b0, addr, 32'd0, read_data, read_error);
    if (read_error !== error || (!error && read_data !== value)) begin
      fail($sformatf("read %h gave %h error %b, expected %h error %b", addr, read_data,
                     read_error, value, error));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value,
                              input logic error);
    apb(1'b1, addr, value, read_data, read_error);
    if (read_error !== error) begin
      fail($sformatf("write %h gave error %b, expected %b", addr, read_error, error));
    end
  endtask

  function automatic logic [15:0] table_addr(int fitter, int table_select, int word);
    return {1'b1, 3'(fitter), 1'(table_select), 9'(word), 2'b00};
  endfunction

  // COUNT PULSES
  task automatic pulse_counts(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      count_cluster <= 1'b1;
      count_lost <= 1'b1;
      close_lost <= 1'b1;
      label_miss <= 1'b1;
      frame_started <= 1'b1;
    end
    @(posedge clk);
    count_cluster <= 1'b0;
    count_lost <= 1'b0;
    close_lost <= 1'b0;
    label_miss <= 1'b0;
    frame_started <= 1'b0;
  endtask

  // CLUSTERS REFERENCE
  // Follows CLUSTERS from the count pulses and the clearing write, which keeps the
  // step of its own cycle.
  bit          stream_counts = 1'b0;
  logic [31:0] clusters_model = '0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      clusters_model <= '0;
    end else if (u_csr.counter_clear_any && u_csr.counter_index == 4'd0) begin
      clusters_model <= 32'(count_cluster) + 32'(close_lost);
    end else begin
      clusters_model <= clusters_model + 32'(count_cluster) + 32'(close_lost);
    end
  end

  bit stream_was = 1'b0;

  always @(posedge clk) begin
    if (stream_counts) begin
      count_cluster <= 1'b1;
    end else if (stream_was) begin
      count_cluster <= 1'b0;
    end
    stream_was <= stream_counts;
  end

  // DROP STREAM
  // Pulses count_drop_event every cycle until the cycle in which a FRAME_FLAGS write
  // takes effect, so the last pulse meets the clearing write.
  bit stream_drops = 1'b0;

  always @(posedge clk) begin
    if (stream_drops) begin
      if (u_csr.register_write && u_csr.index == 4'd12) begin
        stream_drops = 1'b0;
        count_drop_event <= 1'b0;
      end else begin
        count_drop_event <= 1'b1;
      end
    end
  end

  // COUNT INPUTS
  localparam logic [7:0] INPUT_CLUSTER = 8'b0000_0001;
  localparam logic [7:0] INPUT_FIT = 8'b0000_0010;
  localparam logic [7:0] INPUT_DROP_EVENT = 8'b0000_0100;
  localparam logic [7:0] INPUT_DROP_FIT = 8'b0000_1000;
  localparam logic [7:0] INPUT_DROP_FRAME = 8'b0001_0000;
  localparam logic [7:0] INPUT_LOST = 8'b0010_0000;
  localparam logic [7:0] INPUT_CLOSE_LOST = 8'b0100_0000;
  localparam logic [7:0] INPUT_LABEL_MISS = 8'b1000_0000;

  task automatic drive_inputs(input logic [7:0] inputs, input logic [4:0] flags);
    {label_miss, close_lost, count_lost, count_drop_frame, count_drop_fit, count_drop_event,
     count_fit, count_cluster} <= inputs;
    frame_end <= (flags != 5'd0);
    frame_end_flags <= flags;
  endtask

  // STRIKE
  // Holds the armed inputs and flags high for exactly the cycle in which the write to
  // strike_addr is decoded. The csr takes the request at the edge before that cycle, so
  // the inputs are set from the request at its port, and the decode is checked after.
  bit          strike_armed = 1'b0;
  bit          strike_on = 1'b0;
  logic [15:0] strike_addr = '0;
  logic [7:0]  strike_inputs = '0;
  logic [4:0]  strike_flags = '0;

  always @(posedge clk) begin
    if (strike_on) begin
      if (!(u_csr.register_write && u_csr.index == strike_addr[5:2])) begin
        fail($sformatf("inputs %b flags %b missed the cycle of the write to %h", strike_inputs,
                       strike_flags, strike_addr));
      end
      drive_inputs('0, '0);
      strike_on = 1'b0;
    end else if (strike_armed && req_valid && req_ready && req_write
                 && req_addr == strike_addr[15:2]) begin
      drive_inputs(strike_inputs, strike_flags);
      strike_armed = 1'b0;
      strike_on = 1'b1;
    end
  end

  // CLEARING WRITE IN A COUNTING CYCLE
  // Loads the register, then clears it with the inputs and flags counting in the write's
  // own cycle. A counter must then hold exactly that cycle's step, and FRAME_FLAGS
  // exactly the bits set in it.
  task automatic clear_while_counting(input string name, input logic [15:0] addr,
                                      input logic [7:0] inputs, input logic [4:0] flags,
                                      input logic [31:0] kept);
    @(posedge clk);
    drive_inputs(inputs, 5'h1F);
    repeat (3) @(posedge clk);
    drive_inputs('0, '0);

    strike_addr = addr;
    strike_inputs = inputs;
    strike_flags = flags;
    strike_armed = 1'b1;
    expect_write(addr, 32'h0000_001F, 1'b0);
    if (strike_armed) begin
      strike_armed = 1'b0;
      fail($sformatf("write to %h never reached the registers", addr));
    end

    apb(1'b0, addr, 32'd0, read_data, read_error);
    if (read_error !== 1'b0 || read_data !== kept) begin
      fail($sformatf("%s cleared with inputs %b flags %b in the write's cycle reads %h error %b, expected %h",
                     name, inputs, flags, read_data, read_error, kept));
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (10) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (2) @(posedge pclk);
    if ($isunknown({apb_pready, apb_pslverr, apb_prdata, cfg_valid, req_valid, hold})) begin
      fail("unknown control output after reset");
    end

    // registers
    expect_read(16'h0000, ID_VALUE, 1'b0);
    expect_read(16'h0008, 32'h0000_0040, 1'b0);
    expect_write(16'h0008, 32'hFFFF_F123, 1'b0);
    expect_read(16'h0008, 32'h0000_0123, 1'b0);
    if (threshold !== 12'h123) begin
      fail("threshold output");
    end
    expect_write(16'h0004, 32'h1, 1'b0);
    expect_read(16'h0006, 32'h1, 1'b0);
    expect_read(16'h000C, 32'h0000_00F3, 1'b0);
    fitter_idle = 4'b1011;
    expect_read(16'h000C, 32'h0000_00B2, 1'b0);
    fitter_idle = 4'hF;
    expect_write(16'h0000, 32'h0, 1'b0);
    expect_read(16'h0000, ID_VALUE, 1'b0);
    expect_read(16'h0034, 32'h0, 1'b1);
    expect_write(16'h0040, 32'h0, 1'b1);
    expect_read(16'h7FFC, 32'h0, 1'b1);

    // counters and flags
    pulse_counts(5);
    expect_read(16'h0010, 32'd5, 1'b0);
    expect_read(16'h0014, 32'd10, 1'b0);
    expect_read(16'h0028, 32'd10, 1'b0);
    expect_read(16'h002C, 32'd5, 1'b0);
    expect_write(16'h0014, 32'h0, 1'b0);
    expect_read(16'h0014, 32'd0, 1'b0);
    expect_read(16'h0028, 32'd10, 1'b0);
    expect_write(16'h0010, 32'h0, 1'b0);
    expect_read(16'h0010, 32'd5, 1'b0);
    stream_counts = 1'b1;
    expect_write(16'h0014, 32'h0, 1'b0);
    stream_counts = 1'b0;
    repeat (4) @(posedge clk);
    expect_read(16'h0014, clusters_model, 1'b0);
    expect_write(16'h0014, 32'h0, 1'b0);
    @(posedge clk);
    frame_end <= 1'b1;
    frame_end_flags <= 5'b00101;
    @(posedge clk);
    frame_end <= 1'b0;
    count_drop_event <= 1'b1;
    @(posedge clk);
    count_drop_event <= 1'b0;
    expect_read(16'h001C, 32'd1, 1'b0);
    expect_read(16'h0030, 32'h0000_000D, 1'b0);
    expect_write(16'h0030, 32'h0000_0009, 1'b0);
    expect_read(16'h0030, 32'h0000_0004, 1'b0);
    stream_drops = 1'b1;
    expect_write(16'h0030, 32'h0000_0008, 1'b0);
    expect_read(16'h0030, 32'h0000_000C, 1'b0);

    // clearing writes in a counting cycle
    clear_while_counting("CLUSTERS", 16'h0014, INPUT_CLUSTER, 5'd0, 32'd1);
    clear_while_counting("CLUSTERS", 16'h0014, INPUT_CLOSE_LOST, 5'd0, 32'd1);
    clear_while_counting("CLUSTERS", 16'h0014, INPUT_CLUSTER | INPUT_CLOSE_LOST, 5'd0, 32'd2);
    clear_while_counting("FITS", 16'h0018, INPUT_FIT, 5'd0, 32'd1);
    clear_while_counting("DROP_EVENTS", 16'h001C, INPUT_DROP_EVENT, 5'd0, 32'd1);
    clear_while_counting("DROP_FIT", 16'h0020, INPUT_DROP_FIT, 5'd0, 32'd1);
    clear_while_counting("DROP_FRAME_CLUSTERS", 16'h0024, INPUT_DROP_FRAME, 5'd0, 32'd1);
    clear_while_counting("LOST", 16'h0028, INPUT_LOST, 5'd0, 32'd1);
    clear_while_counting("LOST", 16'h0028, INPUT_CLOSE_LOST, 5'd0, 32'd1);
    clear_while_counting("LOST", 16'h0028, INPUT_LOST | INPUT_CLOSE_LOST, 5'd0, 32'd2);
    clear_while_counting("LABEL_MISS", 16'h002C, INPUT_LABEL_MISS, 5'd0, 32'd1);
    for (int b = 0; b < 5; b++) begin
      clear_while_counting("FRAME_FLAGS", 16'h0030, 8'd0, 5'(1 << b), 32'(1 << b));
    end
    clear_while_counting("FRAME_FLAGS", 16'h0030, INPUT_DROP_EVENT, 5'd0, 32'h0000_0008);

    // tables
    expect_write(16'h0004, 32'h0, 1'b0);
    expect_write(table_addr(1, 0, 17), 32'h1111_0017, 1'b1);
    expect_write(16'h0004, 32'h1, 1'b0);
    fitter_idle = 4'b0111;
    expect_write(table_addr(1, 0, 17), 32'h1111_0017, 1'b1);
    fitter_idle = 4'hF;
    expect_write(table_addr(1, 0, 17), 32'h1111_0017, 1'b0);
    expect_write(table_addr(2, 1, 511), 32'h2222_01FF, 1'b0);
    expect_read(table_addr(1, 0, 17), 32'h1111_0017, 1'b0);
    expect_read(table_addr(2, 1, 511), 32'h2222_01FF, 1'b0);
    expect_write(table_addr(4, 1, 3), 32'h4444_0003, 1'b0);
    for (int f = 0; f < 4; f++) begin
      expect_read(table_addr(f, 1, 3), 32'h4444_0003, 1'b0);
    end
    expect_read(table_addr(4, 1, 3), 32'h0, 1'b1);
    expect_read(table_addr(5, 0, 0), 32'h0, 1'b1);
    expect_write(table_addr(7, 0, 0), 32'h0, 1'b1);
    stale_answer = 1'b1;
    expect_read(table_addr(3, 1, 3), 32'h4444_0003, 1'b0);
    stale_answer = 1'b0;

    // presetn alone during a broadcast write: the write completes in every fitter,
    // its answer is dropped, and an access in the first cycle after release is served.
    answer_delay = 60;
    fork
      begin
        apb(1'b1, table_addr(4, 0, 99), 32'h5A5A_0099, read_data, read_error);
        if (!apb_aborted) begin
          fail("access across presetn completed");
        end
      end
      begin
        repeat (12) @(posedge pclk);
        presetn <= 1'b0;
        apb_abort = 1'b1;
        @(posedge pclk);
        #1;
        if (apb_pready !== 1'b0) begin
          fail("apb_pready during presetn");
        end
        repeat (3) @(posedge pclk);
        apb_abort = 1'b0;
        presetn <= 1'b1;
      end
    join
    answer_delay = 6;
    expect_read(table_addr(2, 0, 99), 32'h5A5A_0099, 1'b0);
    for (int f = 0; f < 4; f++) begin
      if (table_word[f][0][99] !== 32'h5A5A_0099) begin
        fail($sformatf("broadcast across presetn missed fitter %0d", f));
      end
    end

    // presetn alone, a pulse shorter than a pclk cycle, during a table read whose
    // answer comes late. Run twice: the read is the second access after presetn the
    // first time and the third the second time, so both toggle values are crossed.
    for (int parity = 0; parity < 2; parity++) begin
      answer_delay = 200;
      fork
        begin
          apb(1'b0, table_addr(1, 0, 17), 32'h0, read_data, read_error);
          if (!apb_aborted) begin
            fail("read across presetn completed");
          end
        end
        begin
          repeat (10) @(posedge pclk);
          #3 presetn <= 1'b0;
          apb_abort = 1'b1;
          #5 presetn <= 1'b1;
          @(posedge pclk);
          apb_abort = 1'b0;
        end
      join
      answer_delay = 6;
      expect_read(16'h0008, 32'h0000_0123, 1'b0);
      if (parity == 0) begin
        expect_read(table_addr(2, 1, 511), 32'h2222_01FF, 1'b0);
      end
    end

    // rst_n alone, a pulse shorter than a clk cycle, during a table read.
    answer_delay = 300;
    fork
      begin
        apb(1'b0, table_addr(0, 1, 3), 32'h0, read_data, read_error);
        if (read_error !== 1'b1) begin
          fail("read across rst_n did not fail");
        end
      end
      begin
        repeat (15) @(posedge pclk);
        @(posedge clk);
        #1 rst_n <= 1'b0;
        #3 rst_n <= 1'b1;
      end
    join
    answer_delay = 6;
    expect_read(16'h0008, 32'h0000_0040, 1'b0);
    expect_read(16'h0004, 32'h0, 1'b0);

    // rst_n pulses shorter than a clk cycle at many phases of a register read
    for (int n = 0; n < 60; n++) begin
      fork
        begin
          apb(1'b0, 16'h0000, 32'h0, read_data, read_error);
          if (read_error === 1'b0 && read_data !== ID_VALUE) begin
            fail("read of ID across a rst_n pulse");
          end
        end
        begin
          #(n * 2.7 + 1.3);
          rst_n <= 1'b0;
          #2.1 rst_n <= 1'b1;
        end
      join
    end

    // rst_n held low: accesses fail, and one in the first cycle after release either
    // fails with no effect or takes effect.
    @(posedge clk);
    rst_n <= 1'b0;
    expect_read(16'h0000, 32'h0, 1'b1);
    expect_write(16'h0008, 32'h0000_0077, 1'b1);
    fork
      apb(1'b1, 16'h0008, 32'h0000_0055, read_data, read_error);
      begin
        @(posedge pclk);
        rst_n <= 1'b1;
      end
    join
    if (read_error) begin
      expect_read(16'h0008, 32'h0000_0040, 1'b0);
    end else begin
      expect_read(16'h0008, 32'h0000_0055, 1'b0);
    end
    $display("first access after rst_n: error %b", read_error);

    // presetn held low, then an access that starts in the first cycle after release.
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (5) @(posedge pclk);
    presetn <= 1'b1;
    expect_read(16'h0000, ID_VALUE, 1'b0);

    // table write during a rst_n pulse: the bus must not hang.
    expect_write(16'h0004, 32'h1, 1'b0);
    answer_delay = 100;
    fork
      begin
        apb(1'b1, table_addr(4, 1, 200), 32'h7777_0200, read_data, read_error);
        if (read_error !== 1'b1) begin
          fail("broadcast across rst_n did not fail");
        end
      end
      begin
        repeat (30) @(posedge pclk);
        rst_n <= 1'b0;
        repeat (2) @(posedge pclk);
        rst_n <= 1'b1;
      end
    join
    answer_delay = 6;
    expect_read(16'h0000, ID_VALUE, 1'b0);

    $display("bridge bench: %0d configuration flits", flits_sent);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("bridge bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
