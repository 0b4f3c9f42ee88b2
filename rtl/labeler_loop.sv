// Row buffer, equivalence table and the one-cycle label choice of the labeler.
module labeler_loop (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,      // scan_en or test_mode
  // PAIR IN STAGE L
  input  logic       s_valid,
  input  logic       s_row_first,      // row 0 of a frame
  input  logic       s_pair_first,     // pair 0 of a row
  input  logic       s_pair_last,      // pair 127 of a row
  input  logic       s_above0,         // pixel 2j above threshold
  input  logic       s_above1,         // pixel 2j+1 above threshold
  // NEW LABEL
  input  logic       next_valid,
  input  logic [7:0] next_label,
  output logic       next_taken,
  // LABEL STATES
  input  logic [255:0] label_root,     // ROOT or CLOSING: eq[n] is n itself
  // PAIR IN STAGE X
  output logic       x_valid,
  output logic       x_join0,          // pixel 2j joined a cluster
  output logic       x_join1,
  output logic [7:0] x_root,
  output logic       x_new,            // x_root was allocated by this pair
  output logic       x_merge,
  output logic [7:0] x_absorbed,       // merged into x_root
  output logic       x_miss            // a run found no free label
);

  localparam int ENTRIES = 128;

  // ROW BUFFER
  // Entry: valid 2j+1, valid 2j and one label, since both pixels of a pair
  // are always written with the pair's root.
  logic [ENTRIES-1:0]      row_valid_high;
  logic [ENTRIES-1:0]      row_valid_low;
  logic [ENTRIES-1:0][7:0] row_label;

  // EQUIVALENCE TABLE
  // eq[n] is n itself while label n is a ROOT or CLOSING, and pointed[n]
  // otherwise. A label becomes a ROOT in the same cycle as its entry would be
  // set to itself, and stops being one (ABSORBED) in the same cycle as its
  // entry is rewritten, so a rewrite only ever loads merge1_to and an entry
  // has no multiplexer. The entry of a FREE label is never used.
  logic [255:0][7:0] pointed;

  // STAGE B REGISTERS
  logic       l_valid;
  logic       l_row_first;
  logic       l_pair_first;
  logic       l_pair_last;
  logic       l_above0;
  logic       l_above1;
  logic       l_valid2;
  logic       l_valid3;
  logic [7:0] l_root2;
  logic [7:0] l_root3;

  // STAGE K REGISTERS
  logic       b_valid;
  logic       b_row_first;
  logic       b_pair_first;
  logic       b_pair_last;
  logic       b_above0;
  logic       b_above1;
  logic       b_valid2;
  logic       b_valid3;
  logic [7:0] b_root2;
  logic [7:0] b_root3;

  // LOOP STATE
  logic       run_active;                // the left pixel joined run_root
  logic       run_miss;                  // the left pixel is in a run without a label
  logic [7:0] run_root;
  logic       carry_valid0;              // u0 and u1 of the next pair
  logic       carry_valid1;
  logic [7:0] carry_root0;
  logic [7:0] carry_root1;
  logic       merge1_valid;              // merge of the previous cycle
  logic [7:0] merge1_from;
  logic [7:0] merge1_to;
  logic       merge2_valid;              // merge of two cycles ago
  logic [7:0] merge2_from;
  logic [7:0] merge2_to;
  logic       last_valid;                // merge of the last valid pair
  logic [7:0] last_from;
  logic [7:0] last_to;

  function automatic logic [7:0] bypass(input logic [7:0] root, input logic valid,
                                        input logic [7:0] from, input logic [7:0] to);
    return (valid && root == from) ? to : root;
  endfunction

  // STAGE L: LOOKUP
  // Only u3 is read from the table. Entry 126 moves to entry 127 with every
  // valid pair, so u2 is the u3 read one cycle earlier (or u2 itself after a
  // bubble), corrected by the merge that rewrote the table in between.
  logic       read_valid2;
  logic       read_valid3;
  logic [7:0] read_label3;

  assign read_valid2 = row_valid_high[ENTRIES-1];
  assign read_valid3 = row_valid_low[ENTRIES-2];
  assign read_label3 = row_label[ENTRIES-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    l_row_first <= s_row_first;
    l_pair_first <= s_pair_first;
    l_pair_last <= s_pair_last;
    l_above0 <= s_above0;
    l_above1 <= s_above1;
    l_valid2 <= read_valid2;
    l_valid3 <= read_valid3;
    l_root2 <= bypass(l_valid ? l_root3 : l_root2, merge2_valid, merge2_from, merge2_to);
    l_root3 <= label_root[read_label3] ? read_label3 : pointed[read_label3];
  end

  // STAGE B: BYPASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= l_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_row_first <= l_row_first;
    b_pair_first <= l_pair_first;
    b_pair_last <= l_pair_last;
    b_above0 <= l_above0;
    b_above1 <= l_above1;
    b_valid2 <= l_valid2;
    b_valid3 <= l_valid3;
    b_root2 <= bypass(bypass(l_root2, merge2_valid, merge2_from, merge2_to), merge1_valid, merge1_from, merge1_to);
    b_root3 <= bypass(bypass(l_root3, merge2_valid, merge2_from, merge2_to), merge1_valid, merge1_from, merge1_to);
  end

  // STAGE K: LABEL CHOICE
  logic       valid0;
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic [7:0] root0;
  logic [7:0] root1;
  logic [7:0] root2;
  logic [7:0] root3;

  assign root0 = bypass(carry_root0, last_valid, last_from, last_to);
  assign root1 = bypass(carry_root1, last_valid, last_from, last_to);
  assign root2 = bypass(b_root2, merge1_valid, merge1_from, merge1_to);
  assign root3 = bypass(b_root3, merge1_valid, merge1_from, merge1_to);
  assign valid0 = carry_valid0 & ~b_pair_first & ~b_row_first;
  assign valid1 = carry_valid1 & ~b_row_first;
  assign valid2 = b_valid2 & ~b_row_first;
  assign valid3 = b_valid3 & ~b_row_first & ~b_pair_last;

  // Run continuing from the left pixel: only u2, or u3 through pixel 2j+1, is new.
  logic       left_run;
  logic       left_miss;
  logic       continue_valid;
  logic [7:0] continue_root;

  assign left_run = run_active & ~b_pair_first;
  assign left_miss = run_miss & ~b_pair_first;
  assign continue_valid = valid2 | (b_above1 & valid3);
  assign continue_root = valid2 ? root2 : root3;

  // Run starting at pixel 2j.
  logic       start0_first_valid;
  logic [7:0] start0_first_root;
  logic       start0_second_valid;
  logic [7:0] start0_second_root;
  logic       start0_second_at2;

  assign start0_first_valid = valid0 | valid1 | valid2 | (b_above1 & valid3);
  assign start0_first_root = valid0 ? root0 : valid1 ? root1 : valid2 ? root2 : root3;
  assign start0_second_at2 = valid0 & ~valid1 & valid2;
  assign start0_second_valid = start0_second_at2 | (b_above1 & valid3 & ~valid2 & (valid0 | valid1));
  assign start0_second_root = start0_second_at2 ? root2 : root3;

  // Run starting at pixel 2j+1.
  logic       start1_first_valid;
  logic [7:0] start1_first_root;
  logic       start1_second_valid;

  assign start1_first_valid = valid1 | valid2 | valid3;
  assign start1_first_root = valid1 ? root1 : valid2 ? root2 : root3;
  assign start1_second_valid = valid1 & ~valid2 & valid3;

  // Decision.
  logic       start;
  logic       start_first_valid;
  logic [7:0] start_first_root;
  logic       start_second_valid;
  logic [7:0] start_second_root;
  logic       joined;
  logic       join0;
  logic       join1;
  logic [7:0] root;
  logic       allocate;
  logic       miss;
  logic       merge_candidate;
  logic       merge;
  logic [7:0] absorbed;

  assign start = b_above0 ? ~left_run & ~left_miss : b_above1;
  assign start_first_valid = b_above0 ? start0_first_valid : start1_first_valid;
  assign start_first_root = b_above0 ? start0_first_root : start1_first_root;
  assign start_second_valid = b_above0 ? start0_second_valid : start1_second_valid;
  assign start_second_root = b_above0 ? start0_second_root : root3;

  assign allocate = start & ~start_first_valid & next_valid;
  assign miss = start & ~start_first_valid & ~next_valid;
  assign joined = b_above0 ? left_run | (start & ~miss) : start & ~miss;
  assign join0 = b_above0 & joined;
  assign join1 = b_above1 & joined;

  always_comb begin
    if (b_above0 && left_run) begin
      root = run_root;
      merge_candidate = continue_valid && continue_root != run_root;
      absorbed = continue_root;
    end else if (start_first_valid) begin
      root = start_first_root;
      merge_candidate = start_second_valid && start_second_root != start_first_root;
      absorbed = start_second_root;
    end else begin
      root = next_label;
      merge_candidate = 1'b0;
      absorbed = start_second_root;
    end
  end

  assign merge = joined & merge_candidate;
  assign next_taken = b_valid & allocate;

  // LOOP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge1_valid <= 1'b0;
      merge2_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      merge1_valid <= b_valid & merge;
      merge2_valid <= merge1_valid;
      x_valid <= b_valid;
    end
  end

  // The registers that load only with a valid pair share one gate, whose
  // enable b_valid is a register: the label choice reaches their D pins only.
  // Gates of registers with a reset also open while rst_n is low, so that these
  // registers see clock edges in reset as the others do.
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (b_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_miss <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      run_active <= b_above1 & joined;
      run_miss <= b_above1 & (miss | (b_above0 & left_miss));
      last_valid <= merge;
    end
  end

  always_ff @(posedge pair_clk) begin
    run_root <= root;
    carry_valid0 <= b_valid2;
    carry_valid1 <= b_valid3;
    carry_root0 <= root2;
    carry_root1 <= root3;
    last_from <= absorbed;
    last_to <= root;
  end

  always_ff @(posedge clk) begin
    merge1_from <= absorbed;
    merge1_to <= root;
    merge2_from <= merge1_from;
    merge2_to <= merge1_to;
    x_join0 <= join0;
    x_join1 <= join1;
    x_root <= root;
    x_new <= allocate;
    x_merge <= merge;
    x_absorbed <= absorbed;
    x_miss <= miss;
  end

  // ROW BUFFER SHIFT AND WRITE
  // The pair in K finds its placeholder one entry further for every valid pair behind it in B and L.
  // Entries 0 to 2 can take the write and have their own gates; the others
  // only shift, with s_valid, and share one gate a group of eight entries.
  // Every enable is made of registers, never of the label choice.
  localparam int WRITTEN = 3;            // entries that a write can reach
  localparam int GROUP = 8;              // shifting entries a gate

  logic [1:0]         write_index;
  logic [WRITTEN-1:0] write_here;

  assign write_index = {1'b0, l_valid} + {1'b0, s_valid};

  for (genvar i = 0; i < WRITTEN; i++) begin : g_write
    assign write_here[i] = b_valid & (write_index == 2'(i));
  end

  // Entry 0 takes the placeholder's valid bits with every shift and its label
  // only with a write, so its label has a gate of its own.
  logic       entry0_clk;
  logic       label0_clk;
  logic [1:0] entry0_valid;
  logic [7:0] entry0_label;

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (write_here[0] | s_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_label0_gate (
    .clk         (clk),
    .enable      (write_here[0]),
    .test_enable (test_enable),
    .gated_clk   (label0_clk)
  );

  always_ff @(posedge entry0_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_valid <= 2'b00;
    end else begin
      entry0_valid <= {write_here[0] & join1, write_here[0] & join0};
    end
  end

  always_ff @(posedge label0_clk) begin
    entry0_label <= root;
  end

  assign {row_valid_high[0], row_valid_low[0]} = entry0_valid;
  assign row_label[0] = entry0_label;

  for (genvar i = 1; i < WRITTEN; i++) begin : g_written

    logic       entry_clk;
    logic [1:0] valid;
    logic [7:0] label;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here[i] | s_valid | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 2'b00;
      end else begin
        valid <= write_here[i] ? {join1, join0} : {row_valid_high[i-1], row_valid_low[i-1]};
      end
    end

    always_ff @(posedge entry_clk) begin
      label <= write_here[i] ? root : row_label[i-1];
    end

    assign {row_valid_high[i], row_valid_low[i]} = valid;
    assign row_label[i] = label;

  end

  for (genvar g = WRITTEN; g < ENTRIES; g += GROUP) begin : g_shifted

    localparam int LAST = (g + GROUP - 1 < ENTRIES - 1) ? g + GROUP - 1 : ENTRIES - 1;

    logic                 group_clk;
    logic [LAST:g]        valid_high;
    logic [LAST:g]        valid_low;
    logic [LAST:g][7:0]   label;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s_valid | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_high <= '0;
        valid_low <= '0;
      end else begin
        valid_high <= row_valid_high[LAST-1:g-1];
        valid_low <= row_valid_low[LAST-1:g-1];
      end
    end

    always_ff @(posedge group_clk) begin
      label <= row_label[LAST-1:g-1];
    end

    assign row_valid_high[LAST:g] = valid_high;
    assign row_valid_low[LAST:g] = valid_low;
    assign row_label[LAST:g] = label;

  end

  // EQUIVALENCE TABLE UPDATE
  // A merge rewrites every entry that points at the absorbed root one cycle
  // after the loop, to keep the table's comparators out of the loop. Every
  // entry has a gate, opened by its rewrite; the condition is made of the
  // merge1 registers, the label's state and the entry itself.
  for (genvar i = 0; i < 256; i++) begin : g_equivalence

    logic       write_merge;
    logic       entry_clk;
    logic [7:0] entry;

    assign write_merge = merge1_valid & (label_root[i] ? merge1_from == 8'(i) : entry == merge1_from);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_merge),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= merge1_to;
    end

    assign pointed[i] = entry;

  end

endmodule
