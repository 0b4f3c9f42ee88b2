// Fetch stage that turns the pixel list and table lookups into pixel terms for the array.
module fit_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,  // for assertions only
  input  logic        mem_enable,

  // pass over one cluster
  input  logic        pass_start,
  input  logic [8:0]  pass_base,
  input  logic [4:0]  pass_count,
  input  logic signed [10:0] spot_x [2],
  input  logic signed [10:0] spot_y [2],

  // cluster buffer read port
  output logic        pixel_read,
  output logic [8:0]  pixel_addr,
  input  logic        pixel_valid,
  input  logic [19:0] pixel_data,

  // table access from the link
  input  logic        config_valid,
  input  logic        config_read,
  input  logic        config_table,
  input  logic [8:0]  config_index,
  input  logic [7:0]  config_tag,
  input  logic [31:0] config_wdata,
  output logic        config_ready,
  output logic        answer_valid,
  output logic [7:0]  answer_tag,
  output logic [31:0] answer_data,
  input  logic        answer_ready,

  // lookups to the array: {last, row, value, P1, S1, P2, S2}
  input  logic        term_pop,
  output logic        term_valid,
  output logic [77:0] term_data
);

  localparam int TERM_DEPTH = 4;      // table read latency plus one
  localparam int PIXEL_DEPTH = 4;

  // PIXEL READ
  // One cluster-buffer read every other cycle, limited by the room left in the pixel queue.
  logic [4:0] read_count;
  logic [8:0] read_addr;
  logic       read_last;
  logic [1:0] pixels_in_flight;
  logic [2:0] pixel_queue_count;
  logic       pixel_pop;
  logic       pixel_empty;
  logic       pixel_full;
  logic [20:0] pixel_head;            // {last, dx, dy, value}
  logic        read_pending;          // the read issued last cycle

  assign pixel_read = (read_count != 5'd0) && !read_pending
                      && (3'(pixels_in_flight) + pixel_queue_count < 3'(PIXEL_DEPTH));
  assign pixel_addr = read_addr;

  logic [2:0] read_flags;              // last flag of each read in flight

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_addr <= '0;
      read_pending <= 1'b0;
      pixels_in_flight <= '0;
      read_flags <= '0;
    end else begin
      read_pending <= pixel_read;
      read_flags <= {read_flags[1:0], pixel_read && (read_count == 5'd1)};
      if (pass_start) begin
        read_count <= pass_count;
        read_addr <= pass_base;
      end else if (pixel_read) begin
        read_count <= read_count - 1'b1;
        read_addr <= read_addr + 1'b1;
      end
      pixels_in_flight <= pixels_in_flight + 2'(pixel_read) - 2'(pixel_valid);
    end
  end

  assign read_last = read_flags[2];

  link_rx_fifo #(
    .WIDTH (21),
    .DEPTH (PIXEL_DEPTH)
  ) u_pixels (
    .clk       (clk),
    .rst_n     (rst_n),
    .settled   (settled),
    .push      (pixel_valid),
    .push_data ({read_last, pixel_data}),
    .pop       (pixel_pop),
    .pop_data  (pixel_head),
    .empty     (pixel_empty),
    .full      (pixel_full)
  );

  // Occupancy is tracked here as well, because the read decision needs it a cycle early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_queue_count <= '0;
    end else begin
      pixel_queue_count <= pixel_queue_count + 3'(pixel_valid) - 3'(pixel_pop);
    end
  end

  // LOOKUP SEQUENCE
  // Each pixel takes an x lookup per spot, and a new row first takes a y lookup per spot.
  // P and S share the index, so both tables are read in the same cycle.
  logic       head_last;
  logic [4:0] head_dx;
  logic [2:0] head_dy;
  logic [11:0] head_value;
  logic       row_known;
  logic [2:0] row_dy;
  logic       need_row;
  logic       step_row;               // issuing the y lookups
  logic       step_spot;              // second spot of the pair
  logic       issue;
  logic       config_issue;
  logic [2:0] terms_in_flight;
  logic [2:0] term_count;
  logic       entry_room;

  assign {head_last, head_dx, head_dy, head_value} = pixel_head;
  assign need_row = !row_known || (row_dy != head_dy);
  assign step_row = need_row;
  assign entry_room = (terms_in_flight + term_count) < 3'(TERM_DEPTH);

  // A lookup pair starts only with room for its entry, and config takes the slot first.
  assign issue = !pixel_empty && !config_issue && (step_spot || entry_room);
  assign pixel_pop = issue && !step_row && step_spot;

  logic signed [11:0] coordinate;
  logic signed [11:0] spot;
  logic signed [11:0] index;
  logic               in_range;

  assign coordinate = step_row ? {4'd0, head_dy, 5'd0} : {2'd0, head_dx, 5'd0};
  assign spot = step_row ? 12'(spot_y[step_spot]) : 12'(spot_x[step_spot]);
  assign index = coordinate - spot + 12'sd256;
  assign in_range = (index >= 12'sd0) && (index <= 12'sd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_spot <= 1'b0;
      row_known <= 1'b0;
      row_dy <= '0;
    end else begin
      if (pass_start) begin
        row_known <= 1'b0;
      end else if (issue && step_row && step_spot) begin
        row_known <= 1'b1;
        row_dy <= head_dy;
      end
      if (issue) begin
        step_spot <= !step_spot;
      end
    end
  end

  // CONFIGURATION
  // One table access at a time, accepted only with room for its answer.
  logic config_busy;

  assign config_issue = config_valid && !config_busy && answer_ready;
  assign config_ready = config_issue;

  // TABLES
  logic        profile_request;
  logic        slope_request;
  logic        table_write;
  logic [8:0]  table_addr;
  logic        profile_valid;
  logic        slope_valid;
  logic [31:0] profile_data;
  logic [31:0] slope_data;

  assign table_write = config_issue && !config_read;
  assign table_addr = config_issue ? config_index : index[8:0];
  assign profile_request = config_issue ? !config_table : (issue && in_range);
  assign slope_request = config_issue ? config_table : (issue && in_range);

  fit_fetch_table u_profile (
    .clk        (clk),
    .rst_n      (rst_n),
    .settled    (settled),
    .mem_enable (mem_enable),
    .request    (profile_request),
    .write      (table_write),
    .addr       (table_addr),
    .wdata      (config_wdata),
    .data_valid (profile_valid),
    .data       (profile_data)
  );

  fit_fetch_table u_slope (
    .clk        (clk),
    .rst_n      (rst_n),
    .settled    (settled),
    .mem_enable (mem_enable),
    .request    (slope_request),
    .write      (table_write),
    .addr       (table_addr),
    .wdata      (config_wdata),
    .data_valid (slope_valid),
    .data       (slope_data)
  );

  // RETURN PIPELINE
  // Tags follow each table access for the three cycles of the read.
  typedef struct packed {
    logic        lookup;
    logic        answer;
    logic        read;
    logic        table_select;
    logic [7:0]  tag;
    logic        zero;
    logic        row;
    logic        spot;
    logic        last;
    logic [11:0] value;
  } tag_t;

  tag_t issued;
  tag_t returning [3];

  always_comb begin
    issued = '0;
    if (config_issue) begin
      issued.answer = 1'b1;
      issued.read = config_read;
      issued.table_select = config_table;
      issued.tag = config_tag;
    end else if (issue) begin
      issued.lookup = 1'b1;
      issued.zero = !in_range;
      issued.row = step_row;
      issued.spot = step_spot;
      issued.last = head_last;
      issued.value = head_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning[0] <= '0;
      returning[1] <= '0;
      returning[2] <= '0;
      config_busy <= 1'b0;
    end else begin
      returning[0] <= issued;
      returning[1] <= returning[0];
      returning[2] <= returning[1];
      if (config_issue) begin
        config_busy <= 1'b1;
      end else if (returning[2].answer) begin
        config_busy <= 1'b0;
      end
    end
  end

  tag_t back;
  assign back = returning[2];

  // ANSWERS
  assign answer_valid = back.answer;
  assign answer_tag = back.tag;
  assign answer_data = !back.read ? 32'd0 : (back.table_select ? slope_data : profile_data);

  // ENTRY ASSEMBLY
  logic [15:0] profile_word;
  logic [15:0] slope_word;
  logic [31:0] first_half;
  logic        term_push;

  assign profile_word = back.zero ? 16'd0 : profile_data[15:0];
  assign slope_word = back.zero ? 16'd0 : slope_data[15:0];
  assign term_push = back.lookup && back.spot;

  always_ff @(posedge clk) begin
    if (back.lookup && !back.spot) begin
      first_half <= {profile_word, slope_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms_in_flight <= '0;
      term_count <= '0;
    end else begin
      terms_in_flight <= terms_in_flight + 3'(issue && !step_spot) - 3'(term_push);
      term_count <= term_count + 3'(term_push) - 3'(term_pop);
    end
  end

  logic term_empty;
  logic term_full;

  link_rx_fifo #(
    .WIDTH (78),
    .DEPTH (TERM_DEPTH)
  ) u_terms (
    .clk       (clk),
    .rst_n     (rst_n),
    .settled   (settled),
    .push      (term_push),
    .push_data ({back.last && !back.row, back.row, back.value, first_half, profile_word, slope_word}),
    .pop       (term_pop),
    .pop_data  (term_data),
    .empty     (term_empty),
    .full      (term_full)
  );

  assign term_valid = !term_empty;

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  table_data_expected: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    (profile_valid || slope_valid) |-> (back.lookup && !back.zero) || (back.answer && back.read));
  term_room: assert property (@(posedge clk) disable iff (!rst_n || !settled) term_push |-> !term_full || term_pop);
  pixel_room: assert property (@(posedge clk) disable iff (!rst_n || !settled) pixel_valid |-> !pixel_full || pixel_pop);
  /* verilator lint_on SYNCASYNCNET */

endmodule
