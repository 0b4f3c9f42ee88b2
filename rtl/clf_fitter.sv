// Fitter partition: cluster buffer, lookup fetch, multiply-accumulate array and solver.
module clf_fitter #(
  parameter int COLUMNS = 9
) (
  input  logic        clk,
  input  logic        rst_n,

  // cluster and configuration link
  input  logic        lnk_valid,
  input  logic [63:0] lnk_data,
  output logic        lnk_credit,

  // result link
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_credit,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // A pixel period is set by the 27 products on the columns, but never below the
  // three products of the Jacobian lanes.
  localparam int SLOTS = ((27 + COLUMNS - 1) / COLUMNS < 3) ? 3 : (27 + COLUMNS - 1) / COLUMNS;

  // The solver needs more dot lanes only where the fit time limit at many columns
  // falls below its one-lane solve.
  localparam int SOLVER_LANES = (COLUMNS > 12) ? 3 : 1;

  // RESET
  logic reset_n;
  logic mem_enable;
  logic settled;               // assertions only

  reset_sync u_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .mem_enable  (mem_enable),
    .rst_n       (reset_n),
    .settled     (settled)
  );

  // SCAN
  // The chains are stitched in layout.
  assign scan_out = 8'd0;

  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);

  // LINK RECEIVER
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        cluster_pop;
  logic        cluster_valid;
  logic [8:0]  cluster_start;
  logic [4:0]  cluster_count;
  logic [5:0]  cluster_frame;
  logic [7:0]  cluster_x;
  logic [7:0]  cluster_y;
  logic [4:0]  cluster_width;
  logic [2:0]  cluster_height;
  logic [16:0] cluster_charge;
  logic [21:0] cluster_moment_x;
  logic [18:0] cluster_moment_y;
  logic        config_ready;
  logic        config_valid;
  logic        config_read;
  logic        config_table;
  logic [8:0]  config_index;
  logic [7:0]  config_tag;
  logic [31:0] config_wdata;

  link_rx u_link_rx (
    .clk              (clk),
    .rst_n            (reset_n),
    .settled          (settled),
    .lnk_valid        (lnk_valid),
    .lnk_data         (lnk_data),
    .lnk_credit       (lnk_credit),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .cluster_pop      (cluster_pop),
    .cluster_valid    (cluster_valid),
    .cluster_start    (cluster_start),
    .cluster_count    (cluster_count),
    .cluster_frame    (cluster_frame),
    .cluster_x        (cluster_x),
    .cluster_y        (cluster_y),
    .cluster_width    (cluster_width),
    .cluster_height   (cluster_height),
    .cluster_charge   (cluster_charge),
    .cluster_moment_x (cluster_moment_x),
    .cluster_moment_y (cluster_moment_y),
    .config_ready     (config_ready),
    .config_valid     (config_valid),
    .config_read      (config_read),
    .config_table     (config_table),
    .config_index     (config_index),
    .config_tag       (config_tag),
    .config_wdata     (config_wdata)
  );

  // CLUSTER BUFFER
  logic        pixel_read;
  logic [8:0]  pixel_addr;
  logic        pixel_valid;
  logic [19:0] pixel_data;

  cluster_buffer u_cluster_buffer (
    .clk         (clk),
    .rst_n       (reset_n),
    .settled     (settled),
    .mem_enable  (mem_enable),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (pixel_read),
    .read_addr   (pixel_addr),
    .data_valid  (pixel_valid),
    .data        (pixel_data)
  );

  // FIT CONTROL
  logic        pass_start;
  logic [8:0]  pass_base;
  logic [4:0]  pass_count;
  logic [17:0] pass_amplitude [2];
  logic signed [10:0] pass_x [2];
  logic signed [10:0] pass_y [2];
  logic        sums_held;
  logic        fan_go;
  logic        solver_idle;
  logic        solve_done;
  logic [17:0] solve_amplitude [2];
  logic signed [10:0] solve_x [2];
  logic signed [10:0] solve_y [2];
  logic signed [10:0] solve_x_limit;
  logic signed [10:0] solve_y_limit;
  logic [17:0] new_amplitude [2];
  logic signed [10:0] new_x [2];
  logic signed [10:0] new_y [2];
  logic        event_valid;
  logic [63:0] event_data;
  logic        event_ready;

  fit_ctrl u_fit_ctrl (
    .clk              (clk),
    .rst_n            (reset_n),
    .settled          (settled),
    .cluster_valid    (cluster_valid),
    .cluster_pop      (cluster_pop),
    .cluster_start    (cluster_start),
    .cluster_count    (cluster_count),
    .cluster_frame    (cluster_frame),
    .cluster_x        (cluster_x),
    .cluster_y        (cluster_y),
    .cluster_width    (cluster_width),
    .cluster_height   (cluster_height),
    .cluster_charge   (cluster_charge),
    .cluster_moment_x (cluster_moment_x),
    .cluster_moment_y (cluster_moment_y),
    .pass_start       (pass_start),
    .pass_base        (pass_base),
    .pass_count       (pass_count),
    .pass_amplitude   (pass_amplitude),
    .pass_x           (pass_x),
    .pass_y           (pass_y),
    .sums_held        (sums_held),
    .fan_go           (fan_go),
    .solver_idle      (solver_idle),
    .solve_done       (solve_done),
    .solve_amplitude  (solve_amplitude),
    .solve_x          (solve_x),
    .solve_y          (solve_y),
    .solve_x_limit    (solve_x_limit),
    .solve_y_limit    (solve_y_limit),
    .new_amplitude    (new_amplitude),
    .new_x            (new_x),
    .new_y            (new_y),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .event_ready      (event_ready)
  );

  // FETCH
  logic        term_pop;
  logic        term_valid;
  logic [77:0] term_data;
  logic        answer_valid;
  logic [7:0]  answer_tag;
  logic [31:0] answer_data;
  logic        answer_ready;

  fit_fetch u_fit_fetch (
    .clk          (clk),
    .rst_n        (reset_n),
    .settled      (settled),
    .mem_enable   (mem_enable),
    .pass_start   (pass_start),
    .pass_base    (pass_base),
    .pass_count   (pass_count),
    .spot_x       (pass_x),
    .spot_y       (pass_y),
    .pixel_read   (pixel_read),
    .pixel_addr   (pixel_addr),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .config_valid (config_valid),
    .config_read  (config_read),
    .config_table (config_table),
    .config_index (config_index),
    .config_tag   (config_tag),
    .config_wdata (config_wdata),
    .config_ready (config_ready),
    .answer_valid (answer_valid),
    .answer_tag   (answer_tag),
    .answer_data  (answer_data),
    .answer_ready (answer_ready),
    .term_pop     (term_pop),
    .term_valid   (term_valid),
    .term_data    (term_data)
  );

  // MULTIPLY-ACCUMULATE ARRAY
  logic        sum_valid;
  logic [2:0]  sum_slot;
  logic signed [17:0] sums [COLUMNS];

  mac_array #(
    .COLUMNS (COLUMNS),
    .SLOTS   (SLOTS)
  ) u_mac_array (
    .clk        (clk),
    .rst_n      (reset_n),
    .settled    (settled),
    .term_valid (term_valid),
    .term_data  (term_data),
    .term_pop   (term_pop),
    .amplitude  (pass_amplitude),
    .pass_start (pass_start),
    .sums_held  (sums_held),
    .fan_go     (fan_go),
    .sum_valid  (sum_valid),
    .sum_slot   (sum_slot),
    .sums       (sums)
  );

  // SOLVER
  solver #(
    .COLUMNS (COLUMNS),
    .LANES   (SOLVER_LANES)
  ) u_solver (
    .clk           (clk),
    .rst_n         (reset_n),
    .settled       (settled),
    .sum_valid     (sum_valid),
    .sum_slot      (sum_slot),
    .sums          (sums),
    .idle          (solver_idle),
    .amplitude     (solve_amplitude),
    .spot_x        (solve_x),
    .spot_y        (solve_y),
    .x_limit       (solve_x_limit),
    .y_limit       (solve_y_limit),
    .done          (solve_done),
    .new_amplitude (new_amplitude),
    .new_x         (new_x),
    .new_y         (new_y)
  );

  // RESULT SENDER
  result_tx u_result_tx (
    .clk          (clk),
    .rst_n        (reset_n),
    .settled      (settled),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit),
    .answer_valid (answer_valid),
    .answer_tag   (answer_tag),
    .answer_data  (answer_data),
    .answer_ready (answer_ready),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .event_ready  (event_ready)
  );

endmodule
