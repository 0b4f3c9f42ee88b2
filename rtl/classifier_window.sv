// Reads a cluster's window from the stripe buffer, grows the cluster from its first pixel and packs it into flits.
module classifier_window
  import clf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             settled,       // for assertions only
  input  logic             test_enable,   // scan_en or test_mode
  // START
  input  logic             start,
  input  logic             start_pair,        // fetch two pixels only, no fill
  input  logic [7:0]       x_min,
  input  logic [7:0]       x_max,
  input  logic [7:0]       y_min,
  input  logic [7:0]       y_max,
  input  logic [7:0]       x_first,
  input  logic [4:0]       count,           // 3 to 25 for a fit
  output logic             busy,
  output logic             busy_fit,
  // STRIPE BUFFER READ
  output logic [3:0]       stripe_rd_en,
  output logic [3:0][7:0]  stripe_rd_addr,
  input  logic [3:0][31:0] stripe_rd_data,
  // PAIR VALUES
  output logic             pair_valid,        // pulse
  output logic [11:0]      pair_first_value,  // pixel (x_first, y_min)
  output logic [11:0]      pair_second_value,
  // PIXEL FLITS
  output logic             flit_valid,
  output logic [63:0]      flit_data,
  input  logic             flit_ready
);

  localparam int ROWS = FIT_MAX_ROWS;
  localparam int PAIRS = (FIT_MAX_COLUMNS + 1) / 2;   // 13 pairs cover 25 columns from an odd x_min
  localparam int COLUMNS = 2 * PAIRS;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    DRAIN,
    FILL,
    PACK
  } state_t;

  state_t state;

  // CLUSTER GEOMETRY
  // Taken from the record in every idle cycle, so start drives the state alone.
  logic               is_pair;
  logic [6:0]         pair_base;
  logic [3:0]         pair_last;        // pair columns in the window minus one
  logic [2:0]         height_m1;
  logic [2:0]         y_low;            // y_min mod 8 sets bank and half of every row
  logic [3:0][1:0]    row_bank;         // bank of rows k and k + 4
  logic [COLUMNS-1:0] column_mask;
  logic [4:0]         column_low;
  logic [4:0]         seed_column;
  logic [4:0]         entries;          // pixel count of the header
  logic [1:0]         second_column;
  logic               second_row;

  logic [7:0] window_left;
  logic [7:0] span_high;
  logic [4:0] first_offset;
  logic [1:0] second_x;
  logic [1:0] second_offset;

  // Offsets are below 32 inside the window, so the low bits of the difference do.
  assign window_left = {x_min[7:1], 1'b0};
  assign span_high = x_max - window_left;
  assign first_offset = x_first[4:0] - window_left[4:0];
  assign second_x = (x_first == x_min) ? x_max[1:0] : x_min[1:0];
  assign second_offset = second_x - window_left[1:0];

  // Gates of registers with a reset also open while rst_n is low, so that these
  // registers see clock edges in reset as the ungated ones do. A simulation that
  // starts with rst_n already low has no falling edge to reset them otherwise.
  logic geometry_clk;

  clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      ((state == IDLE) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      is_pair <= 1'b0;
      pair_base <= '0;
      pair_last <= '0;
      height_m1 <= '0;
      y_low <= '0;
      row_bank <= '0;
      column_mask <= '0;
      column_low <= '0;
      seed_column <= '0;
      entries <= '0;
      second_column <= '0;
      second_row <= 1'b0;
    end else begin
      is_pair <= start_pair;
      pair_base <= x_min[7:1];
      pair_last <= 4'(x_max[7:1] - x_min[7:1]);
      height_m1 <= 3'(y_max - y_min);
      y_low <= y_min[2:0];
      for (int k = 0; k < 4; k++) begin
        row_bank[k] <= 2'(y_min[1:0] + 2'(k));
      end
      for (int c = 0; c < COLUMNS; c++) begin
        column_mask[c] <= (c >= int'(x_min[0])) && (c <= int'(span_high));
      end
      column_low <= {4'b0, x_min[0]};
      seed_column <= first_offset;
      entries <= count;
      second_column <= second_offset;
      second_row <= (y_max != y_min);
    end
  end

  // FETCH
  // Rows 0 to 3 of every pair column are read first, then rows 4 and 5,
  // so row 0 is read completely within the first pair_last + 1 reads.
  logic [3:0] fetch_pair;
  logic       fetch_phase;
  logic       fetch_last;

  assign fetch_last = (fetch_pair == pair_last) && (fetch_phase || (height_m1 < 3'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pair <= '0;
      fetch_phase <= 1'b0;
    end else if (state == IDLE) begin
      fetch_pair <= '0;
      fetch_phase <= 1'b0;
    end else if (state == FETCH) begin
      if (fetch_pair == pair_last) begin
        fetch_pair <= '0;
        fetch_phase <= 1'b1;
      end else begin
        fetch_pair <= fetch_pair + 4'd1;
      end
    end
  end

  // READ PORTS
  logic       read_tag_valid [3];
  logic       read_tag_phase [3];
  logic [3:0] read_tag_pair [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_rd_en <= '0;
      stripe_rd_addr <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic [2:0] row;
        logic       row_half;
        row = {fetch_phase, 2'(2'(b) - y_low[1:0])};
        row_half = (3'(y_low + row) >= 3'd4);
        stripe_rd_en[b] <= (state == FETCH) && (row <= height_m1);
        stripe_rd_addr[b] <= {row_half, pair_base + 7'(fetch_pair)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        read_tag_valid[i] <= 1'b0;
        read_tag_phase[i] <= 1'b0;
        read_tag_pair[i] <= '0;
      end
    end else begin
      read_tag_valid[0] <= (state == FETCH);
      read_tag_phase[0] <= fetch_phase;
      read_tag_pair[0] <= fetch_pair;
      for (int i = 1; i < 3; i++) begin
        read_tag_valid[i] <= read_tag_valid[i-1];
        read_tag_phase[i] <= read_tag_phase[i-1];
        read_tag_pair[i] <= read_tag_pair[i-1];
      end
    end
  end

  // WINDOW
  // Column c of the window holds x = 2 * pair_base + c. Value registers need no reset
  // because only columns and rows inside the current window are ever used.
  logic [ROWS-1:0][COLUMNS-1:0]       flags;
  logic [ROWS-1:0][COLUMNS-1:0][11:0] values;
  logic [ROWS-1:0][31:0]              row_word;

  // Each bank select register serves rows k and k + 4 only, so no select
  // fans out over the whole window.
  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      row_word[k] = stripe_rd_data[row_bank[k % 4]];
    end
  end

  // One gate for every pair column and pass. It clocks the rows that one read
  // returns, rows 0 to 3 in the first pass and rows 4 and 5 in the second, so the
  // window has 26 gated groups and no load multiplexers.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar pass = 0; pass < 2; pass++) begin : g_pass

      localparam int FIRST = 4 * pass;
      localparam int COUNT = (pass == 0) ? 4 : ROWS - 4;

      logic                        group_clk;
      logic [COUNT-1:0][1:0]       group_flags;
      logic [COUNT-1:0][1:0][11:0] group_values;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read_tag_valid[2] && (read_tag_phase[2] == 1'(pass)) && (read_tag_pair[2] == 4'(p))),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int i = 0; i < COUNT; i++) begin
          group_flags[i] <= {row_word[FIRST+i][STRIPE_FLAG1], row_word[FIRST+i][STRIPE_FLAG0]};
          group_values[i] <= {row_word[FIRST+i][23:12], row_word[FIRST+i][11:0]};
        end
      end

      for (genvar i = 0; i < COUNT; i++) begin : g_row
        assign flags[FIRST+i][2*p+1:2*p] = group_flags[i];
        assign values[FIRST+i][2*p+1:2*p] = group_values[i];
      end

    end
  end

  // FLOOD FILL
  // One step of 8-connected growth a cycle, limited to the flagged pixels of the window.
  logic [ROWS-1:0][COLUMNS-1:0] region;
  logic [ROWS-1:0][COLUMNS-1:0] region_grown;
  logic [ROWS-1:0][COLUMNS-1:0] allowed;
  logic                         region_changed;

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        logic near;
        near = 1'b0;
        for (int dk = -1; dk <= 1; dk++) begin
          for (int dc = -1; dc <= 1; dc++) begin
            if ((k + dk >= 0) && (k + dk < ROWS) && (c + dc >= 0) && (c + dc < COLUMNS)) begin
              near = near | region[k+dk][c+dc];
            end
          end
        end
        allowed[k][c] = flags[k][c] && column_mask[c] && (3'(k) <= height_m1);
        region_grown[k][c] = region[k][c] | (near & allowed[k][c]);
      end
    end
  end

  assign region_changed = (region_grown != region);

  // PACK
  // Members leave in raster order, one entry a cycle; two entries make a flit.
  // The column of the member being sent is held in a register beside the rest of
  // its row, so the value select starts from flops instead of the lowest-member search.
  logic [2:0]         pack_row;
  logic               pick_valid;       // pick_column holds a member
  logic [4:0]         pick_column;
  logic [COLUMNS-1:0] row_rest;         // members of the row after the picked one
  logic [COLUMNS-1:0] row_source;
  logic [COLUMNS-1:0] next_row_mask;
  logic               row_more;
  logic               row_next;
  logic [11:0]        pick_value;
  logic               skip_row;
  logic [4:0]         entry_index;
  logic               entry_last;
  logic               entry_high;
  logic [31:0]        entry;
  logic [31:0]        entry_low;
  logic               entry_take;

  function automatic logic [4:0] lowest_column(input logic [COLUMNS-1:0] mask);
    lowest_column = '0;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      if (mask[c]) begin
        lowest_column = 5'(c);
      end
    end
  endfunction

  assign row_more = (row_rest != '0);
  assign skip_row = !pick_valid && (pack_row < height_m1);
  assign row_next = (state == FILL) || skip_row || (!row_more && (pack_row < height_m1));

  always_comb begin
    next_row_mask = '0;
    for (int k = 0; k < ROWS; k++) begin
      if (pack_row + 3'd1 == 3'(k)) begin
        next_row_mask = region[k];
      end
    end
  end

  assign row_source = (state == FILL) ? region[0] : next_row_mask;

  always_comb begin
    logic [COLUMNS-1:0][11:0] row_values;
    row_values = '0;
    pick_value = '0;
    for (int k = 0; k < ROWS; k++) begin
      if (pack_row == 3'(k)) begin
        row_values = values[k];
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      if (pick_column == 5'(c)) begin
        pick_value = row_values[c];
      end
    end
  end

  // The pick loads in every fill cycle, so it holds row 0 of the final region
  // when the pack starts.
  logic pick_clk;

  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      ((state == FILL) || ((state == PACK) && (skip_row || entry_take)) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_column <= '0;
      row_rest <= '0;
    end else if (row_next) begin
      pick_valid <= (row_source != '0);
      pick_column <= lowest_column(row_source);
      row_rest <= row_source & (row_source - COLUMNS'(1));
    end else begin
      pick_valid <= row_more;
      pick_column <= lowest_column(row_rest);
      row_rest <= row_rest & (row_rest - COLUMNS'(1));
    end
  end

  // An empty row leaves a pad entry: valid 0, value 0.
  always_comb begin
    entry = '0;
    if (pick_valid) begin
      entry[31] = 1'b1;
      entry[28:24] = pick_column - column_low;
      entry[22:20] = pack_row;
      entry[11:0] = pick_value;
    end
  end

  assign entry_last = (entry_index == entries - 5'd1);
  assign entry_high = entry_index[0];
  assign flit_valid = (state == PACK) && !skip_row && (entry_high || entry_last);
  assign entry_take = (state == PACK) && !skip_row && (flit_ready || !(entry_high || entry_last));

  // The flit type takes bits 63:62, so the upper entry keeps its bits 29:0 only.
  always_comb begin
    if (entry_high) begin
      flit_data = {FLIT_PIXELS, entry[29:0], entry_low};
    end else begin
      flit_data = {FLIT_PIXELS, 30'b0, entry};
    end
  end

  logic entry_low_clk;

  clock_gate u_entry_low_gate (
    .clk         (clk),
    .enable      (entry_take && !entry_high),
    .test_enable (test_enable),
    .gated_clk   (entry_low_clk)
  );

  always_ff @(posedge entry_low_clk) begin
    entry_low <= entry;
  end

  // STATE
  logic drained;

  assign drained = !read_tag_valid[0] && !read_tag_valid[1] && !read_tag_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pack_row <= '0;
      entry_index <= '0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (fetch_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            if (is_pair) begin
              state <= IDLE;
              pair_valid <= 1'b1;
            end else begin
              state <= FILL;
            end
          end
        end
        FILL: begin
          if (!region_changed) begin
            state <= PACK;
            pack_row <= '0;
            entry_index <= '0;
          end
        end
        PACK: begin
          if (skip_row) begin
            pack_row <= pack_row + 3'd1;
          end else if (entry_take) begin
            entry_index <= entry_index + 5'd1;
            if (!row_more && (pack_row < height_m1)) begin
              pack_row <= pack_row + 3'd1;
            end
            if (entry_last) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic region_clk;
  logic pair_values_clk;

  clock_gate u_region_gate (
    .clk         (clk),
    .enable      ((state == FILL) || ((state == DRAIN) && drained && !is_pair) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (region_clk)
  );

  clock_gate u_pair_values_gate (
    .clk         (clk),
    .enable      (((state == DRAIN) && drained && is_pair) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pair_values_clk)
  );

  always_ff @(posedge region_clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= '0;
    end else if (state == FILL) begin
      region <= region_grown;
    end else begin
      region <= '0;
      region[0][seed_column] <= 1'b1;
    end
  end

  always_ff @(posedge pair_values_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_first_value <= '0;
      pair_second_value <= '0;
    end else begin
      pair_first_value <= values[0][seed_column[1:0]];
      pair_second_value <= values[second_row][second_column];
    end
  end

  assign busy = (state != IDLE);
  assign busy_fit = busy && !is_pair;

  // CHECKS
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !settled) start |-> (state == IDLE));
  fit_fits_window: assert property (@(posedge clk) disable iff (!rst_n || !settled) start && !start_pair |-> (y_max - y_min <= 8'(FIT_MAX_ROWS - 1)) && (x_max - x_min <= 8'(FIT_MAX_COLUMNS - 1)));

endmodule
