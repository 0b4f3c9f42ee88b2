// Single-pass 8-connected labeler, two pixels a cycle.
module labeler
  import clf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          settled,            // for assertions only
  input  logic          test_enable,        // scan_en or test_mode
  input  logic          mem_enable,
  input  logic [11:0]   threshold,          // sampled at pix_sof
  // PIXELS, registered at the pins by the top
  input  logic          pix_valid,
  input  logic          pix_sof,
  input  logic [23:0]   pix_data,
  // STRIPE BUFFER WRITE
  output logic          stripe_we,
  output logic [8:0]    stripe_row,         // {frame[0], row}
  output logic [6:0]    stripe_pair,
  output logic [31:0]   stripe_word,
  // CLOSED CLUSTERS
  output logic          close_valid,
  input  logic          close_ready,
  output close_record_t close_data,
  // STATUS
  output logic          frame_started,      // pulse: a pix_sof was taken
  output logic          label_miss,         // pulse: a run was treated as background
  output logic          close_lost          // pulse: a closed cluster found the FIFO full
);

  // STAGE S: FRAME POSITION AND THRESHOLD
  logic        started;                     // a pix_sof was taken since reset
  logic        in_frame;                    // the frame has pairs to come
  logic        parity;                      // frame[0] of the current frame
  logic [7:0]  next_row;
  logic [6:0]  next_pair;
  logic [11:0] threshold_frame;
  logic        long_seen;                   // a pair came after the frame's end

  logic        sof;
  logic        take;
  logic        extra;
  logic [7:0]  row;
  logic [6:0]  pair;
  logic [11:0] threshold_now;
  logic        pair_parity;

  assign sof = pix_valid & pix_sof;
  assign take = pix_valid & (pix_sof | in_frame);
  assign extra = pix_valid & ~pix_sof & ~in_frame & started;
  assign row = pix_sof ? 8'd0 : next_row;
  assign pair = pix_sof ? 7'd0 : next_pair;
  assign threshold_now = pix_sof ? threshold : threshold_frame;
  assign pair_parity = pix_sof ? started & ~parity : parity;

  // Gates of registers with a reset also open while rst_n is low, so that these
  // registers see clock edges in reset as the others do. Both enables come
  // from the pin registers of the top.
  logic sof_clk;
  logic take_clk;

  clock_gate u_sof_gate (
    .clk         (clk),
    .enable      (sof | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sof_clk)
  );

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge sof_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      parity <= 1'b0;
      threshold_frame <= THRESHOLD_RESET;
    end else begin
      started <= 1'b1;
      parity <= pair_parity;
      threshold_frame <= threshold;
    end
  end

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      next_row <= 8'd0;
      next_pair <= 7'd0;
    end else begin
      in_frame <= ~(row == 8'd255 && pair == 7'd127);
      next_pair <= pair + 7'd1;
      next_row <= (pair == 7'd127) ? row + 8'd1 : row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_seen <= 1'b0;
      frame_started <= 1'b0;
    end else begin
      if (sof) begin
        long_seen <= 1'b0;
      end else if (extra) begin
        long_seen <= 1'b1;
      end
      frame_started <= sof;
    end
  end

  // Pair in stage L.
  logic        s_valid;
  logic        s_first;
  logic        s_cut;
  logic        s_parity;
  logic [7:0]  s_row;
  logic [6:0]  s_pair;
  logic [11:0] s_value0;
  logic [11:0] s_value1;
  logic        s_above0;
  logic        s_above1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    s_first <= sof;
    s_cut <= sof & in_frame;
    s_parity <= pair_parity;
    s_row <= row;
    s_pair <= pair;
    s_value0 <= pix_data[11:0];
    s_value1 <= pix_data[23:12];
    s_above0 <= pix_data[11:0] > threshold_now;
    s_above1 <= pix_data[23:12] > threshold_now;
  end

  // STAGES L, B AND K: PAIR DATA
  // The label stages run in labeler_loop; the pair's position and values
  // follow them here so that they reach stage X together.
  logic [2:0]        line_first;
  logic [2:0]        line_cut;
  logic [2:0]        line_parity;
  logic [2:0][7:0]   line_row;
  logic [2:0][6:0]   line_pair;
  logic [2:0][11:0]  line_value0;
  logic [2:0][11:0]  line_value1;
  logic [3:0]        line_long;             // long_seen delayed to stage X

  always_ff @(posedge clk) begin
    line_first <= {line_first[1:0], s_first};
    line_cut <= {line_cut[1:0], s_cut};
    line_parity <= {line_parity[1:0], s_parity};
    line_row <= {line_row[1:0], s_row};
    line_pair <= {line_pair[1:0], s_pair};
    line_value0 <= {line_value0[1:0], s_value0};
    line_value1 <= {line_value1[1:0], s_value1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_long <= 4'd0;
    end else begin
      line_long <= {line_long[2:0], long_seen};
    end
  end

  logic        x_first;
  logic        x_cut;
  logic        x_pair_parity;
  logic [7:0]  x_row;
  logic [6:0]  x_pair;
  logic [11:0] x_value0;
  logic [11:0] x_value1;
  logic        x_row_last;
  logic        x_frame_last;

  assign x_first = line_first[2];
  assign x_cut = line_cut[2];
  assign x_pair_parity = line_parity[2];
  assign x_row = line_row[2];
  assign x_pair = line_pair[2];
  assign x_value0 = line_value0[2];
  assign x_value1 = line_value1[2];
  assign x_row_last = x_pair == 7'd127;
  assign x_frame_last = x_row_last && x_row == 8'd255;

  // LABEL CHOICE
  logic [255:0] label_root;
  logic       next_valid;
  logic [7:0] next_label;
  logic       next_taken;
  logic       x_valid;
  logic       x_join0;
  logic       x_join1;
  logic [7:0] x_root;
  logic       x_new;
  logic       x_merge;
  logic [7:0] x_absorbed;
  logic       x_miss;

  labeler_loop u_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .s_valid      (s_valid),
    .s_row_first  (s_row == 8'd0),
    .s_pair_first (s_pair == 7'd0),
    .s_pair_last  (s_pair == 7'd127),
    .s_above0     (s_above0),
    .s_above1     (s_above1),
    .next_valid   (next_valid),
    .next_label   (next_label),
    .next_taken   (next_taken),
    .label_root   (label_root),
    .x_valid      (x_valid),
    .x_join0      (x_join0),
    .x_join1      (x_join1),
    .x_root       (x_root),
    .x_new        (x_new),
    .x_merge      (x_merge),
    .x_absorbed   (x_absorbed),
    .x_miss       (x_miss)
  );

  // LABEL STATES
  logic        close_restrict;
  logic [CLOSE_TAG_BITS-1:0] close_tag;
  logic [CLOSE_TAG_BITS-1:0] x_tag;
  logic        close_any;
  logic [7:0]  close_pick;
  logic        close_take;

  labeler_labels u_labels (
    .clk            (clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .test_enable    (test_enable),
    .x_valid        (x_valid),
    .x_join         (x_join0 | x_join1),
    .x_root         (x_root),
    .x_new          (x_new),
    .x_merge        (x_merge),
    .x_absorbed     (x_absorbed),
    .x_row_last     (x_row_last),
    .x_frame_last   (x_frame_last),
    .x_cut          (x_cut),
    .x_tag          (x_tag),
    .next_taken     (next_taken),
    .next_valid     (next_valid),
    .next_label     (next_label),
    .label_root     (label_root),
    .close_restrict (close_restrict),
    .close_tag      (close_tag),
    .close_any      (close_any),
    .close_pick     (close_pick),
    .close_take     (close_take)
  );

  // RECORDS
  logic        close_allow;
  logic        close_inflight;
  logic        record_valid;
  logic [7:0]  record_x_min;
  logic [7:0]  record_x_max;
  logic [7:0]  record_y_min;
  logic [7:0]  record_y_max;
  logic [17:0] record_charge;
  logic [5:0]  record_count;
  logic [7:0]  record_x_first;

  labeler_record u_record (
    .clk            (clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .test_enable    (test_enable),
    .mem_enable     (mem_enable),
    .x_valid        (x_valid),
    .x_join0        (x_join0),
    .x_join1        (x_join1),
    .x_root         (x_root),
    .x_new          (x_new),
    .x_merge        (x_merge),
    .x_absorbed     (x_absorbed),
    .x_row_last     (x_row_last),
    .x_drop         (x_first & x_cut),
    .x_row          (x_row),
    .x_pair         (x_pair),
    .x_value0       (x_value0),
    .x_value1       (x_value1),
    .close_allow    (close_allow),
    .close_pick     (close_pick),
    .close_take     (close_take),
    .close_inflight (close_inflight),
    .record_valid   (record_valid),
    .record_x_min   (record_x_min),
    .record_x_max   (record_x_max),
    .record_y_min   (record_y_min),
    .record_y_max   (record_y_max),
    .record_charge  (record_charge),
    .record_count   (record_count),
    .record_x_first (record_x_first)
  );

  // FRAME ENDS AND FIFO
  labeler_close u_close (
    .clk            (clk),
    .rst_n          (rst_n),
    .settled        (settled),
    .test_enable    (test_enable),
    .x_valid        (x_valid),
    .x_first        (x_first),
    .x_cut          (x_cut),
    .x_row_last     (x_row_last),
    .x_frame_last   (x_frame_last),
    .x_miss         (x_miss),
    .x_long         (line_long[3]),
    .close_any      (close_any),
    .close_inflight (close_inflight),
    .close_allow    (close_allow),
    .close_restrict (close_restrict),
    .close_tag      (close_tag),
    .x_tag          (x_tag),
    .record_valid   (record_valid),
    .record_x_min   (record_x_min),
    .record_x_max   (record_x_max),
    .record_y_min   (record_y_min),
    .record_y_max   (record_y_max),
    .record_charge  (record_charge),
    .record_count   (record_count),
    .record_x_first (record_x_first),
    .close_valid    (close_valid),
    .close_ready    (close_ready),
    .close_data     (close_data),
    .close_lost     (close_lost)
  );

  // OUTPUTS
  assign stripe_we = x_valid;
  assign stripe_row = {x_pair_parity, x_row};
  assign stripe_pair = x_pair;
  assign stripe_word = {6'd0, x_join1, x_join0, x_value1, x_value0};
  assign label_miss = x_valid & x_miss;

endmodule
