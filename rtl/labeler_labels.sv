// Label state table, free label choice and close candidate of the labeler.
module labeler_labels
  import clf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       settled,  // for assertions only
  input  logic       test_enable,      // scan_en or test_mode
  // PAIR IN STAGE X
  input  logic       x_valid,
  input  logic       x_join,
  input  logic [7:0] x_root,
  input  logic       x_new,
  input  logic       x_merge,
  input  logic [7:0] x_absorbed,
  input  logic       x_row_last,
  input  logic       x_frame_last,
  input  logic       x_cut,            // first pair of a frame that cut the previous one short
  input  logic [CLOSE_TAG_BITS-1:0] x_tag,   // close tag of the pair's frame
  // NEW LABEL
  input  logic       next_taken,
  output logic       next_valid,
  output logic [7:0] next_label,
  // EQUIVALENCE TABLE
  output logic [255:0] label_root,   // ROOT or CLOSING
  // CLOSE
  input  logic       close_restrict,   // serve only closes of close_tag
  input  logic [CLOSE_TAG_BITS-1:0] close_tag,
  output logic       close_any,
  output logic [7:0] close_pick,
  input  logic       close_take
);

  typedef enum logic [2:0] {
    FREE = 3'd0,
    ROOT = 3'd1,
    ABSORBED = 3'd2,
    ABSORBED_OLD = 3'd3,
    CLOSING = 3'd4
  } label_state_t;

  label_state_t [255:0] state;
  logic [255:0] touched;
  logic [255:0][CLOSE_TAG_BITS-1:0] tag;  // frame of a CLOSING label

  // LOWEST SET BIT
  // A balanced tree of 2:1 choices, eight levels deep, rather than a chain
  // of 256.
  function automatic logic [8:0] lowest_set(input logic [255:0] vector);
    logic [255:0]      found;
    logic [255:0][7:0] index;
    found = vector;
    index = '0;
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1] | 8'(1 << level);
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // STATE UPDATE
  // Order within a cycle: cut, the pair itself, row end, close.
  label_state_t [255:0] state_next;
  logic [255:0] touched_next;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      state_next[i] = state[i];
      touched_next[i] = touched[i];

      if (x_valid && x_cut) begin
        if (state[i] != CLOSING) begin
          state_next[i] = FREE;
        end
        touched_next[i] = 1'b0;
      end

      if (x_valid && x_join && x_root == 8'(i)) begin
        if (x_new) begin
          state_next[i] = ROOT;
        end
        touched_next[i] = 1'b1;
      end
      if (x_valid && x_merge && x_absorbed == 8'(i)) begin
        state_next[i] = ABSORBED;
      end

      if (x_valid && x_row_last) begin
        if (x_frame_last) begin
          if (state_next[i] == ROOT) begin
            state_next[i] = CLOSING;
          end else if (state_next[i] != CLOSING) begin
            state_next[i] = FREE;
          end
        end else begin
          if (state_next[i] == ROOT && !touched_next[i]) begin
            state_next[i] = CLOSING;
          end else if (state_next[i] == ABSORBED_OLD) begin
            state_next[i] = FREE;
          end else if (state_next[i] == ABSORBED) begin
            state_next[i] = ABSORBED_OLD;
          end
        end
        touched_next[i] = 1'b0;
      end

      if (close_take && close_pick == 8'(i)) begin
        state_next[i] = FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        state[i] <= FREE;
      end
      touched <= '0;
    end else begin
      state <= state_next;
      touched <= touched_next;
    end
  end

  // CLOSE TAGS
  // A label becomes CLOSING only at a row end, so its tag is taken at every
  // row end until then and held while it is CLOSING. One gate a label.
  for (genvar i = 0; i < 256; i++) begin : g_tag

    logic tag_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (x_valid & x_row_last & (state[i] != CLOSING)),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag[i] <= x_tag;
    end

  end

  // ROOTS FOR THE EQUIVALENCE TABLE
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      label_root[i] = state[i] == ROOT || state[i] == CLOSING;
    end
  end

  // FREE LABEL CHOICE
  // The label allocated in the cycle before is still FREE here, so it is left out.
  logic [255:0] free_vector;
  logic         free_found;
  logic [7:0]   free_first;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      free_vector[i] = state[i] == FREE;
    end
    if (next_valid) begin
      free_vector[next_label] = 1'b0;
    end
    if (x_valid && x_new) begin
      free_vector[x_root] = 1'b0;
    end
  end

  assign {free_found, free_first} = lowest_set(free_vector);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_label <= 8'd0;
    end else if (!next_valid || next_taken) begin
      next_valid <= free_found;
      next_label <= free_first;
    end
  end

  // CLOSE CANDIDATE
  logic [255:0] close_vector;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      close_vector[i] = state[i] == CLOSING && (!close_restrict || tag[i] == close_tag);
    end
  end

  assign {close_any, close_pick} = lowest_set(close_vector);

  // CHECKS
  merge_of_root: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    x_valid && x_merge |-> state[x_absorbed] == ROOT)
    else $error("labeler: merge absorbs label %0d, which is not a root", x_absorbed);

  allocation_of_free: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    x_valid && x_new |-> state[x_root] == FREE)
    else $error("labeler: label %0d allocated while in use", x_root);

endmodule
