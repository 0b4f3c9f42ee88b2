// Frame-end records, frame flags and the closed-cluster FIFO of the labeler.
module labeler_close
  import clf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          settled,  // for assertions only
  input  logic          test_enable,    // scan_en or test_mode
  // PAIR IN STAGE X
  input  logic          x_valid,
  input  logic          x_first,
  input  logic          x_cut,
  input  logic          x_row_last,
  input  logic          x_frame_last,
  input  logic          x_miss,
  input  logic          x_long,         // pairs past the frame's end seen, aligned to stage X
  // CLOSE READ
  input  logic          close_any,
  input  logic          close_inflight,
  output logic          close_allow,
  output logic          close_restrict,
  output logic [CLOSE_TAG_BITS-1:0] close_tag,
  output logic [CLOSE_TAG_BITS-1:0] x_tag,  // close tag of the frame in stage X
  // CLOSED RECORD FROM STAGE F
  input  logic          record_valid,
  input  logic [7:0]    record_x_min,
  input  logic [7:0]    record_x_max,
  input  logic [7:0]    record_y_min,
  input  logic [7:0]    record_y_max,
  input  logic [17:0]   record_charge,
  input  logic [5:0]    record_count,
  input  logic [7:0]    record_x_first,
  // CLOSED CLUSTERS
  output logic          close_valid,
  input  logic          close_ready,
  output close_record_t close_data,
  output logic          close_lost
);

  localparam int DEPTH = 16;
  localparam int HOLD_CYCLES = 128;      // a normal frame end waits this long for a late pair
  localparam int CLOSE_WAIT = 4;         // cycles after a row end before the next close read

  // FRAME IN STAGE X
  logic        frame_started;
  logic [15:0] frame;
  logic        label_flag;
  logic        incomplete_flag;

  // FRAME-END QUEUE
  // Entry 0 is the oldest. A label closes at the earliest at its frame's second
  // row end, so frames that end before it have no close, and a run of them with
  // equal flags shares one entry.
  localparam int END_DEPTH = FRAME_END_DEPTH;

  typedef struct packed {
    logic        valid;
    logic        released;               // no pair of the frame can still come
    logic        closes;                 // two row ends passed, so closes may be pending
    logic [CLOSE_TAG_BITS-1:0] tag;
    logic [7:0]  repeats;                // further frames of the run
    logic        short_frame;
    logic        long_frame;
    logic        label_miss;
    logic        incomplete;
  } frame_end_t;

  frame_end_t [END_DEPTH-1:0] ends;
  frame_end_t [END_DEPTH-1:0] ends_next;
  logic [6:0]       hold_count;
  logic [2:0]       close_wait;
  logic [1:0]       row_ends;

  // FIFO
  // The frame number is not stored: records leave in frame order and every
  // frame ends with exactly one frame-end record, so a count of those gives it.
  typedef struct packed {
    logic        frame_end;
    logic [7:0]  x_min;                  // {short, long, label, incomplete} in a frame-end entry
    logic [7:0]  x_max;
    logic [7:0]  y_min;
    logic [7:0]  y_max;
    logic [17:0] charge;
    logic [5:0]  count;
    logic [7:0]  x_first;
  } entry_t;

  entry_t [DEPTH-1:0] fifo;
  logic [15:0] out_frame;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;

  // CLOSE CONTROL
  // A run at the head has no closes, so no label may be read for it.
  assign close_restrict = ends[0].valid;
  assign close_tag = ends[0].tag;
  assign close_allow = close_any & close_wait == 3'd0 & ~(ends[0].valid & ~ends[0].closes);

  // FIFO WRITE SELECTION
  logic          pop;
  logic          record_push;
  logic          record_drop;
  logic          end_push;
  entry_t        record;
  entry_t        end_record;
  entry_t        head;

  assign pop = close_valid & close_ready;
  assign record_push = record_valid & count < 5'(DEPTH - 1);
  assign record_drop = record_valid & ~record_push;
  assign end_push = ends[0].valid & ends[0].released & (~ends[0].closes | (~close_any & ~close_inflight))
                    & ~record_valid & count < 5'(DEPTH);

  always_comb begin
    record.frame_end = 1'b0;
    record.x_min = record_x_min;
    record.x_max = record_x_max;
    record.y_min = record_y_min;
    record.y_max = record_y_max;
    record.charge = record_charge;
    record.count = record_count;
    record.x_first = record_x_first;
  end

  always_comb begin
    end_record = '0;
    end_record.frame_end = 1'b1;
    end_record.x_min = {4'd0, ends[0].short_frame, ends[0].long_frame, ends[0].label_miss, ends[0].incomplete};
  end

  // FIFO STORAGE
  // One gate an entry, opened by a push at the write pointer. Every entry
  // takes the same word, so an entry has no multiplexer of its own.
  entry_t push_word;

  assign push_word = record_push ? record : end_record;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry

    logic   entry_clk;
    entry_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((record_push | end_push) & (write_pointer == 4'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_word;
    end

    assign fifo[e] = entry;

  end

  // Gates of registers with a reset also open while rst_n is low, so that these
  // registers see clock edges in reset as the others do.
  logic out_frame_clk;

  clock_gate u_out_frame_gate (
    .clk         (clk),
    .enable      ((pop & head.frame_end) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_frame_clk)
  );

  always_ff @(posedge out_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_frame <= 16'd0;
    end else begin
      out_frame <= out_frame + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      close_lost <= 1'b0;
    end else begin
      if (record_push || end_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, record_push | end_push} - {4'd0, pop};
      close_lost <= record_drop;
    end
  end

  assign close_valid = count != 5'd0;
  assign head = fifo[read_pointer];

  always_comb begin
    close_data = '0;
    close_data.frame_end = head.frame_end;
    close_data.frame = out_frame;
    if (head.frame_end) begin
      close_data.short_frame = head.x_min[3];
      close_data.long_frame = head.x_min[2];
      close_data.label_miss = head.x_min[1];
      close_data.incomplete = head.x_min[0];
    end else begin
      close_data.x_min = head.x_min;
      close_data.x_max = head.x_max;
      close_data.y_min = head.y_min;
      close_data.y_max = head.y_max;
      close_data.charge = head.charge;
      close_data.count = head.count;
      close_data.x_first = head.x_first;
    end
  end

  // FRAME FLAGS
  logic end_create;
  logic end_create_short;
  logic end_release;

  assign end_create = x_valid & ((x_first & x_cut) | x_frame_last);
  assign end_create_short = x_first & x_cut;
  assign end_release = (x_valid & x_first & ~x_cut) | hold_count == 7'd1;

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((x_valid & x_first) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      frame <= 16'd0;
    end else begin
      frame_started <= 1'b1;
      frame <= frame_started ? frame + 16'd1 : 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ends <= 2'd0;
    end else if (x_valid && x_first) begin
      row_ends <= 2'd0;
    end else if (x_valid && x_row_last && row_ends != 2'd2) begin
      row_ends <= row_ends + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_flag <= 1'b0;
      incomplete_flag <= 1'b0;
    end else begin
      if (end_create || (x_valid && x_first)) begin
        label_flag <= x_valid & x_miss & ~x_frame_last;
        incomplete_flag <= 1'b0;
      end else begin
        if (x_valid && x_miss) begin
          label_flag <= 1'b1;
        end
        if (record_drop && !ends[0].valid) begin
          incomplete_flag <= 1'b1;
        end
      end
    end
  end

  // HOLD AND CLOSE WAIT
  // Close reads wait after a row end until the row-end flush is in the write history.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 7'd0;
      close_wait <= 3'd0;
    end else begin
      if (x_valid && x_frame_last) begin
        hold_count <= 7'(HOLD_CYCLES - 1);
      end else if (end_release) begin
        hold_count <= 7'd0;
      end else if (hold_count != 7'd0) begin
        hold_count <= hold_count - 7'd1;
      end
      if (x_valid && x_row_last) begin
        close_wait <= 3'(CLOSE_WAIT);
      end else if (close_wait != 3'd0) begin
        close_wait <= close_wait - 3'd1;
      end
    end
  end

  // END QUEUE
  frame_end_t created;
  logic       created_placed;

  always_comb begin
    created = '0;
    created.valid = 1'b1;
    created.released = end_create_short;
    created.closes = row_ends == 2'd2;
    created.tag = x_tag;
    created.short_frame = end_create_short;
    created.long_frame = 1'b0;
    created.label_miss = label_flag | (x_miss & x_frame_last);
    created.incomplete = incomplete_flag | (record_drop & ~ends[0].valid);
  end

  // CLOSE TAG
  // Only a frame with closes takes a new tag, so the frames that can hold
  // CLOSING labels at once, those queued and the frame in stage X, differ in tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_tag <= '0;
    end else if (end_create && created.closes) begin
      x_tag <= x_tag + 1'b1;
    end
  end

  always_comb begin
    logic       tail_found;
    logic [2:0] tail;
    ends_next = ends;
    for (int i = 0; i < END_DEPTH; i++) begin
      if (ends[i].valid && !ends[i].released) begin
        ends_next[i].long_frame = ends[i].long_frame | x_long;
        ends_next[i].released = end_release;
      end
    end
    if (record_drop && ends[0].valid) begin
      ends_next[0].incomplete = 1'b1;
    end
    if (end_push) begin
      if (ends[0].repeats != 8'd0) begin
        ends_next[0].repeats = ends[0].repeats - 8'd1;
      end else begin
        for (int i = 0; i < END_DEPTH - 1; i++) begin
          ends_next[i] = ends_next[i + 1];
        end
        ends_next[END_DEPTH - 1] = '0;
      end
    end

    // A frame without closes joins the run at the tail when its flags match.
    tail_found = 1'b0;
    tail = '0;
    for (int i = 0; i < END_DEPTH; i++) begin
      if (ends_next[i].valid) begin
        tail_found = 1'b1;
        tail = 3'(i);
      end
    end
    created_placed = 1'b0;
    if (end_create) begin
      if (!tail_found) begin
        ends_next[0] = created;
        created_placed = 1'b1;
      end else if (!ends_next[tail].closes && ends_next[tail].released && !created.closes
                   && ends_next[tail].short_frame == created.short_frame
                   && ends_next[tail].long_frame == created.long_frame
                   && ends_next[tail].label_miss == created.label_miss
                   && ends_next[tail].incomplete == created.incomplete
                   && ends_next[tail].repeats != 8'hFF) begin
        ends_next[tail].repeats = ends_next[tail].repeats + 8'd1;
        created_placed = 1'b1;
      end else if (tail != 3'(END_DEPTH - 1)) begin
        ends_next[tail + 3'd1] = created;
        created_placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ends <= '0;
    end else begin
      ends <= ends_next;
    end
  end

  // CHECKS
  end_queue_bound: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    end_create |-> created_placed)
    else $error("labeler: a frame ended with no room in the frame-end queue");

  for (genvar e = 0; e < END_DEPTH; e++) begin : g_tag_check
    tag_unique: assert property (@(posedge clk) disable iff (!rst_n || !settled)
      ends[e].valid && ends[e].closes |-> ends[e].tag != x_tag)
      else $error("labeler: close tag %0d of the frame in stage X is still queued", x_tag);
  end

  run_without_closes: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    ends[0].valid && !ends[0].closes |-> !record_valid && !close_inflight)
    else $error("labeler: a close record arrived while a run without closes waits");

endmodule
