// Cluster records of the labeler: delta, SRAM reads and writes, folding and close reads.
module labeler_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,  // for assertions only
  input  logic        test_enable,  // scan_en or test_mode
  input  logic        mem_enable,
  // PAIR IN STAGE X
  input  logic        x_valid,
  input  logic        x_join0,
  input  logic        x_join1,
  input  logic [7:0]  x_root,
  input  logic        x_new,
  input  logic        x_merge,
  input  logic [7:0]  x_absorbed,
  input  logic        x_row_last,
  input  logic        x_drop,           // first pair of a frame that cut the previous one short
  input  logic [7:0]  x_row,
  input  logic [6:0]  x_pair,
  input  logic [11:0] x_value0,
  input  logic [11:0] x_value1,
  // CLOSE READ
  input  logic        close_allow,      // a close candidate may be read this cycle
  input  logic [7:0]  close_pick,
  output logic        close_take,
  output logic        close_inflight,
  // CLOSED RECORD, stage F
  output logic        record_valid,
  output logic [7:0]  record_x_min,
  output logic [7:0]  record_x_max,
  output logic [7:0]  record_y_min,
  output logic [7:0]  record_y_max,
  output logic [17:0] record_charge,
  output logic [5:0]  record_count,
  output logic [7:0]  record_x_first
);

  // Box word in the upper half, charge word in the lower half.
  typedef struct packed {
    logic [7:0]  x_min;
    logic [7:0]  x_max;
    logic [7:0]  y_min;
    logic [7:0]  y_max;
    logic [17:0] charge;
    logic [5:0]  count;
    logic [7:0]  x_first;
  } record_t;

  localparam record_t EMPTY = '{x_min: 8'hFF, x_max: 8'h00, y_min: 8'hFF, y_max: 8'h00,
                                charge: 18'd0, count: 6'd0, x_first: 8'hFF};
  localparam int HISTORY = 6;
  localparam int UNWRITTEN = 3;          // unwritten entries stay within the newest three

  // FOLDING
  // All three comparisons of a minimum are made at once. The smallest
  // {y_min, x_first} key gives y_min and the x of the first pixel together.
  function automatic logic [15:0] minimum3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic ab;
    logic ac;
    logic bc;
    ab = a <= b;
    ac = a <= c;
    bc = b <= c;
    return (ab && ac) ? a : bc ? b : c;
  endfunction

  function automatic logic [7:0] maximum3(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic ab;
    logic ac;
    logic bc;
    ab = a >= b;
    ac = a >= c;
    bc = b >= c;
    return (ab && ac) ? a : bc ? b : c;
  endfunction

  function automatic record_t fold3(input record_t a, input record_t b, input record_t c);
    record_t     result;
    logic [19:0] charge;
    logic [7:0]  count;
    logic [15:0] first;
    charge = {2'b0, a.charge} + {2'b0, b.charge} + {2'b0, c.charge};
    count = {2'b0, a.count} + {2'b0, b.count} + {2'b0, c.count};
    first = minimum3({a.y_min, a.x_first}, {b.y_min, b.x_first}, {c.y_min, c.x_first});
    result.x_min = minimum3({8'd0, a.x_min}, {8'd0, b.x_min}, {8'd0, c.x_min})[7:0];
    result.x_max = maximum3(a.x_max, b.x_max, c.x_max);
    result.y_min = first[15:8];
    result.y_max = maximum3(a.y_max, b.y_max, c.y_max);
    result.charge = (charge > 20'h3FFFF) ? 18'h3FFFF : charge[17:0];
    result.count = (count > 8'd63) ? 6'd63 : count[5:0];
    result.x_first = first[7:0];
    return result;
  endfunction

  function automatic record_t fold2(input record_t a, input record_t b);
    record_t     result;
    logic [18:0] charge;
    logic [6:0]  count;
    charge = {1'b0, a.charge} + {1'b0, b.charge};
    count = {1'b0, a.count} + {1'b0, b.count};
    result.x_min = (a.x_min <= b.x_min) ? a.x_min : b.x_min;
    result.x_max = (a.x_max >= b.x_max) ? a.x_max : b.x_max;
    {result.y_min, result.x_first} = ({a.y_min, a.x_first} <= {b.y_min, b.x_first}) ? {a.y_min, a.x_first}
                                                                                      : {b.y_min, b.x_first};
    result.y_max = (a.y_max >= b.y_max) ? a.y_max : b.y_max;
    result.charge = charge[18] ? 18'h3FFFF : charge[17:0];
    result.count = count[6] ? 6'd63 : count[5:0];
    return result;
  endfunction

  // DELTA AT STAGE X
  logic       delta_valid;
  logic [7:0] delta_root;
  logic       delta_fresh;               // new label, its SRAM word is stale
  logic       flush_due;                 // the previous pair in X ended a row

  logic       joined;
  logic       drop;
  logic       root_change;
  logic       flush;
  logic       flush_read;
  logic       absorb_flushed;            // the merge absorbs the root being flushed
  logic       absorb_read;
  logic       flush_write;
  logic       start_delta;

  assign joined = x_valid & (x_join0 | x_join1);
  assign drop = x_valid & x_drop;
  assign root_change = joined & (x_new | x_root != delta_root);
  assign flush = delta_valid & ~drop & (flush_due | root_change);
  assign flush_read = flush & ~delta_fresh;
  assign absorb_flushed = x_valid & x_merge & flush & x_absorbed == delta_root;
  assign absorb_read = x_valid & x_merge & ~absorb_flushed;
  assign flush_write = flush & ~absorb_flushed;
  assign start_delta = joined & (~delta_valid | drop | flush);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      flush_due <= 1'b0;
    end else begin
      if (start_delta) begin
        delta_valid <= 1'b1;
      end else if (!joined && (flush || drop)) begin
        delta_valid <= 1'b0;
      end
      flush_due <= x_valid & x_row_last;
    end
  end

  // Gates of registers with a reset also open while rst_n is low, so that these
  // registers see clock edges in reset as the others do.
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_delta | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_root <= 8'd0;
      delta_fresh <= 1'b0;
    end else begin
      delta_root <= x_root;
      delta_fresh <= x_new;
    end
  end

  // WRITE HISTORY
  // Newest entry first. Reads are corrected from it in stage F, so a read
  // issued before the write of the same label still sees the newest record.
  logic    [HISTORY-1:0] history_valid;
  logic    [HISTORY-1:0] history_unwritten;
  logic    [HISTORY-1:0][7:0] history_label;
  record_t [HISTORY-1:0] history_record;

  logic       write_found;
  logic [2:0] write_entry;

  always_comb begin
    write_found = 1'b0;
    write_entry = 3'd0;
    for (int i = 0; i < HISTORY; i++) begin
      if (history_unwritten[i]) begin
        write_found = 1'b1;
        write_entry = 3'(i);
      end
    end
  end

  // PORTS AT STAGE X
  // Port B takes the pair's first read, port A its second. A write or a
  // close read takes a port that the pair leaves free.
  logic       read_b;
  logic [7:0] read_b_label;
  logic       read_a;
  logic       write_a;
  logic       close_a;
  logic       close_b;

  assign read_b = flush_read | absorb_read;
  assign read_b_label = absorb_read ? x_absorbed : delta_root;
  assign read_a = flush_read & absorb_read;
  assign write_a = ~read_a & write_found;
  assign close_b = ~read_b & close_allow;
  assign close_a = read_b & ~read_a & ~write_a & close_allow;
  assign close_take = close_a | close_b;

  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_address;
  record_t     a_data;
  logic        b_enable;
  logic [7:0]  b_address;
  logic [31:0] a_box_rdata;
  logic [31:0] a_charge_rdata;
  logic [31:0] b_box_rdata;
  logic [31:0] b_charge_rdata;

  assign a_enable = read_a | write_a | close_a;
  assign a_write = write_a;
  assign a_address = read_a ? delta_root : write_a ? history_label[write_entry] : close_pick;
  assign a_data = history_record[write_entry];
  assign b_enable = read_b | close_b;
  assign b_address = read_b ? read_b_label : close_pick;

  sram_2p_256x32 u_box (
    .clk        (clk),
    .mem_enable (mem_enable),
    .a_en       (a_enable),
    .a_we       (a_write),
    .a_addr     (a_address),
    .a_wdata    (a_data[63:32]),
    .a_rdata    (a_box_rdata),
    .b_en       (b_enable),
    .b_we       (1'b0),
    .b_addr     (b_address),
    .b_wdata    (32'd0),
    .b_rdata    (b_box_rdata)
  );

  sram_2p_256x32 u_charge (
    .clk        (clk),
    .mem_enable (mem_enable),
    .a_en       (a_enable),
    .a_we       (a_write),
    .a_addr     (a_address),
    .a_wdata    (a_data[31:0]),
    .a_rdata    (a_charge_rdata),
    .b_en       (b_enable),
    .b_we       (1'b0),
    .b_addr     (b_address),
    .b_wdata    (32'd0),
    .b_rdata    (b_charge_rdata)
  );

  // STAGE Y
  logic        y_join;
  logic        y_flush_a;
  logic        y_absorb_read;
  logic        y_absorb_flushed;
  logic        y_flush_write;
  logic        y_start_delta;
  logic        y_fresh;
  logic [7:0]  y_flush_label;
  logic [7:0]  y_absorb_label;
  logic        y_join0;
  logic        y_join1;
  logic [7:0]  y_row;
  logic [6:0]  y_pair;
  logic [11:0] y_value0;
  logic [11:0] y_value1;
  logic        y_close;
  logic        y_close_a;
  logic [7:0]  y_close_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_join <= 1'b0;
      y_flush_write <= 1'b0;
      y_close <= 1'b0;
    end else begin
      y_join <= joined;
      y_flush_write <= flush_write;
      y_close <= close_take;
    end
  end

  always_ff @(posedge clk) begin
    y_flush_a <= read_a;
    y_absorb_read <= absorb_read;
    y_absorb_flushed <= absorb_flushed;
    y_start_delta <= start_delta;
    y_fresh <= delta_fresh;
    y_flush_label <= delta_root;
    y_absorb_label <= x_absorbed;
    y_join0 <= x_join0;
    y_join1 <= x_join1;
    y_row <= x_row;
    y_pair <= x_pair;
    y_value0 <= x_value0;
    y_value1 <= x_value1;
    y_close_a <= close_a;
    y_close_label <= close_pick;
  end

  // SRAM OUTPUT REGISTERS
  record_t read_a_word;
  record_t read_b_word;

  always_ff @(posedge clk) begin
    read_a_word <= {a_box_rdata, a_charge_rdata};
    read_b_word <= {b_box_rdata, b_charge_rdata};
  end

  // STAGE F
  logic        f_join;
  logic        f_flush_a;
  logic        f_absorb_read;
  logic        f_absorb_flushed;
  logic        f_flush_write;
  logic        f_start_delta;
  logic        f_fresh;
  logic [7:0]  f_flush_label;
  logic        f_join0;
  logic        f_join1;
  logic [7:0]  f_row;
  logic [6:0]  f_pair;
  logic [11:0] f_value0;
  logic [11:0] f_value1;
  logic        f_close;
  logic        f_close_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_join <= 1'b0;
      f_flush_write <= 1'b0;
      f_close <= 1'b0;
    end else begin
      f_join <= y_join;
      f_flush_write <= y_flush_write;
      f_close <= y_close;
    end
  end

  always_ff @(posedge clk) begin
    f_flush_a <= y_flush_a;
    f_absorb_read <= y_absorb_read;
    f_absorb_flushed <= y_absorb_flushed;
    f_start_delta <= y_start_delta;
    f_fresh <= y_fresh;
    f_flush_label <= y_flush_label;
    f_join0 <= y_join0;
    f_join1 <= y_join1;
    f_row <= y_row;
    f_pair <= y_pair;
    f_value0 <= y_value0;
    f_value1 <= y_value1;
    f_close_a <= y_close_a;
  end

  // FORWARDING
  // Stage Y looks up each read's label in the history and registers the
  // newest entry's record, so stage F only chooses among that record, the
  // entry that F wrote in the cycle before (entry 0 by then) and the SRAM word.
  typedef struct packed {
    logic    newest;                     // F writes this label in the cycle before the read reaches F
    logic    older;                      // the history already holds this label
    record_t record;                     // newest such entry
  } forward_t;

  function automatic forward_t history_lookup(input logic [7:0] label, input logic writing,
                                              input logic [7:0] writing_label,
                                              input logic [HISTORY-1:0] valid,
                                              input logic [HISTORY-1:0][7:0] labels,
                                              input record_t [HISTORY-1:0] records);
    forward_t result;
    result.newest = writing && writing_label == label;
    result.older = 1'b0;
    result.record = records[0];
    for (int i = HISTORY - 1; i >= 0; i--) begin
      if (valid[i] && labels[i] == label) begin
        result.older = 1'b1;
        result.record = records[i];
      end
    end
    return result;
  endfunction

  forward_t f_flush_forward;
  forward_t f_absorb_forward;
  forward_t f_close_forward;

  always_ff @(posedge clk) begin
    f_flush_forward <= history_lookup(y_flush_label, f_flush_write, f_flush_label, history_valid,
                                      history_label, history_record);
    f_absorb_forward <= history_lookup(y_absorb_label, f_flush_write, f_flush_label, history_valid,
                                       history_label, history_record);
    f_close_forward <= history_lookup(y_close_label, f_flush_write, f_flush_label, history_valid,
                                      history_label, history_record);
  end

  function automatic record_t forward(input forward_t found, input record_t newest, input record_t word);
    return found.newest ? newest : found.older ? found.record : word;
  endfunction

  record_t delta;
  record_t flush_word;
  record_t absorb_word;
  record_t close_word;
  record_t flushed;
  record_t absorbed;
  record_t base;
  record_t pixels;
  record_t delta_next;

  assign flush_word = forward(f_flush_forward, history_record[0], f_flush_a ? read_a_word : read_b_word);
  assign absorb_word = forward(f_absorb_forward, history_record[0], read_b_word);
  assign close_word = forward(f_close_forward, history_record[0], f_close_a ? read_a_word : read_b_word);

  assign flushed = f_fresh ? delta : fold2(delta, flush_word);

  always_comb begin
    if (f_absorb_flushed) begin
      absorbed = f_fresh ? EMPTY : flush_word;
    end else if (f_absorb_read) begin
      absorbed = absorb_word;
    end else begin
      absorbed = EMPTY;
    end
  end

  assign base = (f_start_delta && !f_absorb_flushed) ? EMPTY : delta;

  always_comb begin
    pixels.y_min = f_row;
    pixels.y_max = f_row;
    pixels.x_min = {f_pair, ~f_join0};
    pixels.x_max = {f_pair, f_join1};
    pixels.x_first = {f_pair, ~f_join0};
    pixels.charge = {6'd0, f_join0 ? f_value0 : 12'd0} + {6'd0, f_join1 ? f_value1 : 12'd0};
    pixels.count = {5'd0, f_join0} + {5'd0, f_join1};
  end

  assign delta_next = fold3(base, absorbed, pixels);

  logic delta_clk;

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (f_join),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= delta_next;
  end

  // HISTORY UPDATE
  logic [HISTORY-1:0] unwritten_after_issue;

  always_comb begin
    unwritten_after_issue = history_unwritten;
    if (write_a) begin
      unwritten_after_issue[write_entry] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_unwritten <= '0;
    end else if (f_flush_write) begin
      history_valid <= {history_valid[HISTORY-2:0], 1'b1};
      history_unwritten <= {unwritten_after_issue[HISTORY-2:0], 1'b1};
    end else begin
      history_unwritten <= unwritten_after_issue;
    end
  end

  // The history shifts as a whole, one gate an entry.
  for (genvar e = 0; e < HISTORY; e++) begin : g_history

    logic       entry_clk;
    logic [7:0] label;
    record_t    record;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (f_flush_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    if (e == 0) begin : g_newest
      always_ff @(posedge entry_clk) begin
        label <= f_flush_label;
        record <= flushed;
      end
    end else begin : g_older
      always_ff @(posedge entry_clk) begin
        label <= history_label[e-1];
        record <= history_record[e-1];
      end
    end

    assign history_label[e] = label;
    assign history_record[e] = record;

  end

  // CLOSED RECORD
  assign record_valid = f_close;
  assign record_x_min = close_word.x_min;
  assign record_x_max = close_word.x_max;
  assign record_y_min = close_word.y_min;
  assign record_y_max = close_word.y_max;
  assign record_charge = close_word.charge;
  assign record_count = close_word.count;
  assign record_x_first = close_word.x_first;
  assign close_inflight = y_close | f_close;

  // CHECKS
  // An unwritten entry must not age past the newest three, or a read issued
  // before its write could miss it in stage F.
  history_bound: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    history_unwritten[HISTORY-1:UNWRITTEN] == '0)
    else $error("labeler: record write waited too long in the history");

endmodule
