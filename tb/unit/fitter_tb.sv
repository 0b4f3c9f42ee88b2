// Unit testbench of the fitter partition against the fit vectors.
`timescale 1ns / 1ps

module fitter_tb;

  parameter int COLUMNS = 12;
  parameter string CASES = "tests/cases";
  parameter int WATCHDOG = 20000;          // cycles without progress

  localparam int MAX_FLITS = 4096;
  localparam int MAX_RESULTS = 1024;
  localparam int MAX_PARAMS = 16384;
  localparam int TABLE_WORDS = 512;
  localparam int READ_BACKS = 16;          // table words read back after loading
  localparam int QUEUE = 3;                // clusters queued at one fitter

  // THROUGHPUT BOUNDS
  // The plan's fit time binds the back-to-back interval, and a solve takes the cycles
  // given in "Fitter partition", section Fit time.
  localparam int INTERVAL_LIMIT = 3840 / COLUMNS + 240;
  localparam int SOLVE_LIMIT = (COLUMNS > 12) ? 105 : 131;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #4 clk = !clk;

  // DUT
  logic        lnk_valid = 1'b0;
  logic [63:0] lnk_data = '0;
  logic        lnk_credit;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_credit = 1'b0;
  logic [7:0]  scan_out;

  clf_fitter #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lnk_valid  (lnk_valid),
    .lnk_data   (lnk_data),
    .lnk_credit (lnk_credit),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // VECTORS
  logic [63:0] flits [MAX_FLITS];
  logic [63:0] results [MAX_RESULTS];
  logic [31:0] params [MAX_PARAMS];
  logic [31:0] profile [TABLE_WORDS];
  logic [31:0] slope [TABLE_WORDS];
  int          flit_total;
  int          result_total;
  int          vector_clusters = 0;
  int          lone_latency_from = -1;

  initial begin
    for (int i = 0; i < MAX_FLITS; i++) begin
      flits[i] = '1;
    end
    for (int i = 0; i < MAX_RESULTS; i++) begin
      results[i] = '1;
    end
    $readmemh({CASES, "/fit_vectors/flits.hex"}, flits);
    $readmemh({CASES, "/fit_vectors/results.hex"}, results);
    $readmemh({CASES, "/fit_vectors/params.hex"}, params);
    $readmemh({CASES, "/tables/profile.hex"}, profile);
    $readmemh({CASES, "/tables/slope.hex"}, slope);
    flit_total = 0;
    while (flit_total < MAX_FLITS && flits[flit_total] !== '1) begin
      flit_total++;
    end
    result_total = 0;
    while (result_total < MAX_RESULTS && results[result_total] !== '1) begin
      result_total++;
    end
    if (flit_total == 0 || result_total == 0 || flit_total == MAX_FLITS || result_total == MAX_RESULTS) begin
      $fatal(1, "fit vectors missing or unterminated under %s", CASES);
    end
  end

  // LINK CREDITS
  int credits = 0;
  int clusters_queued = 0;

  always @(posedge clk) begin
    if (lnk_credit) begin
      credits <= credits + 1 - int'(lnk_valid);
    end else if (lnk_valid) begin
      credits <= credits - 1;
    end
  end

  // EXPECTED ANSWERS
  logic [39:0] answers [$];                // {tag, data}

  // RESULT CREDITS
  // The first lnk credit shows that the fitter has left reset, so the four res credits
  // are granted only then. Later credits go back after a random delay, so the fitter
  // also meets a stalled link.
  int owed = 4;
  int stall = 0;
  logic fitter_alive = 1'b0;

  always @(posedge clk) begin
    if (lnk_credit) begin
      fitter_alive <= 1'b1;
    end
  end

  always @(negedge clk) begin
    automatic int pending = owed + int'(res_valid);
    res_credit <= 1'b0;
    if (stall > 0) begin
      stall <= stall - 1;
    end else if (fitter_alive && pending > 0) begin
      res_credit <= 1'b1;
      pending--;
      stall <= ($urandom % 8 == 0) ? int'($urandom % 40) : 0;
    end
    owed <= pending;
  end

  // RESULT CHECK
  logic [63:0] expected [$];
  int results_seen = 0;
  int results_exact = 0;
  int answers_seen = 0;
  int answers_exact = 0;
  int errors = 0;
  int progress = 0;

  always @(posedge clk) begin
    if (res_valid) begin
      progress <= 0;
      if (res_data[63:62] == 2'b11) begin
        answers_seen <= answers_seen + 1;
        if (answers.size() == 0) begin
          $error("answer with no request outstanding: %016x", res_data);
          errors <= errors + 1;
        end else begin
          if (res_data == {2'b11, 14'd0, answers[0][39:32], 8'd0, answers[0][31:0]}) begin
            answers_exact <= answers_exact + 1;
          end else begin
            $error("answer %016x, expected tag %02x data %08x", res_data, answers[0][39:32], answers[0][31:0]);
            errors <= errors + 1;
          end
          void'(answers.pop_front());
        end
      end else begin
        results_seen <= results_seen + 1;
        if (expected.size() == 0) begin
          $error("result %016x with none expected", res_data);
          errors <= errors + 1;
        end else begin
          if (res_data === expected[0]) begin
            results_exact <= results_exact + 1;
          end else begin
            $error("result %0d is %016x, expected %016x", results_seen, res_data, expected[0]);
            errors <= errors + 1;
          end
          void'(expected.pop_front());
        end
        if (res_data[54] == 1'b0 || res_data[53] == 1'b1) begin
          clusters_queued <= clusters_queued - 1;
        end
      end
    end else begin
      progress <= progress + 1;
    end
    if (progress > WATCHDOG) begin
      $fatal(1, "watchdog: no result for %0d cycles", WATCHDOG);
    end
  end

  // ITERATION CHECK
  // The parameters of every pass and the final ones, against the model's trace.
  int popped = 0;
  int slot_cluster [2];
  int slot_step [2];
  int params_exact = 0;
  int params_checked = 0;

  task automatic check_params(input int base, input logic [17:0] amplitude [2],
                              input logic signed [10:0] x [2], input logic signed [10:0] y [2]);
    logic [31:0] got [6];
    got[0] = 32'(amplitude[0]);
    got[1] = 32'(x[0]);
    got[2] = 32'(y[0]);
    got[3] = 32'(amplitude[1]);
    got[4] = 32'(x[1]);
    got[5] = 32'(y[1]);
    params_checked++;
    for (int p = 0; p < 6; p++) begin
      if (got[p] !== params[base + p]) begin
        $error("parameters at word %0d: %0d is %08x, expected %08x", base, p, got[p], params[base + p]);
        errors++;
        return;
      end
    end
    params_exact++;
  endtask

  always @(posedge clk) begin
    automatic logic slot;
    if (dut.u_fit_ctrl.pass_start) begin
      slot = dut.u_fit_ctrl.pass_slot;
      if (slot_cluster[slot] < vector_clusters) begin
        check_params(30 * slot_cluster[slot] + 6 * slot_step[slot], dut.u_fit_ctrl.pass_amplitude,
                     dut.u_fit_ctrl.pass_x, dut.u_fit_ctrl.pass_y);
      end
      slot_step[slot]++;
    end
    if (int'(dut.u_fit_ctrl.decide_state) == 4) begin
      slot = dut.u_fit_ctrl.finish;
      if (slot_cluster[slot] < vector_clusters) begin
        check_params(30 * slot_cluster[slot] + 24, dut.u_fit_ctrl.final_amplitude,
                     dut.u_fit_ctrl.final_x, dut.u_fit_ctrl.final_y);
      end
    end
    if (dut.u_fit_ctrl.cluster_pop) begin
      slot = dut.u_fit_ctrl.fill;
      slot_cluster[slot] = popped;
      slot_step[slot] = 0;
      popped++;
    end
  end

  // FIT TIME
  // Latency from taking a cluster to its events, and the interval between the
  // events of back-to-back 25-pixel clusters.
  longint cycle = 0;
  longint taken [$];
  int     taken_count [$];
  int     taken_number [$];
  int     taken_total = 0;
  int     latency_25 = 0;
  int     latency_max = 0;
  int     fits_25 = 0;
  logic   was_held = 1'b0;
  longint burst_done [$];
  int     lone_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    was_held <= dut.u_fit_ctrl.event_valid;
    if (dut.u_fit_ctrl.cluster_pop) begin
      taken.push_back(cycle);
      taken_count.push_back(int'(dut.u_fit_ctrl.cluster_count));
      taken_number.push_back(taken_total);
      taken_total <= taken_total + 1;
    end
    if (dut.u_fit_ctrl.event_valid && !was_held) begin
      automatic int span = int'(cycle - taken[0]);
      if (taken_count[0] == 25) begin
        fits_25 <= fits_25 + 1;
        if (span > latency_25) begin
          latency_25 <= span;
        end
      end
      if (span > latency_max) begin
        latency_max <= span;
      end
      if (taken_number[0] == lone_latency_from) begin
        lone_latency <= span;
      end else if (taken_number[0] >= vector_clusters) begin
        burst_done.push_back(cycle);
      end
      void'(taken_number.pop_front());
      void'(taken.pop_front());
      void'(taken_count.pop_front());
    end
  end

  // PASS AND SOLVE TIMES
  // Cycles from a pass start to its sums, and from the fan-in to the new parameters,
  // as seen last, that is in the back-to-back run of 25-pixel clusters.
  longint pass_began = 0;
  longint solve_began = 0;
  int     pass_cycles = 0;
  int     solve_cycles = 0;

  always @(posedge clk) begin
    if (dut.u_fit_ctrl.pass_start) begin
      pass_began <= cycle;
    end
    if (dut.u_mac_array.drain) begin
      pass_cycles <= int'(cycle - pass_began);
    end
    if (dut.u_fit_ctrl.fan_go) begin
      solve_began <= cycle;
    end
    if (dut.u_fit_ctrl.solve_done) begin
      solve_cycles <= int'(cycle - solve_began);
    end
  end

  // STIMULUS
  task automatic send(input logic [63:0] flit);
    @(negedge clk);
    lnk_valid <= 1'b1;
    lnk_data <= flit;
    @(negedge clk);
    lnk_valid <= 1'b0;
  endtask

  task automatic wait_credits(input int needed);
    while (credits < needed) begin
      @(negedge clk);
    end
  endtask

  task automatic configure(input logic read, input logic table_select, input int index, input logic [31:0] data,
                           input logic [7:0] tag);
    logic [31:0] expected;
    expected = read ? (table_select ? slope[index] : profile[index]) : 32'd0;
    wait_credits(1);
    answers.push_back({tag, expected});
    send({2'b10, read, table_select, 3'd0, 9'(index), tag, 8'd0, data});
  endtask

  // CLUSTER INDEX
  // Where each cluster starts in the flits and in the results.
  localparam int MAX_CLUSTERS = 1024;
  int first_flit [MAX_CLUSTERS];
  int first_result [MAX_CLUSTERS];
  int result_count [MAX_CLUSTERS];

  task automatic index_clusters();
    int flit = 0;
    int result = 0;
    while (flit < flit_total) begin
      automatic int pixels = int'(flits[flit][47:43]);
      first_flit[vector_clusters] = flit;
      first_result[vector_clusters] = result;
      result_count[vector_clusters] = (results[result][54] == 1'b0 || results[result][53] == 1'b1) ? 1 : 2;
      result += result_count[vector_clusters];
      flit += 1 + (pixels + 1) / 2;
      vector_clusters++;
    end
    if (result != result_total) begin
      $fatal(1, "results do not match the clusters: %0d of %0d", result, result_total);
    end
  endtask

  task automatic send_cluster(input int number);
    automatic int flit = first_flit[number];
    automatic int length = 1 + (int'(flits[flit][47:43]) + 1) / 2;
    while (clusters_queued >= QUEUE) begin
      @(negedge clk);
    end
    clusters_queued++;
    for (int r = 0; r < result_count[number]; r++) begin
      expected.push_back(results[first_result[number] + r]);
    end
    for (int f = 0; f < length; f++) begin
      wait_credits(2);
      send(flits[flit + f]);
    end
  endtask

  localparam int BURST = 10;
  int burst_cluster = -1;
  int interval = 0;

  initial begin
    #1;
    index_clusters();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // tables
    for (int i = 0; i < TABLE_WORDS; i++) begin
      configure(1'b0, 1'b0, i, profile[i], 8'(i));
      configure(1'b0, 1'b1, i, slope[i], 8'(i + 1));
    end
    for (int i = 0; i < READ_BACKS; i++) begin
      automatic int index = $urandom % TABLE_WORDS;
      configure(1'b1, i[0], index, 32'd0, 8'(100 + i));
    end

    // every cluster of the vectors, with a table read between some of them
    for (int c = 0; c < vector_clusters; c++) begin
      send_cluster(c);
      if (burst_cluster < 0 && int'(flits[first_flit[c]][47:43]) == 25) begin
        burst_cluster = c;
      end
      if (c % 32 == 31) begin
        automatic int index = $urandom % TABLE_WORDS;
        configure(1'b1, 1'b0, index, 32'd0, 8'(c));
      end
    end

    // one 25-pixel cluster alone, then back-to-back copies of it
    if (burst_cluster < 0) begin
      $fatal(1, "no 25-pixel cluster in the fit vectors");
    end
    while (expected.size() != 0) begin
      @(negedge clk);
    end
    lone_latency_from = taken_total;
    send_cluster(burst_cluster);
    while (expected.size() != 0) begin
      @(negedge clk);
    end
    for (int b = 0; b < BURST; b++) begin
      send_cluster(burst_cluster);
    end

    // drain
    while (expected.size() != 0 || answers.size() != 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    $display("FIGURE fitter_columns %0d", COLUMNS);
    $display("FIGURE fitter_clusters %0d", vector_clusters);
    $display("FIGURE fitter_results_exact %0d of %0d", results_exact, result_total + (BURST + 1) * result_count[burst_cluster]);
    $display("FIGURE fitter_answers_exact %0d of %0d", answers_exact, answers_seen);
    $display("FIGURE fitter_params_exact %0d of %0d", params_exact, params_checked);
    $display("FIGURE fit_latency_25_pixels %0d (largest of %0d fits)", latency_25, fits_25);
    $display("FIGURE fit_latency_lone_25_pixels %0d", lone_latency);
    $display("FIGURE fit_latency_max %0d", latency_max);
    $display("FIGURE pass_cycles_25_pixels %0d", pass_cycles);
    $display("FIGURE solve_cycles %0d", solve_cycles);
    if (burst_done.size() == BURST) begin
      // two clusters are in flight, so fits end in pairs and an even count of intervals is taken
      interval = int'((burst_done[BURST - 1] - burst_done[1]) / (BURST - 2));
      $display("FIGURE fit_interval_25_pixels %0d (mean of the last %0d intervals of %0d back-to-back fits)",
               interval, BURST - 2, BURST);
      if (interval > INTERVAL_LIMIT) begin
        $error("back-to-back interval of %0d cycles, the limit is %0d", interval, INTERVAL_LIMIT);
        errors++;
      end
    end else begin
      $error("burst gave %0d fits, expected %0d", burst_done.size(), BURST);
      errors++;
    end
    if (solve_cycles > SOLVE_LIMIT) begin
      $error("a solve took %0d cycles, the schedule gives %0d", solve_cycles, SOLVE_LIMIT);
      errors++;
    end

    // TEST-MODE RESET
    // In test_mode a reset acts on the flops at once. It falls here while a 25-pixel
    // cluster is being received, so a partition that reset through its synchronizer
    // would go on taking flits and returning credits for a few cycles.
    for (int f = 0; f < 6; f++) begin
      wait_credits(2);
      send(flits[first_flit[burst_cluster] + f]);
    end
    #1;
    test_mode = 1'b1;
    rst_n = 1'b0;
    repeat (6) begin
      @(posedge clk);
      #1;
      if (lnk_credit !== 1'b0 || res_valid !== 1'b0) begin
        $error("lnk_credit %b and res_valid %b after rst_n fell in test_mode", lnk_credit, res_valid);
        errors++;
      end
    end
    rst_n = 1'b1;
    test_mode = 1'b0;
    if (errors != 0 || results_exact != result_total + (BURST + 1) * result_count[burst_cluster] || fits_25 == 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
