// Classifies closed clusters and dispatches the larger ones to the fitters.
module classifier
  import clf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             settled,       // for assertions only
  input  logic             test_enable,   // scan_en or test_mode
  // CLOSED CLUSTERS
  input  logic             close_valid,
  output logic             close_ready,
  input  close_record_t    close_data,
  // STRIPE BUFFER READ
  input  logic [8:0]       stripe_write_row,
  input  logic [6:0]       stripe_write_pair,
  output logic [3:0]       stripe_rd_en,
  output logic [3:0][7:0]  stripe_rd_addr,
  input  logic [3:0][31:0] stripe_rd_data,
  // LINKS TO THE FITTERS, before the link stages
  output logic [3:0]       lnk_valid,
  output logic [3:0][63:0] lnk_data,
  input  logic [3:0]       lnk_credit,
  // CONFIGURATION FLITS FROM CSR
  input  logic             cfg_valid,
  input  logic [1:0]       cfg_fitter,
  input  logic [63:0]      cfg_flit,
  output logic             cfg_ready,       // the flit was sent this cycle
  input  logic             hold,
  // MERGER
  input  logic             frame_room,      // at most one frame would be open before this one
  input  logic [3:0]       result_done,     // pulse: a fitter's cluster returned its last event
  output logic             frame_begin,     // pulse: classification of a frame starts
  output logic [15:0]      frame_begin_number,
  output logic             frame_begin_admit,
  output logic             local_valid,     // single, pair or oversize event of the current frame
  output logic [63:0]      local_data,
  output logic             dispatch,        // pulse: a cluster of the current frame went to a fitter
  output logic             frame_end,       // pulse: the current frame has no more clusters
  output logic [4:0]       frame_end_flags, // {dropped, incomplete, label, long, short}
  output logic [15:0]      frame_end_clusters,
  // STATUS
  output logic [3:0]       fitter_idle,     // no cluster queued at the fitter
  output logic             count_cluster,   // pulses for the counters
  output logic             count_fit,
  output logic             count_drop_fit,
  output logic             count_drop_frame,
  output logic             count_lost
);

  // A read of row y_min that starts while row y_min + 7 has fewer pairs written
  // than this ends before row y_min + 8 can start, at one pair a cycle.
  localparam int ROW_SAFE_PAIRS = 100;

  // INPUT SKID
  // Ready comes from a flop, so the labeler sees none of the decision logic. A record
  // that arrives while the record stage is held waits in the skid register.
  logic          skid_valid;
  close_record_t skid;
  logic          take;
  logic          record_valid;
  close_record_t record;
  logic          record_load;
  logic          record_done;

  assign close_ready = !skid_valid;
  assign take = close_valid && close_ready;
  assign record_load = !record_valid || record_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (record_load) begin
        record_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The skid register loads in every cycle in which it is empty, which includes
  // every take, so its gate needs neither close_valid nor the decision. The record
  // stage keeps its load multiplexers, because record_done comes too late for a gate.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= close_data;
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      record <= skid_valid ? skid : close_data;
    end
  end

  // CLASS
  logic [7:0] height_m1;
  logic [7:0] width_m1;
  logic       class_single;
  logic       class_pair;
  logic       class_fit;

  assign height_m1 = record.y_max - record.y_min;
  assign width_m1 = record.x_max - record.x_min;
  assign class_single = (record.count == 6'd1);
  assign class_pair = (record.count == 6'd2) && (height_m1 <= 8'd1) && (width_m1 <= 8'd1);
  assign class_fit = (record.count >= 6'(FIT_MIN_PIXELS)) && (record.count <= 6'(FIT_MAX_PIXELS))
                  && (height_m1 <= 8'(FIT_MAX_ROWS - 1)) && (width_m1 <= 8'(FIT_MAX_COLUMNS - 1));

  // WINDOW SLOT
  // One pair or fit record waits here for the window unit, so the records behind it
  // that need no window keep flowing.
  typedef struct packed {
    logic        pair;
    logic [15:0] frame;
    logic [7:0]  number;                  // index among the frame's cluster records
    logic [7:0]  x_min;
    logic [7:0]  x_max;
    logic [7:0]  y_min;
    logic [7:0]  y_max;
    logic [7:0]  x_first;
    logic [17:0] charge;
    logic [5:0]  count;
  } slot_t;

  logic  slot_valid;
  slot_t slot;
  logic  slot_take;
  logic  slot_done;

  // ROWS OVERWRITTEN
  // The writer's frame is counted from the changes of its frame bit. In the record's
  // own frame, row y_min is safe while the writer is at most at row y_min + 6, or in
  // row y_min + 7 with fewer than ROW_SAFE_PAIRS pairs written. Once the writer has
  // left that frame, a record of a frame cut short is lost. A full frame leaves rows
  // 248 to 255 in the ring, and every later frame writes the ring again from row 0,
  // so row y_min (249 or more) is safe until a later frame writes row y_min - 248,
  // with the same pair margin in row y_min - 249. The newest frame to write each of
  // rows 1 to 7 is kept for that. The rule is applied when a record is classified
  // and again when it is handed to the window.
  logic [8:0]  write_row;
  logic [6:0]  write_pair;
  logic [15:0] write_frame;
  logic [15:0] write_frame_next;
  logic [15:0] full_frame;                // newest frame written to its last pair
  logic        full_valid;
  logic [15:0] reach_frame [1:7];         // newest frame to write each row
  logic [15:0] record_reach;
  logic [15:0] slot_reach;
  logic        record_rows_lost;
  logic        slot_rows_lost;

  function automatic logic rows_lost(input logic [15:0] frame, input logic [7:0] y_min,
                                     input logic [15:0] reach, input logic frame_full,
                                     input logic [15:0] writer_frame, input logic [7:0] row,
                                     input logic [6:0] pair);
    logic [8:0] last_safe;
    logic [7:0] approach_row;
    last_safe = {1'b0, y_min} + 9'd7;
    approach_row = y_min - 8'd249;
    if (writer_frame == frame) begin
      return ({1'b0, row} > last_safe) || (({1'b0, row} == last_safe) && (pair >= 7'(ROW_SAFE_PAIRS)));
    end
    return !frame_full || (y_min < 8'd249) || (reach != frame)
        || ((row == approach_row) && (pair >= 7'(ROW_SAFE_PAIRS)));
  endfunction

  assign write_frame_next = write_frame + 16'(stripe_write_row[8] != write_row[8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      write_pair <= '0;
      write_frame <= '0;
      full_valid <= 1'b0;
    end else begin
      write_row <= stripe_write_row;
      write_pair <= stripe_write_pair;
      write_frame <= write_frame_next;
      if ((stripe_write_row[7:0] == 8'd255) && (stripe_write_pair == 7'd127)) begin
        full_valid <= 1'b1;
      end else if (full_frame == write_frame_next) begin
        full_valid <= 1'b0;
      end
    end
  end

  // The valid bit above drops a full-frame number once the writer's frame number
  // comes round to it again. The row entries need no valid bit, because a full
  // frame writes all of them before its last pair.
  always_ff @(posedge clk) begin
    if ((stripe_write_row[7:0] == 8'd255) && (stripe_write_pair == 7'd127)) begin
      full_frame <= write_frame_next;
    end
    for (int row = 1; row < 8; row++) begin
      if (stripe_write_row[7:0] == 8'(row)) begin
        reach_frame[row] <= write_frame_next;
      end
    end
  end

  always_comb begin
    record_reach = write_frame;
    slot_reach = write_frame;
    for (int row = 1; row < 8; row++) begin
      if (record.y_min[2:0] == 3'(row)) begin
        record_reach = reach_frame[row];
      end
      if (slot.y_min[2:0] == 3'(row)) begin
        slot_reach = reach_frame[row];
      end
    end
  end

  assign record_rows_lost = rows_lost(record.frame, record.y_min, record_reach,
                                      full_valid && (full_frame == record.frame),
                                      write_frame, write_row[7:0], write_pair);
  assign slot_rows_lost = rows_lost(slot.frame, slot.y_min, slot_reach,
                                    full_valid && (full_frame == slot.frame),
                                    write_frame, write_row[7:0], write_pair);

  // FRAME
  logic        frame_open;
  logic        frame_admit;
  logic        frame_incomplete;
  logic [15:0] frame_clusters;
  logic        end_admit;

  assign end_admit = frame_open ? frame_admit : frame_room;

  // FITTER CHOICE
  // Fewest queued clusters first, then the lowest index. A configuration flit sent
  // in this cycle takes its credit first. The window is idle whenever a choice is
  // used, so no link is held by a cluster and the flit goes if it has a credit.
  logic [3:0][3:0] credit;
  logic [3:0][1:0] queued;
  logic [3:0]      cfg_send;
  logic [3:0]      cluster_send;
  logic [3:0]      eligible;
  logic            fitter_found;
  logic [1:0]      fitter_choice;

  always_comb begin
    logic [1:0] best_queue;
    fitter_found = 1'b0;
    fitter_choice = '0;
    best_queue = '1;
    for (int f = 0; f < FITTERS; f++) begin
      logic config_waiting;
      config_waiting = cfg_valid && (cfg_fitter == 2'(f));
      eligible[f] = (queued[f] < 2'(FITTER_QUEUE)) && (credit[f] >= (config_waiting ? 4'd3 : 4'd2));
      if (eligible[f] && (!fitter_found || (queued[f] < best_queue))) begin
        fitter_found = 1'b1;
        fitter_choice = 2'(f);
        best_queue = queued[f];
      end
    end
  end

  // RECORD ACTIONS
  logic window_busy;
  logic window_busy_fit;
  logic pair_busy;
  logic pair_event_valid;
  logic begin_now;
  logic act_now;
  logic cluster_now;
  logic end_now;
  logic drop_frame_now;
  logic local_now;
  logic record_lost_now;
  logic record_hold_now;

  assign begin_now = record_valid && !frame_open;
  assign act_now = record_valid && frame_open;
  assign cluster_now = act_now && !record.frame_end;
  assign end_now = record_valid && record.frame_end && !slot_valid && !pair_busy;
  assign drop_frame_now = cluster_now && !frame_admit;

  assign local_now = cluster_now && frame_admit && !class_pair && !class_fit && !pair_event_valid;
  assign record_lost_now = cluster_now && frame_admit && (class_pair || class_fit) && record_rows_lost;
  assign record_hold_now = cluster_now && frame_admit && class_fit && !record_rows_lost && hold;
  assign slot_take = cluster_now && frame_admit && (class_pair || (class_fit && !hold)) && !record_rows_lost
                  && !slot_valid;

  assign record_done = end_now || drop_frame_now || local_now || record_lost_now || record_hold_now || slot_take;

  // HAND-OFF
  logic fetch_ready;
  logic lost_now;
  logic pair_now;
  logic drop_fit_now;
  logic fit_now;

  assign fetch_ready = slot_valid && !window_busy && !(slot.pair && pair_busy);
  assign lost_now = fetch_ready && slot_rows_lost;
  assign pair_now = fetch_ready && slot.pair && !slot_rows_lost;
  assign drop_fit_now = fetch_ready && !slot.pair && !slot_rows_lost && (hold || !fitter_found);
  assign fit_now = fetch_ready && !slot.pair && !slot_rows_lost && !hold && fitter_found;
  assign slot_done = fetch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (slot_take) begin
      slot_valid <= 1'b1;
    end else if (slot_done) begin
      slot_valid <= 1'b0;
    end
  end

  // Like the skid register, the slot loads in every cycle in which it is empty.
  // Only the window's read address, while no read is enabled, sees the difference.
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (!slot_valid),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot.pair <= class_pair;
    slot.frame <= record.frame;
    slot.number <= frame_clusters[7:0];
    slot.x_min <= record.x_min;
    slot.x_max <= record.x_max;
    slot.y_min <= record.y_min;
    slot.y_max <= record.y_max;
    slot.x_first <= record.x_first;
    slot.charge <= record.charge;
    slot.count <= record.count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_admit <= 1'b0;
      frame_incomplete <= 1'b0;
      frame_clusters <= '0;
    end else begin
      if (begin_now) begin
        frame_open <= 1'b1;
        frame_admit <= frame_room;
        frame_incomplete <= 1'b0;
        frame_clusters <= '0;
      end
      if (end_now) begin
        frame_open <= 1'b0;
      end
      if (cluster_now && record_done && (frame_clusters != '1)) begin
        frame_clusters <= frame_clusters + 16'd1;
      end
      if (record_lost_now || record_hold_now || lost_now || drop_fit_now) begin
        frame_incomplete <= 1'b1;
      end
    end
  end

  // MERGER AND COUNTER PULSES
  // The record stage and the hand-off can both lose or drop a cluster in one cycle.
  // The second pulse then goes a cycle later, which a single pending bit covers
  // because the hand-off only serves records that the stage passed on without a pulse.
  logic [1:0] lost_pulses;
  logic [1:0] drop_fit_pulses;
  logic       lost_pending;
  logic       drop_fit_pending;

  assign lost_pulses = 2'(record_lost_now) + 2'(lost_now) + 2'(lost_pending);
  assign drop_fit_pulses = 2'(record_hold_now) + 2'(drop_fit_now) + 2'(drop_fit_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
      frame_begin_admit <= 1'b0;
      frame_end <= 1'b0;
      dispatch <= 1'b0;
      count_cluster <= 1'b0;
      count_fit <= 1'b0;
      count_drop_fit <= 1'b0;
      count_drop_frame <= 1'b0;
      count_lost <= 1'b0;
      lost_pending <= 1'b0;
      drop_fit_pending <= 1'b0;
    end else begin
      frame_begin <= begin_now;
      if (begin_now) begin
        frame_begin_admit <= frame_room;
      end
      frame_end <= end_now;
      dispatch <= fit_now;
      count_cluster <= cluster_now && record_done;
      count_fit <= fit_now;
      count_drop_frame <= drop_frame_now;
      count_lost <= (lost_pulses != 2'd0);
      lost_pending <= (lost_pulses >= 2'd2);
      count_drop_fit <= (drop_fit_pulses != 2'd0);
      drop_fit_pending <= (drop_fit_pulses >= 2'd2);
    end
  end

  // Gates of registers with a reset also open while rst_n is low, so that these
  // registers see clock edges in reset as the ungated ones do. A simulation that
  // starts with rst_n already low has no falling edge to reset them otherwise.
  logic begin_clk;
  logic end_clk;

  clock_gate u_begin_gate (
    .clk         (clk),
    .enable      (begin_now || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (begin_clk)
  );

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_now || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge begin_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin_number <= '0;
    end else begin
      frame_begin_number <= record.frame;
    end
  end

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_flags <= '0;
      frame_end_clusters <= '0;
    end else begin
      frame_end_flags[4] <= !end_admit;
      frame_end_flags[3] <= !end_admit || (frame_open && frame_incomplete) || record.incomplete;
      frame_end_flags[2] <= record.label_miss;
      frame_end_flags[1] <= record.long_frame;
      frame_end_flags[0] <= record.short_frame;
      frame_end_clusters <= frame_open ? frame_clusters : 16'd0;
    end
  end

  // LOCAL EVENTS
  // A pair result has the output first; a waiting single or oversize event goes a cycle later.
  logic [63:0] pair_event_data;
  logic [63:0] record_event;

  always_comb begin
    if (class_single) begin
      record_event = {KIND_ELECTRON, record.frame[5:0], SOURCE_SINGLE, 1'b0,
                      record.y_min, 5'b0, record.x_first, 5'b0, 3'b0, record.charge, record.count};
    end else begin
      record_event = {KIND_OVERSIZE, record.frame[5:0], record.y_min, record.y_max,
                      record.x_min, record.x_max, record.charge, record.count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= pair_event_valid || local_now;
    end
  end

  logic local_clk;

  clock_gate u_local_gate (
    .clk         (clk),
    .enable      (pair_event_valid || local_now),
    .test_enable (test_enable),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_data <= pair_event_valid ? pair_event_data : record_event;
  end

  // WINDOW AND PAIR UNITS
  logic        pair_values_valid;
  logic [11:0] pair_first_value;
  logic [11:0] pair_second_value;
  logic        flit_valid;
  logic [63:0] flit_data;
  logic        flit_ready;

  classifier_window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .settled           (settled),
    .test_enable       (test_enable),
    .start             (pair_now || fit_now),
    .start_pair        (slot.pair),
    .x_min             (slot.x_min),
    .x_max             (slot.x_max),
    .y_min             (slot.y_min),
    .y_max             (slot.y_max),
    .x_first           (slot.x_first),
    .count             (slot.count[4:0]),
    .busy              (window_busy),
    .busy_fit          (window_busy_fit),
    .stripe_rd_en      (stripe_rd_en),
    .stripe_rd_addr    (stripe_rd_addr),
    .stripe_rd_data    (stripe_rd_data),
    .pair_valid        (pair_values_valid),
    .pair_first_value  (pair_first_value),
    .pair_second_value (pair_second_value),
    .flit_valid        (flit_valid),
    .flit_data         (flit_data),
    .flit_ready        (flit_ready)
  );

  classifier_pair u_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .settled      (settled),
    .test_enable  (test_enable),
    .start        (pair_now),
    .frame        (slot.frame[5:0]),
    .x_min        (slot.x_min),
    .x_max        (slot.x_max),
    .y_min        (slot.y_min),
    .y_max        (slot.y_max),
    .x_first      (slot.x_first),
    .charge       (slot.charge),
    .count        (slot.count),
    .busy         (pair_busy),
    .value_valid  (pair_values_valid),
    .first_value  (pair_first_value),
    .second_value (pair_second_value),
    .event_valid  (pair_event_valid),
    .event_data   (pair_event_data)
  );

  // CLUSTER SENDER
  // The cluster owns its link from dispatch until its last pixel flit, so no
  // configuration flit can come between its header and its pixels.
  logic [1:0]  send_link;
  logic        header_pending;
  logic [63:0] header_flit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_link <= '0;
      header_pending <= 1'b0;
    end else begin
      if (fit_now) begin
        send_link <= fitter_choice;
        header_pending <= 1'b1;
      end else if (cluster_send[send_link] && header_pending) begin
        header_pending <= 1'b0;
      end
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (!window_busy),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_flit <= {FLIT_HEADER, slot.frame[5:0], slot.number, slot.count[4:0], slot.x_min, slot.y_min,
                    3'(slot.y_max - slot.y_min), 5'(slot.x_max - slot.x_min), 19'b0};
  end

  assign flit_ready = !header_pending && (credit[send_link] >= 4'd2);

  // LINKS
  always_comb begin
    for (int f = 0; f < FITTERS; f++) begin
      logic owned;
      owned = window_busy_fit && (send_link == 2'(f));
      cluster_send[f] = owned && (header_pending || flit_valid) && (credit[f] >= 4'd2);
      cfg_send[f] = cfg_valid && (cfg_fitter == 2'(f)) && !owned && (credit[f] != 4'd0);
    end
  end

  assign cfg_ready = |cfg_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_valid <= '0;
      credit <= '0;
      queued <= '0;
    end else begin
      for (int f = 0; f < FITTERS; f++) begin
        lnk_valid[f] <= cluster_send[f] || cfg_send[f];
        credit[f] <= credit[f] + 4'(lnk_credit[f]) - 4'(cluster_send[f] || cfg_send[f]);
        queued[f] <= queued[f] + 2'(fit_now && (fitter_choice == 2'(f))) - 2'(result_done[f]);
      end
    end
  end

  // Only one link carries a cluster flit and only one a configuration flit in a
  // cycle, so the four links share two flit registers.
  logic [63:0] cluster_out;
  logic [63:0] config_out;
  logic [3:0]  out_is_config;

  logic cluster_out_clk;
  logic config_out_clk;

  clock_gate u_cluster_out_gate (
    .clk         (clk),
    .enable      (|cluster_send),
    .test_enable (test_enable),
    .gated_clk   (cluster_out_clk)
  );

  clock_gate u_config_out_gate (
    .clk         (clk),
    .enable      (cfg_ready),
    .test_enable (test_enable),
    .gated_clk   (config_out_clk)
  );

  always_ff @(posedge cluster_out_clk) begin
    cluster_out <= header_pending ? header_flit : flit_data;
  end

  always_ff @(posedge config_out_clk) begin
    config_out <= cfg_flit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_is_config <= '0;
    end else begin
      for (int f = 0; f < FITTERS; f++) begin
        if (cfg_send[f] || cluster_send[f]) begin
          out_is_config[f] <= cfg_send[f];
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < FITTERS; f++) begin
      lnk_data[f] = out_is_config[f] ? config_out : cluster_out;
    end
  end

  always_comb begin
    for (int f = 0; f < FITTERS; f++) begin
      fitter_idle[f] = (queued[f] == 2'd0);
    end
  end

  // CHECKS
  for (genvar f = 0; f < FITTERS; f++) begin : g_check
    credit_bound: assert property (@(posedge clk) disable iff (!rst_n || !settled) credit[f] <= 4'(LNK_CREDITS));
    queue_bound: assert property (@(posedge clk) disable iff (!rst_n || !settled) queued[f] <= 2'(FITTER_QUEUE));
    done_when_queued: assert property (@(posedge clk) disable iff (!rst_n || !settled) result_done[f] |-> (queued[f] != 2'd0));
  end

  local_in_frame: assert property (@(posedge clk) disable iff (!rst_n || !settled) local_valid |-> frame_open);
  slot_in_frame: assert property (@(posedge clk) disable iff (!rst_n || !settled) slot_valid |-> frame_open);
  lost_pulse_bound: assert property (@(posedge clk) disable iff (!rst_n || !settled) lost_pulses <= 2'd2);
  drop_fit_pulse_bound: assert property (@(posedge clk) disable iff (!rst_n || !settled) drop_fit_pulses <= 2'd2);
  cfg_ready_valid: assert property (@(posedge clk) disable iff (!rst_n || !settled) cfg_ready |-> cfg_valid);

endmodule
