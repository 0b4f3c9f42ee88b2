// Returns events in frame order and routes configuration answers.
module merger
  import clf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             settled,       // for assertions only
  input  logic             test_enable,     // scan_en or test_mode
  // CLASSIFIER
  input  logic             frame_begin,
  input  logic [15:0]      frame_begin_number,
  input  logic             frame_begin_admit,
  input  logic             local_valid,
  input  logic [63:0]      local_data,
  input  logic             dispatch,
  input  logic             frame_end,
  input  logic [4:0]       frame_end_flags,
  input  logic [15:0]      frame_end_clusters,
  output logic             frame_room,      // at most one frame open once the ended ones are counted
  output logic [3:0]       result_done,
  // RESULT LINKS, after the link stages
  input  logic [3:0]       res_valid,
  input  logic [3:0][63:0] res_data,
  output logic [3:0]       res_credit,
  // EVENTS, to the output skid buffer
  output logic             evt_valid,
  input  logic             evt_ready,
  output logic [63:0]      evt_data,
  // CONFIGURATION ANSWERS
  output logic             answer_valid,
  output logic [1:0]       answer_fitter,
  output logic [7:0]       answer_tag,
  output logic [31:0]      answer_data,
  // STATUS
  output logic             count_drop_event
);

  localparam int QUEUE_DEPTH = 32;
  localparam int RX_DEPTH = RES_CREDITS - 1;   // the last credit is kept for answers
  localparam int GRANT_DELAY = 8;              // cycles after reset before res credits go out
  localparam int EVENT_BITS = 58;              // event without its frame field

  // CLASSIFIER FRAME
  logic [15:0] class_frame;
  logic        class_admit;
  logic [15:0] begin_frame;
  logic        begin_admit;
  logic        begin_slot;
  logic [15:0] out_frame;                      // frame whose end marker is next

  assign begin_frame = frame_begin ? frame_begin_number : class_frame;
  assign begin_admit = frame_begin ? frame_begin_admit : class_admit;
  assign begin_slot = begin_frame[0];

  // Gates of registers with a reset also open while rst_n is low, so that these
  // registers see clock edges in reset as the others do. A simulation that starts
  // with rst_n already low has no falling edge to reset them otherwise.
  logic begin_clk;

  clock_gate u_begin_gate (
    .clk         (clk),
    .enable      (frame_begin | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (begin_clk)
  );

  always_ff @(posedge begin_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_frame <= '0;
      class_admit <= 1'b0;
    end else begin
      class_frame <= frame_begin_number;
      class_admit <= frame_begin_admit;
    end
  end

  // OWED MARKERS
  // Frames that ended and wait for their marker. The count must not wrap while
  // evt_ready is low, so it is wide enough for ten years at one frame a cycle.
  localparam int OWED_BITS = 56;

  logic [OWED_BITS-1:0] owed;
  logic                 marker_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (frame_end != marker_send) begin
      owed <= frame_end ? owed + OWED_BITS'(1) : owed - OWED_BITS'(1);
    end
  end

  // A frame that begins in the cycle of the previous frame's end pulse counts it too.
  assign frame_room = (owed == '0) || ((owed == OWED_BITS'(1)) && !frame_end);

  // RECEIVE FIFOS
  logic [3:0]                       rx_push;
  logic [3:0]                       rx_answer;
  logic [3:0]                       rx_pop;
  logic [3:0][RX_DEPTH-1:0][58:0]   rx_data;   // kind, frame bit 0, bits 55:0
  logic [3:0][1:0]                  rx_write;
  logic [3:0][1:0]                  rx_read;
  logic [3:0][1:0]                  rx_count;
  logic [3:0][58:0]                 rx_head;
  logic [3:0]                       rx_head_slot;
  logic [3:0]                       rx_head_last;

  for (genvar f = 0; f < FITTERS; f++) begin : g_rx

    assign rx_push[f] = res_valid[f] & (res_data[f][63:62] != FLIT_ANSWER);
    assign rx_answer[f] = res_valid[f] & (res_data[f][63:62] == FLIT_ANSWER);
    assign rx_head[f] = rx_data[f][rx_read[f]];
    assign rx_head_slot[f] = rx_head[f][56];
    assign rx_head_last[f] = (rx_head[f][55:54] == SOURCE_FIT1) | rx_head[f][53];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_write[f] <= '0;
        rx_read[f] <= '0;
        rx_count[f] <= '0;
      end else begin
        if (rx_push[f]) begin
          rx_write[f] <= (rx_write[f] == 2'(RX_DEPTH - 1)) ? 2'd0 : rx_write[f] + 2'd1;
        end
        if (rx_pop[f]) begin
          rx_read[f] <= (rx_read[f] == 2'(RX_DEPTH - 1)) ? 2'd0 : rx_read[f] + 2'd1;
        end
        rx_count[f] <= rx_count[f] + 2'(rx_push[f]) - 2'(rx_pop[f]);
      end
    end

    for (genvar e = 0; e < RX_DEPTH; e++) begin : g_entry

      logic        entry_clk;
      logic [58:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rx_push[f] & (rx_write[f] == 2'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {res_data[f][63:62], res_data[f][56:0]};
      end

      assign rx_data[f][e] = entry;

    end

  end

  // FRAME QUEUES
  // Queue s holds the open frame whose number has bit 0 equal to s.
  logic [1:0]                  queue_full;
  logic [1:0][5:0]             queue_count;
  logic [1:0][4:0]             queue_write;
  logic [1:0][4:0]             queue_read;
  logic [EVENT_BITS-1:0]       queue_data [2][QUEUE_DEPTH];
  logic [1:0]                  queue_push;
  logic [1:0][EVENT_BITS-1:0]  queue_word;
  logic [1:0]                  queue_pop;

  for (genvar s = 0; s < 2; s++) begin : g_full
    assign queue_full[s] = (queue_count[s] == 6'(QUEUE_DEPTH));
  end

  // LOCAL EVENTS
  // A local event never waits: it takes its queue first and is dropped when the queue is full.
  logic local_slot;
  logic local_take;
  logic local_drop;

  assign local_slot = local_data[56];
  assign local_take = local_valid & ~queue_full[local_slot];
  assign local_drop = local_valid & queue_full[local_slot];

  // RESULT ARBITER
  logic [1:0] rr_first;
  logic [3:0] rx_eligible;
  logic       result_take;
  logic [1:0] result_fitter;
  logic       result_slot;

  for (genvar f = 0; f < FITTERS; f++) begin : g_eligible
    assign rx_eligible[f] = (rx_count[f] != 2'd0)
                          & ~queue_full[rx_head_slot[f]]
                          & ~(local_valid & (local_slot == rx_head_slot[f]));
  end

  always_comb begin
    result_take = 1'b0;
    result_fitter = rr_first;
    for (int i = FITTERS - 1; i >= 0; i--) begin
      if (rx_eligible[2'(rr_first + 2'(i))]) begin
        result_take = 1'b1;
        result_fitter = 2'(rr_first + 2'(i));
      end
    end
  end

  assign result_slot = rx_head_slot[result_fitter];

  for (genvar f = 0; f < FITTERS; f++) begin : g_pop
    assign rx_pop[f] = result_take & (result_fitter == 2'(f));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_first <= '0;
    end else if (result_take) begin
      rr_first <= result_fitter + 2'd1;
    end
  end

  // QUEUE WRITE
  for (genvar s = 0; s < 2; s++) begin : g_queue

    always_comb begin
      if (local_take & (local_slot == 1'(s))) begin
        queue_push[s] = 1'b1;
        queue_word[s] = {local_data[63:62], local_data[55:0]};
      end else begin
        queue_push[s] = result_take & (result_slot == 1'(s));
        queue_word[s] = {rx_head[result_fitter][58:57], rx_head[result_fitter][55:0]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_write[s] <= '0;
        queue_read[s] <= '0;
        queue_count[s] <= '0;
      end else begin
        if (queue_push[s]) begin
          queue_write[s] <= queue_write[s] + 5'd1;
        end
        if (queue_pop[s]) begin
          queue_read[s] <= queue_read[s] + 5'd1;
        end
        queue_count[s] <= queue_count[s] + 6'(queue_push[s]) - 6'(queue_pop[s]);
      end
    end

    // One gate per entry, so an entry takes no load multiplexer.
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry

      logic                  entry_clk;
      logic [EVENT_BITS-1:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_push[s] & (queue_write[s] == 5'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= queue_word[s];
      end

      assign queue_data[s][e] = entry;

    end

  end

  // OPEN FRAMES
  logic [1:0]       slot_open;
  logic [1:0]       slot_ended;
  logic [1:0]       slot_incomplete;
  logic [1:0][4:0]  slot_flags;
  logic [1:0][15:0] slot_clusters;
  logic [1:0][3:0]  slot_outstanding;
  logic [1:0]       slot_done;
  logic             out_slot;
  logic             marker_ready;

  assign out_slot = out_frame[0];

  for (genvar s = 0; s < 2; s++) begin : g_slot

    logic dispatch_here;
    logic return_here;
    logic        end_here;
    logic        end_here_clk;
    logic [4:0]  end_flags;
    logic [15:0] end_clusters;

    assign dispatch_here = dispatch & (begin_slot == 1'(s));
    assign return_here = result_take & rx_head_last[result_fitter] & (result_slot == 1'(s));
    assign slot_done[s] = marker_send & (out_slot == 1'(s));
    assign end_here = frame_end & begin_admit & (begin_slot == 1'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_open[s] <= 1'b0;
        slot_ended[s] <= 1'b0;
        slot_incomplete[s] <= 1'b0;
        slot_outstanding[s] <= '0;
      end else begin
        if (slot_done[s]) begin
          slot_open[s] <= 1'b0;
          slot_ended[s] <= 1'b0;
          slot_incomplete[s] <= 1'b0;
        end
        if (frame_begin & frame_begin_admit & (begin_slot == 1'(s))) begin
          slot_open[s] <= 1'b1;
        end
        if (end_here) begin
          slot_ended[s] <= 1'b1;
        end
        if (local_drop & (local_slot == 1'(s))) begin
          slot_incomplete[s] <= 1'b1;
        end
        slot_outstanding[s] <= slot_outstanding[s] + 4'(dispatch_here) - 4'(return_here);
      end
    end

    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (end_here | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (end_here_clk)
    );

    always_ff @(posedge end_here_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_flags <= '0;
        end_clusters <= '0;
      end else begin
        end_flags <= frame_end_flags;
        end_clusters <= frame_end_clusters;
      end
    end

    assign slot_flags[s] = end_flags;
    assign slot_clusters[s] = end_clusters;

  end

  // RESULT RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= '0;
      count_drop_event <= 1'b0;
    end else begin
      for (int f = 0; f < FITTERS; f++) begin
        result_done[f] <= rx_pop[f] & rx_head_last[f];
      end
      count_drop_event <= local_drop;
    end
  end

  // OUTPUT
  // The marker of out_frame waits for its frame to end and, for an admitted frame, for
  // every fitted cluster to return and the queue to drain. A frame that ended without
  // being admitted gets a marker at once, in order.
  logic              queue_ready;
  logic [EVENT_BITS-1:0] queue_head;
  logic [15:0]       sent_count;
  logic [4:0]        marker_flags;
  logic [15:0]       marker_sent;
  logic [15:0]       marker_clusters;
  logic              frame_owed;

  assign frame_owed = (owed != '0);
  assign queue_ready = (queue_count[out_slot] != 6'd0);
  assign queue_head = queue_data[out_slot][queue_read[out_slot]];
  assign marker_ready = frame_owed
                      & (~slot_open[out_slot]
                         | (slot_ended[out_slot]
                            & (slot_outstanding[out_slot] == 4'd0)
                            & ~queue_ready));

  always_comb begin
    if (slot_open[out_slot]) begin
      marker_flags = slot_flags[out_slot] | {1'b0, slot_incomplete[out_slot], 3'b000};
      marker_sent = sent_count;
      marker_clusters = slot_clusters[out_slot];
    end else begin
      marker_flags = 5'b11000;
      marker_sent = '0;
      marker_clusters = '0;
    end
  end

  assign evt_valid = queue_ready | marker_ready;
  assign marker_send = evt_ready & ~queue_ready & marker_ready;

  always_comb begin
    if (queue_ready) begin
      evt_data = {queue_head[57:56], out_frame[5:0], queue_head[55:0]};
    end else begin
      evt_data = {KIND_MARKER, out_frame[5:0], out_frame, 3'b000, marker_flags,
                  marker_sent, marker_clusters};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_pop_queue
    assign queue_pop[s] = evt_ready & queue_ready & (out_slot == 1'(s));
  end

  logic out_frame_clk;
  logic sent_load;
  logic sent_clk;

  assign sent_load = marker_send | (evt_ready & queue_ready & (sent_count != 16'hFFFF));

  clock_gate u_out_frame_gate (
    .clk         (clk),
    .enable      (marker_send | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_frame_clk)
  );

  clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (sent_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge out_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_frame <= '0;
    end else begin
      out_frame <= out_frame + 16'd1;
    end
  end

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count <= '0;
    end else if (marker_send) begin
      sent_count <= '0;
    end else begin
      sent_count <= sent_count + 16'd1;
    end
  end

  // ANSWERS
  // Only one table access is outstanding at a time, so at most one answer arrives per cycle.
  logic [1:0] answer_source;
  logic       answer_clk;

  always_comb begin
    answer_source = '0;
    for (int f = FITTERS - 1; f >= 0; f--) begin
      if (rx_answer[f]) begin
        answer_source = 2'(f);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_fitter <= '0;
    end else begin
      answer_valid <= |rx_answer;
      if (|rx_answer) begin
        answer_fitter <= answer_source;
      end
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (|rx_answer),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_tag <= res_data[answer_source][47:40];
    answer_data <= res_data[answer_source][31:0];
  end

  // RES CREDITS
  logic [3:0]      grant_count;
  logic            granting;
  logic [3:0][2:0] credit_owed;

  assign granting = (grant_count == 4'(GRANT_DELAY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_count <= '0;
    end else if (!granting) begin
      grant_count <= grant_count + 4'd1;
    end
  end

  for (genvar f = 0; f < FITTERS; f++) begin : g_credit

    logic credit_send;

    assign credit_send = granting & (credit_owed[f] != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_owed[f] <= 3'(RES_CREDITS);
        res_credit[f] <= 1'b0;
      end else begin
        credit_owed[f] <= credit_owed[f] + 3'(rx_pop[f]) + 3'(rx_answer[f]) - 3'(credit_send);
        res_credit[f] <= credit_send;
      end
    end

  end

  // ASSERTIONS
  // Immediate assertions on the clock edge see the values before the edge in every
  // simulator, so they are used instead of concurrent ones here.
  always_ff @(posedge clk) begin
    if (rst_n && settled) begin
      for (int f = 0; f < FITTERS; f++) begin
        assert (!rx_push[f] || rx_count[f] != 2'(RX_DEPTH))
          else $error("merger: fitter %0d sent an event without a free event slot", f);
        assert (!rx_push[f] || res_data[f][63:62] == KIND_ELECTRON)
          else $error("merger: fitter %0d sent a flit of an unknown type", f);
      end
      assert ($onehot0(rx_answer))
        else $error("merger: two configuration answers in one cycle");
      assert (!result_take || slot_open[result_slot])
        else $error("merger: result for a frame that is not open");
      assert (!local_valid || slot_open[local_slot] || (frame_begin & frame_begin_admit))
        else $error("merger: local event for a frame that is not open");
      assert (!local_valid || local_data[61:56] == begin_frame[5:0])
        else $error("merger: local event of another frame than the classifier's");
      assert (!(frame_begin & frame_begin_admit) || !slot_open[frame_begin_number[0]])
        else $error("merger: frame admitted into an open slot");
      for (int s = 0; s < 2; s++) begin
        assert (!(slot_outstanding[s] == 4'd15 && dispatch & (begin_slot == 1'(s))))
          else $error("merger: outstanding count of slot %0d overflows", s);
        assert (!(slot_outstanding[s] == 4'd0 && result_take && rx_head_last[result_fitter]
                  && result_slot == 1'(s)))
          else $error("merger: result without a dispatched cluster in slot %0d", s);
      end
    end
  end

endmodule
