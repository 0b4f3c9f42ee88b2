// One multiply-accumulate column with a sum per slot of the pixel period.
module mac_column #(
  parameter int COLUMN = 0,
  parameter int COLUMNS = 12,
  parameter int SLOTS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               settled,        // for assertions only

  // pixel terms (J[0..5], r) and the slot being multiplied
  input  logic signed [17:0] term [7],
  input  logic               slot_valid,
  input  logic [2:0]         slot,
  input  logic               first,          // first pixel of the pass

  // rounded sums, one slot a cycle
  input  logic               fan_valid,
  input  logic [2:0]         fan_slot,
  output logic signed [17:0] sum
);

  localparam int SUMS = 27;
  localparam int MATRIX_SUMS = 21;

  // PRODUCT MAP
  // Product q = slot * COLUMNS + COLUMN. Below 21 it is the pair (a, b) of the matrix
  // in row-major order of the upper triangle, and from 21 to 26 it is J[q - 21] times r.
  function automatic int first_term(int q);
    int a;
    int b;
    int n;
    n = 0;
    for (a = 0; a < 6; a++) begin
      for (b = a; b < 6; b++) begin
        if (n == q) begin
          return a;
        end
        n++;
      end
    end
    return q - MATRIX_SUMS;
  endfunction

  function automatic int second_term(int q);
    int a;
    int b;
    int n;
    n = 0;
    for (a = 0; a < 6; a++) begin
      for (b = a; b < 6; b++) begin
        if (n == q) begin
          return b;
        end
        n++;
      end
    end
    return 6;
  endfunction

  function automatic bit diagonal(int q);
    return (q < MATRIX_SUMS) && (first_term(q) == second_term(q));
  endfunction

  // OPERANDS
  logic signed [17:0] left [SLOTS];
  logic signed [17:0] right [SLOTS];
  logic               used [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_map
    localparam int Q = s * COLUMNS + COLUMN;
    if (Q < SUMS) begin : g_used
      assign left[s] = term[first_term(Q)];
      assign right[s] = term[second_term(Q)];
      assign used[s] = 1'b1;
    end else begin : g_idle
      assign left[s] = '0;
      assign right[s] = '0;
      assign used[s] = 1'b0;
    end
  end

  // MULTIPLY
  logic signed [17:0] left_chosen;
  logic signed [17:0] right_chosen;
  logic               used_chosen;
  logic signed [35:0] product;
  logic               product_valid;
  logic [2:0]         product_slot;
  logic               product_first;

  always_comb begin
    left_chosen = '0;
    right_chosen = '0;
    used_chosen = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 3'(s)) begin
        left_chosen = left[s];
        right_chosen = right[s];
        used_chosen = used[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid && used_chosen) begin
      product <= left_chosen * right_chosen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_slot <= '0;
      product_first <= 1'b0;
    end else begin
      product_valid <= slot_valid && used_chosen;
      product_slot <= slot;
      product_first <= first;
    end
  end

  // ACCUMULATE
  // One adder serves every slot. The fan-in reads through the same select, because
  // it runs only between passes.
  logic signed [38:0] accumulator [SLOTS];
  logic signed [38:0] chosen;
  logic               chosen_diagonal;
  logic [2:0]         read_slot;
  logic signed [38:0] next_sum;
  logic signed [24:0] rounded;
  logic signed [24:0] damped;

  assign read_slot = fan_valid ? fan_slot : product_slot;

  always_comb begin
    chosen = '0;
    chosen_diagonal = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_slot == 3'(s)) begin
        chosen = accumulator[s];
        chosen_diagonal = diagonal(s * COLUMNS + COLUMN);
      end
    end
  end

  assign next_sum = (product_first ? 39'sd0 : chosen) + 39'(product);

  for (genvar s = 0; s < SLOTS; s++) begin : g_accumulate
    always_ff @(posedge clk) begin
      if (product_valid && product_slot == 3'(s)) begin
        accumulator[s] <= next_sum;
      end
    end
  end

  // ROUND
  // The matrix gets its damping of 512 on the diagonal before the saturation.
  assign rounded = 25'((chosen + 39'sd16384) >>> 15);
  assign damped = rounded + (chosen_diagonal ? 25'sd512 : 25'sd0);

  always_ff @(posedge clk) begin
    if (fan_valid) begin
      if (damped > 25'sd131071) begin
        sum <= 18'sd131071;
      end else if (damped < -25'sd131072) begin
        sum <= -18'sd131072;
      end else begin
        sum <= 18'(damped);
      end
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  fan_in_between_passes: assert property (@(posedge clk) disable iff (!rst_n || !settled) product_valid |-> !fan_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
