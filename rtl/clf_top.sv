// Top level of the cluster labeler and fitter, with the four fitter partitions.
module clf_top
  import clf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  // PIXELS
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [23:0] pix_data,
  // EVENTS
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [55:0] scan_in,
  output logic [55:0] scan_out
);

  // Link register stages between the top and each fitter, in each direction.
  localparam int LINK_STAGES [FITTERS] = '{1, 1, 1, 1};

  // CORE RESET
  logic core_mem_enable;
  logic core_rst_n;
  logic settled;               // assertions only

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .mem_enable  (core_mem_enable),
    .rst_n       (core_rst_n),
    .settled     (settled)
  );

  // CLOCK GATES
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // PIXEL PINS
  logic        pix_valid_q;
  logic        pix_sof_q;
  logic [23:0] pix_data_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_valid_q <= 1'b0;
      pix_sof_q <= 1'b0;
    end else begin
      pix_valid_q <= pix_valid;
      pix_sof_q <= pix_sof;
    end
  end

  always_ff @(posedge clk) begin
    pix_data_q <= pix_data;
  end

  // LABELER AND STRIPE BUFFER
  logic [11:0]       threshold;
  logic              stripe_we;
  logic [8:0]        stripe_row;
  logic [6:0]        stripe_pair;
  logic [31:0]       stripe_word;
  logic [8:0]        stripe_write_row;
  logic [6:0]        stripe_write_pair;
  logic [3:0]        stripe_rd_en;
  logic [3:0][7:0]   stripe_rd_addr;
  logic [3:0][31:0]  stripe_rd_data;
  logic              close_valid;
  logic              close_ready;
  close_record_t     close_data;
  logic              frame_started;
  logic              label_miss;
  logic              close_lost;

  labeler u_labeler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .settled       (settled),
    .test_enable   (test_enable),
    .mem_enable    (core_mem_enable),
    .threshold     (threshold),
    .pix_valid     (pix_valid_q),
    .pix_sof       (pix_sof_q),
    .pix_data      (pix_data_q),
    .stripe_we     (stripe_we),
    .stripe_row    (stripe_row),
    .stripe_pair   (stripe_pair),
    .stripe_word   (stripe_word),
    .close_valid   (close_valid),
    .close_ready   (close_ready),
    .close_data    (close_data),
    .frame_started (frame_started),
    .label_miss    (label_miss),
    .close_lost    (close_lost)
  );

  stripe_buffer u_stripe_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .mem_enable (core_mem_enable),
    .wr_en      (stripe_we),
    .wr_row     (stripe_row),
    .wr_pair    (stripe_pair),
    .wr_word    (stripe_word),
    .write_row  (stripe_write_row),
    .write_pair (stripe_write_pair),
    .rd_en      (stripe_rd_en),
    .rd_addr    (stripe_rd_addr),
    .rd_data    (stripe_rd_data)
  );

  // CLASSIFIER
  logic [3:0]        lnk_valid;
  logic [3:0][63:0]  lnk_data;
  logic [3:0]        lnk_credit;
  logic              cfg_valid;
  logic [1:0]        cfg_fitter;
  logic [63:0]       cfg_flit;
  logic              cfg_ready;
  logic              hold;
  logic              frame_room;
  logic [3:0]        result_done;
  logic              frame_begin;
  logic [15:0]       frame_begin_number;
  logic              frame_begin_admit;
  logic              local_valid;
  logic [63:0]       local_data;
  logic              dispatch;
  logic              frame_end;
  logic [4:0]        frame_end_flags;
  logic [15:0]       frame_end_clusters;
  logic [3:0]        fitter_idle;
  logic              count_cluster;
  logic              count_fit;
  logic              count_drop_fit;
  logic              count_drop_frame;
  logic              count_lost;

  classifier u_classifier (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .settled            (settled),
    .test_enable        (test_enable),
    .close_valid        (close_valid),
    .close_ready        (close_ready),
    .close_data         (close_data),
    .stripe_write_row   (stripe_write_row),
    .stripe_write_pair  (stripe_write_pair),
    .stripe_rd_en       (stripe_rd_en),
    .stripe_rd_addr     (stripe_rd_addr),
    .stripe_rd_data     (stripe_rd_data),
    .lnk_valid          (lnk_valid),
    .lnk_data           (lnk_data),
    .lnk_credit         (lnk_credit),
    .cfg_valid          (cfg_valid),
    .cfg_fitter         (cfg_fitter),
    .cfg_flit           (cfg_flit),
    .cfg_ready          (cfg_ready),
    .hold               (hold),
    .frame_room         (frame_room),
    .result_done        (result_done),
    .frame_begin        (frame_begin),
    .frame_begin_number (frame_begin_number),
    .frame_begin_admit  (frame_begin_admit),
    .local_valid        (local_valid),
    .local_data         (local_data),
    .dispatch           (dispatch),
    .frame_end          (frame_end),
    .frame_end_flags    (frame_end_flags),
    .frame_end_clusters (frame_end_clusters),
    .fitter_idle        (fitter_idle),
    .count_cluster      (count_cluster),
    .count_fit          (count_fit),
    .count_drop_fit     (count_drop_fit),
    .count_drop_frame   (count_drop_frame),
    .count_lost         (count_lost)
  );

  // LINK STAGES
  logic [3:0]        fit_lnk_valid;
  logic [3:0][63:0]  fit_lnk_data;
  logic [3:0]        fit_lnk_credit;
  logic [3:0]        fit_res_valid;
  logic [3:0][63:0]  fit_res_data;
  logic [3:0]        fit_res_credit;
  logic [3:0]        res_valid;
  logic [3:0][63:0]  res_data;
  logic [3:0]        res_credit;

  for (genvar f = 0; f < FITTERS; f++) begin : g_link

    link_stage #(
      .STAGES (LINK_STAGES[f])
    ) u_lnk_stage (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .src_valid  (lnk_valid[f]),
      .src_data   (lnk_data[f]),
      .src_credit (lnk_credit[f]),
      .dst_valid  (fit_lnk_valid[f]),
      .dst_data   (fit_lnk_data[f]),
      .dst_credit (fit_lnk_credit[f])
    );

    link_stage #(
      .STAGES (LINK_STAGES[f])
    ) u_res_stage (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .src_valid  (fit_res_valid[f]),
      .src_data   (fit_res_data[f]),
      .src_credit (fit_res_credit[f]),
      .dst_valid  (res_valid[f]),
      .dst_data   (res_data[f]),
      .dst_credit (res_credit[f])
    );

  end

  // MERGER AND EVENT PINS
  logic        merged_valid;
  logic        merged_ready;
  logic [63:0] merged_data;
  logic        answer_valid;
  logic [1:0]  answer_fitter;
  logic [7:0]  answer_tag;
  logic [31:0] answer_data;
  logic        count_drop_event;

  merger u_merger (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .settled            (settled),
    .test_enable        (test_enable),
    .frame_begin        (frame_begin),
    .frame_begin_number (frame_begin_number),
    .frame_begin_admit  (frame_begin_admit),
    .local_valid        (local_valid),
    .local_data         (local_data),
    .dispatch           (dispatch),
    .frame_end          (frame_end),
    .frame_end_flags    (frame_end_flags),
    .frame_end_clusters (frame_end_clusters),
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

  merger_skid u_evt_skid (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (merged_valid),
    .in_ready    (merged_ready),
    .in_data     (merged_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data)
  );

  // REGISTERS AND APB
  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;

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

  apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .presetn         (presetn),
    .clk             (clk),
    .test_mode       (test_mode),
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

  // FITTERS
  // Each partition synchronizes rst_n itself, so it gets the pin.
  // Chains 0 to 23 of the top are stitched in layout, so their outputs are tied here.
  assign scan_out[23:0] = '0;

  clf_fitter u_fitter0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .lnk_valid  (fit_lnk_valid[0]),
    .lnk_data   (fit_lnk_data[0]),
    .lnk_credit (fit_lnk_credit[0]),
    .res_valid  (fit_res_valid[0]),
    .res_data   (fit_res_data[0]),
    .res_credit (fit_res_credit[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  clf_fitter u_fitter1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .lnk_valid  (fit_lnk_valid[1]),
    .lnk_data   (fit_lnk_data[1]),
    .lnk_credit (fit_lnk_credit[1]),
    .res_valid  (fit_res_valid[1]),
    .res_data   (fit_res_data[1]),
    .res_credit (fit_res_credit[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  clf_fitter u_fitter2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .lnk_valid  (fit_lnk_valid[2]),
    .lnk_data   (fit_lnk_data[2]),
    .lnk_credit (fit_lnk_credit[2]),
    .res_valid  (fit_res_valid[2]),
    .res_data   (fit_res_data[2]),
    .res_credit (fit_res_credit[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  clf_fitter u_fitter3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .lnk_valid  (fit_lnk_valid[3]),
    .lnk_data   (fit_lnk_data[3]),
    .lnk_credit (fit_lnk_credit[3]),
    .res_valid  (fit_res_valid[3]),
    .res_data   (fit_res_data[3]),
    .res_credit (fit_res_credit[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

endmodule
