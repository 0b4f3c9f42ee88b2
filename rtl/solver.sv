// Six-parameter L D L^T solve and parameter update of one Gauss-Newton iteration.
module solver #(
  parameter int COLUMNS = 12,
  parameter int LANES = 3                    // products of a dot per beat
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,  // for assertions only

  // rounded sums from the array
  input  logic        sum_valid,
  input  logic [2:0]  sum_slot,
  input  logic signed [17:0] sums [COLUMNS],

  // parameters of the iteration and the window limits, stable until done
  output logic        idle,
  input  logic [17:0] amplitude [2],
  input  logic signed [10:0] spot_x [2],
  input  logic signed [10:0] spot_y [2],
  input  logic signed [10:0] x_limit,
  input  logic signed [10:0] y_limit,

  // updated parameters
  output logic        done,
  output logic [17:0] new_amplitude [2],
  output logic signed [10:0] new_x [2],
  output logic signed [10:0] new_y [2]
);

  localparam int MATRIX_SUMS = 21;

  // SEED TABLE
  function automatic logic [16:0] seed(int index);
    return 17'((1 << 25) / (257 + 2 * index));
  endfunction

  logic [16:0] seed_table [128];

  for (genvar index = 0; index < 128; index++) begin : g_seed
    assign seed_table[index] = seed(index);
  end

  // PRODUCT MAP
  function automatic int pair_row(int q);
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
    return 0;
  endfunction

  function automatic int pair_column(int q);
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
    return 0;
  endfunction

  function automatic logic signed [17:0] saturate(logic signed [40:0] value);
    if (value > 41'sd131071) begin
      return 18'sd131071;
    end
    if (value < -41'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  // STORAGE
  // matrix[i][j] holds M and then W for i >= j, and factor[i][j] holds L for i > j.
  // forward[i] holds b and then z, backward[i] holds w and then u.
  logic signed [17:0] matrix [6][6];
  logic signed [17:0] factor [6][6];

  // Reads cover only the stored triangles, so no empty entry is ever selected.
  function automatic logic signed [17:0] matrix_at(logic [2:0] i, logic [2:0] j);
    for (int a = 0; a < 6; a++) begin
      for (int b = 0; b <= a; b++) begin
        if (i == 3'(a) && j == 3'(b)) begin
          return matrix[a][b];
        end
      end
    end
    return '0;
  endfunction

  function automatic logic signed [17:0] factor_at(logic [2:0] i, logic [2:0] j);
    for (int a = 1; a < 6; a++) begin
      for (int b = 0; b < a; b++) begin
        if (i == 3'(a) && j == 3'(b)) begin
          return factor[a][b];
        end
      end
    end
    return '0;
  endfunction
  logic signed [17:0] forward [6];
  logic signed [17:0] backward [6];
  logic [16:0]        recip [6];
  logic [4:0]         length [6];
  logic [16:0]        amplitude_recip [2];
  logic [4:0]         amplitude_length [2];

  logic               start;
  logic [2:0]         pivot;             // column of the scale sequence

  // DOT PIPELINE
  // value = sat(base - rnd(sum of up to five products, 12), 18), LANES products a beat.
  typedef enum logic [1:0] {
    DOT_W,
    DOT_Z,
    DOT_U
  } dot_kind_t;

  logic       dot_issue;
  dot_kind_t  dot_kind;
  logic [2:0] dot_i;
  logic [2:0] dot_j;
  logic [2:0] dot_beat;
  logic       dot_last;

  logic signed [17:0] lane_left [LANES];
  logic signed [17:0] lane_right [LANES];

  // Every dot kind takes one operand from L, so each lane reads L once: W[i][k] * L[j][k],
  // L[j][k] * z[k] and L[k][i] * u[k].
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int term;
      int count;
      logic [2:0] factor_row;
      logic [2:0] factor_column;
      term = LANES * int'(dot_beat) + lane;
      count = (dot_kind == DOT_U) ? 5 - int'(dot_i) : int'(dot_j);
      factor_row = (dot_kind == DOT_U) ? 3'(int'(dot_i) + 1 + term) : dot_j;
      factor_column = (dot_kind == DOT_U) ? dot_i : 3'(term);
      lane_left[lane] = '0;
      lane_right[lane] = '0;
      if (term < count) begin
        lane_left[lane] = factor_at(factor_row, factor_column);
        case (dot_kind)
          DOT_W:   lane_right[lane] = matrix_at(dot_i, 3'(term));
          DOT_Z:   lane_right[lane] = forward[term];
          default: lane_right[lane] = backward[int'(dot_i) + 1 + term];
        endcase
      end
    end
  end

  // stage 1: operands
  logic signed [17:0] left_q [LANES];
  logic signed [17:0] right_q [LANES];
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  dot_kind_t  operand_kind;
  logic [2:0] operand_i;
  logic [2:0] operand_j;

  // stage 2: products
  logic signed [35:0] lane_product [LANES];
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  dot_kind_t  product_kind;
  logic [2:0] product_i;
  logic [2:0] product_j;

  // stage 3: sum
  logic signed [38:0] dot_sum;
  logic signed [38:0] beat_sum;

  always_comb begin
    beat_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_sum = beat_sum + 39'(lane_product[lane]);
    end
  end

  logic       sum_ready;
  dot_kind_t  sum_kind;
  logic [2:0] sum_i;
  logic [2:0] sum_j;

  always_ff @(posedge clk) begin
    if (dot_issue) begin
      left_q <= lane_left;
      right_q <= lane_right;
      operand_kind <= dot_kind;
      operand_i <= dot_i;
      operand_j <= dot_j;
      operand_first <= (dot_beat == 3'd0);
      operand_last <= dot_last;
    end
    if (operand_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_product[lane] <= left_q[lane] * right_q[lane];
      end
      product_kind <= operand_kind;
      product_i <= operand_i;
      product_j <= operand_j;
      product_first <= operand_first;
      product_last <= operand_last;
    end
    if (product_valid) begin
      dot_sum <= (product_first ? 39'sd0 : dot_sum) + beat_sum;
      sum_kind <= product_kind;
      sum_i <= product_i;
      sum_j <= product_j;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      operand_valid <= dot_issue;
      product_valid <= operand_valid;
      sum_ready <= product_valid && product_last;
    end
  end

  // stage 4: write back
  logic signed [17:0] dot_base;
  logic signed [17:0] dot_result;
  logic signed [40:0] dot_rounded;

  always_comb begin
    case (sum_kind)
      DOT_W:   dot_base = matrix_at(sum_i, sum_j);
      DOT_Z:   dot_base = forward[sum_j];
      default: dot_base = backward[sum_i];
    endcase
  end

  assign dot_rounded = 41'(dot_base) - ((41'(dot_sum) + 41'sd2048) >>> 12);
  assign dot_result = saturate(dot_rounded);

  // SCALE AND RECIPROCAL PIPELINE
  // One multiplier serves the reciprocals (two dependent products each) and the
  // scalings by a reciprocal with a rounding shift.
  typedef enum logic [1:0] {
    SCALE_L,
    SCALE_W,
    SCALE_STEP
  } scale_kind_t;

  logic        scale_issue;
  scale_kind_t scale_kind;
  logic [2:0]  scale_i;
  logic [2:0]  scale_j;

  logic        recip_issue;
  logic        recip_amplitude;            // an amplitude, else a pivot
  logic [2:0]  recip_index;

  // scale operands
  logic signed [17:0] scale_value;
  logic [16:0]        scale_factor;
  logic [5:0]         scale_shift;

  always_comb begin
    case (scale_kind)
      SCALE_L: begin
        scale_value = matrix_at(scale_i, scale_j);
        scale_factor = recip[scale_j];
        scale_shift = 6'(length[scale_j]) + 6'd4;
      end
      SCALE_W: begin
        scale_value = forward[scale_j];
        scale_factor = recip[scale_j];
        scale_shift = 6'(length[scale_j]) + 6'd1;
      end
      default: begin
        scale_value = backward[scale_i];
        scale_factor = amplitude_recip[scale_j[0]];
        scale_shift = 6'(amplitude_length[scale_j[0]]) + 6'd11;
      end
    endcase
  end

  // reciprocal stages
  logic [17:0] divisor;
  logic [4:0]  divisor_length;
  logic [16:0] mantissa;
  logic [16:0] first_guess;
  logic [33:0] guess_product;
  logic [16:0] correction;
  logic [4:0]  recip_stage;
  logic [4:0]  length_guess;
  logic [17:0] final_product;

  always_comb begin
    divisor_length = 5'd0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (divisor[bit_index]) begin
        divisor_length = 5'(bit_index + 1);
      end
    end
  end

  logic [16:0] next_mantissa;

  assign next_mantissa = 17'((35'(divisor) << 17) >> divisor_length);

  // shared multiplier
  logic signed [17:0] scale_operand;
  logic [16:0]        scale_operand_factor;
  logic signed [17:0] multiply_left;
  logic signed [17:0] multiply_right;
  logic signed [35:0] multiply_product;

  always_comb begin
    if (recip_stage[1]) begin
      multiply_left = signed'({1'b0, mantissa});
      multiply_right = signed'({1'b0, first_guess});
    end else if (recip_stage[3]) begin
      multiply_left = signed'({1'b0, first_guess});
      multiply_right = signed'({1'b0, correction});
    end else begin
      multiply_left = scale_operand;
      multiply_right = signed'({1'b0, scale_operand_factor});
    end
  end

  logic [5:0]         scale_operand_shift;
  logic               scale_operand_valid;
  scale_kind_t        scale_operand_kind;
  logic [2:0]         scale_operand_i;
  logic [2:0]         scale_operand_j;

  logic signed [35:0] scale_product;
  logic [5:0]         scale_product_shift;
  logic               scale_product_valid;
  scale_kind_t        scale_product_kind;
  logic [2:0]         scale_product_i;
  logic [2:0]         scale_product_j;

  always_ff @(posedge clk) begin
    if (scale_issue) begin
      scale_operand <= scale_value;
      scale_operand_factor <= scale_factor;
      scale_operand_shift <= scale_shift;
      scale_operand_kind <= scale_kind;
      scale_operand_i <= scale_i;
      scale_operand_j <= scale_j;
    end
    if (scale_operand_valid) begin
      scale_product <= multiply_product;
      scale_product_shift <= scale_operand_shift;
      scale_product_kind <= scale_operand_kind;
      scale_product_i <= scale_operand_i;
      scale_product_j <= scale_operand_j;
    end
  end

  assign multiply_product = multiply_left * multiply_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_operand_valid <= 1'b0;
      scale_product_valid <= 1'b0;
      recip_stage <= '0;
    end else begin
      scale_operand_valid <= scale_issue;
      scale_product_valid <= scale_operand_valid;
      recip_stage <= {recip_stage[3:0], recip_issue};
    end
  end

  // rounding of a scaled value
  logic signed [47:0] scale_rounded;
  logic signed [17:0] scale_result;
  logic signed [6:0]  step_result;

  assign scale_rounded = (48'(scale_product) + (48'sd1 <<< (scale_product_shift - 6'd1))) >>> scale_product_shift;
  assign scale_result = saturate(41'(scale_rounded));
  assign step_result = (scale_rounded > 48'sd32) ? 7'sd32 : (scale_rounded < -48'sd32) ? -7'sd32 : 7'(scale_rounded);

  // reciprocal datapath
  logic [2:0] recip_slot;
  logic       recip_slot_amplitude;

  always_ff @(posedge clk) begin
    if (recip_issue) begin
      if (recip_amplitude) begin
        divisor <= (amplitude[recip_index[0]] < 18'd64) ? 18'd64 : amplitude[recip_index[0]];
      end else begin
        divisor <= (pivot_value < 18'sd256) ? 18'd256 : 18'(pivot_value);
      end
      recip_slot <= recip_index;
      recip_slot_amplitude <= recip_amplitude;
    end
    if (recip_stage[0]) begin
      mantissa <= next_mantissa;
      first_guess <= seed_table[next_mantissa[15:9]];
      length_guess <= divisor_length;
    end
    if (recip_stage[1]) begin
      guess_product <= 34'(multiply_product);
    end
    if (recip_stage[2]) begin
      correction <= 17'(((35'd1 << 34) - 35'(guess_product)) >> 17);
    end
    if (recip_stage[3]) begin
      final_product <= 18'(multiply_product >>> 16);
    end
  end

  logic [16:0] recip_result;

  assign recip_result = final_product[17] ? 17'd131071 : final_product[16:0];

  // WRITES
  logic dot_write;
  logic scale_write;
  logic recip_write;

  assign dot_write = sum_ready;
  assign scale_write = scale_product_valid;
  assign recip_write = recip_stage[4];

  // PIVOT
  // A pivot is taken from the dot result in the cycle it is written.
  logic               pivot_written;
  logic signed [17:0] pivot_value;

  assign pivot_written = dot_write && (sum_kind == DOT_W) && (sum_i == pivot) && (sum_j == pivot);
  // always_comb, not assign, so that the matrix read inside the function is in its sensitivity
  always_comb begin
    pivot_value = pivot_written ? dot_result : matrix_at(recip_index, recip_index);
  end

  // CAPTURE AND SOLVE STATE
  logic [5:0] diagonal_ready;        // W[j][j] written
  logic [5:0] row_ready;             // L[j][j-1] written
  logic [5:0] column_written;        // W[j..5][j] and z[j] written
  logic       backward_ready;        // w[0..5] written

  always_ff @(posedge clk) begin
    // sums from the array
    for (int q = 0; q < MATRIX_SUMS; q++) begin
      if (sum_valid && sum_slot == 3'(q / COLUMNS)) begin
        matrix[pair_row(q)][pair_column(q)] <= sums[q % COLUMNS];
      end
    end
    for (int a = 0; a < 6; a++) begin
      if (sum_valid && sum_slot == 3'((MATRIX_SUMS + a) / COLUMNS)) begin
        forward[a] <= sums[(MATRIX_SUMS + a) % COLUMNS];
      end
    end

    // dot results
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j <= i; j++) begin
        if (dot_write && sum_kind == DOT_W && sum_i == 3'(i) && sum_j == 3'(j)) begin
          matrix[i][j] <= dot_result;
        end
      end
      if (dot_write && sum_kind == DOT_Z && sum_j == 3'(i)) begin
        forward[i] <= dot_result;
      end
      if ((dot_write && sum_kind == DOT_U && sum_i == 3'(i))
          || (scale_write && scale_product_kind == SCALE_W && scale_product_j == 3'(i))) begin
        backward[i] <= (scale_write && scale_product_kind == SCALE_W) ? scale_result : dot_result;
      end
    end

    // scaled values
    for (int i = 1; i < 6; i++) begin
      for (int j = 0; j < i; j++) begin
        if (scale_write && scale_product_kind == SCALE_L && scale_product_i == 3'(i) && scale_product_j == 3'(j)) begin
          factor[i][j] <= scale_result;
        end
      end
    end

    // reciprocals
    if (recip_write && recip_slot_amplitude) begin
      amplitude_recip[recip_slot[0]] <= recip_result;
      amplitude_length[recip_slot[0]] <= length_guess;
    end
    for (int j = 0; j < 6; j++) begin
      if (recip_write && !recip_slot_amplitude && recip_slot == 3'(j)) begin
        recip[j] <= recip_result;
        length[j] <= length_guess;
      end
    end
  end

  // Column 0 needs only sums of the first slot, and every other sum arrives within
  // SLOTS cycles, long before its first use, so the solve starts with the first slot.
  assign start = sum_valid && (sum_slot == 3'd0);

  // DOT SEQUENCE
  // Column j starts once L[j][j-1] is written. W[j][j] goes first because its
  // pivot is on the critical path. Back substitution follows the last w.
  typedef enum logic [2:0] {
    DOT_IDLE,
    DOT_WAIT_ROW,
    DOT_COLUMN,
    DOT_WAIT_BACK,
    DOT_BACK,
    DOT_BACK_WAIT
  } dot_state_t;

  dot_state_t dot_state;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] beat;
  logic [2:0] beats;             // beats of the current dot, minus one
  logic [2:0] back_row;
  logic       back_done;
  logic [2:0] back_wait;

  // A dot of n products takes ceil(n / LANES) beats.
  function automatic logic [2:0] beats_for(int terms);
    return 3'((terms + LANES - 1) / LANES - 1);
  endfunction

  always_comb begin
    beats = 3'd0;
    for (int terms = 1; terms <= 5; terms++) begin
      if ((dot_state == DOT_BACK) ? (5 - int'(back_row) == terms) : (int'(column) == terms)) begin
        beats = beats_for(terms);
      end
    end
  end

  always_comb begin
    dot_issue = 1'b0;
    dot_kind = DOT_W;
    dot_i = row;
    dot_j = column;
    dot_beat = beat;
    dot_last = (beat == beats);
    case (dot_state)
      DOT_WAIT_ROW: begin
        dot_issue = row_ready[column];
      end
      DOT_COLUMN: begin
        dot_issue = 1'b1;
        dot_kind = (row == 3'd6) ? DOT_Z : DOT_W;
      end
      DOT_BACK: begin
        dot_issue = 1'b1;
        dot_kind = DOT_U;
        dot_i = back_row;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_state <= DOT_IDLE;
      column <= '0;
      row <= '0;
      beat <= '0;
      back_row <= '0;
      back_done <= 1'b0;
      back_wait <= '0;
    end else begin
      back_done <= 1'b0;
      case (dot_state)
        DOT_IDLE: begin
          if (start) begin
            dot_state <= DOT_WAIT_ROW;
            column <= 3'd1;
            row <= 3'd1;
          end
        end
        DOT_WAIT_ROW, DOT_COLUMN: begin
          // W[j][j] goes out in the cycle that L[j][j-1] is there
          if (dot_issue) begin
            dot_state <= DOT_COLUMN;
            if (beat != beats) begin
              beat <= beat + 1'b1;
            end else begin
              beat <= '0;
              if (row == 3'd6) begin
                if (column == 3'd5) begin
                  dot_state <= DOT_WAIT_BACK;
                end else begin
                  dot_state <= DOT_WAIT_ROW;
                  column <= column + 1'b1;
                  row <= column + 1'b1;
                end
              end else if (row == 3'd5) begin
                row <= 3'd6;
              end else begin
                row <= row + 1'b1;
              end
            end
          end
        end
        DOT_WAIT_BACK: begin
          if (backward_ready) begin
            dot_state <= DOT_BACK;
            back_row <= 3'd4;
            beat <= '0;
          end
        end
        DOT_BACK: begin
          if (beat != beats) begin
            beat <= beat + 1'b1;
          end else begin
            beat <= '0;
            dot_state <= DOT_BACK_WAIT;
            back_wait <= 3'd2;
          end
        end
        DOT_BACK_WAIT: begin
          if (back_wait != 3'd0) begin
            back_wait <= back_wait - 1'b1;
          end else if (back_row == 3'd0) begin
            dot_state <= DOT_IDLE;
            back_done <= 1'b1;
          end else begin
            dot_state <= DOT_BACK;
            back_row <= back_row - 1'b1;
          end
        end
        default: dot_state <= DOT_IDLE;
      endcase
    end
  end

  // SCALE SEQUENCE
  // Per column: the pivot reciprocal, then L[j+1][j] first, the rest of the
  // column, and w[j]. The amplitude reciprocals run during the back substitution,
  // and the four position steps follow it.
  typedef enum logic [2:0] {
    SCALE_IDLE,
    SCALE_AMPLITUDE,
    SCALE_WAIT_PIVOT,
    SCALE_RECIP,
    SCALE_COLUMN,
    SCALE_WAIT_BACK,
    SCALE_STEPS,
    SCALE_FINISH
  } scale_state_t;

  scale_state_t scale_state;
  logic [2:0]   scale_row;
  logic [2:0]   recip_wait;
  logic [1:0]   step_index;
  logic         amplitude_second;
  logic         back_finished;         // back_done seen before the amplitude reciprocals ended
  logic signed [6:0] steps [4];
  logic [2:0]   finish_wait;

  always_comb begin
    scale_issue = 1'b0;
    scale_kind = SCALE_L;
    scale_i = scale_row;
    scale_j = pivot;
    recip_issue = 1'b0;
    recip_amplitude = 1'b0;
    recip_index = pivot;
    case (scale_state)
      SCALE_AMPLITUDE: begin
        recip_issue = (recip_wait == 3'd0);
        recip_amplitude = 1'b1;
        recip_index = {2'd0, amplitude_second};
      end
      SCALE_WAIT_PIVOT: begin
        recip_issue = diagonal_ready[pivot] || pivot_written;
      end
      SCALE_COLUMN: begin
        scale_issue = column_written[pivot];
        scale_kind = (scale_row == 3'd6) ? SCALE_W : SCALE_L;
      end
      SCALE_STEPS: begin
        scale_issue = 1'b1;
        scale_kind = SCALE_STEP;
        // u[1], u[2] with spot 1, u[4], u[5] with spot 2
        scale_i = {1'b0, step_index} + (step_index[1] ? 3'd2 : 3'd1);
        scale_j = {2'd0, step_index[1]};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_state <= SCALE_IDLE;
      pivot <= '0;
      scale_row <= '0;
      recip_wait <= '0;
      step_index <= '0;
      amplitude_second <= 1'b0;
      diagonal_ready <= '0;
      column_written <= '0;
      row_ready <= '0;
      backward_ready <= 1'b0;
      finish_wait <= '0;
      back_finished <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        back_finished <= 1'b0;
      end else if (back_done) begin
        back_finished <= 1'b1;
      end

      // readiness flags
      if (start) begin
        diagonal_ready <= 6'b000001;
        column_written <= 6'b000001;
        row_ready <= '0;
        backward_ready <= 1'b0;
      end else begin
        if (dot_write && sum_kind == DOT_W && sum_i == sum_j) begin
          diagonal_ready[sum_j] <= 1'b1;
        end
        if (dot_write && sum_kind == DOT_Z) begin
          column_written[sum_j] <= 1'b1;
        end
        if (scale_write && scale_product_kind == SCALE_L && scale_product_i == scale_product_j + 3'd1) begin
          row_ready[scale_product_i] <= 1'b1;
        end
        if (scale_write && scale_product_kind == SCALE_W && scale_product_j == 3'd5) begin
          backward_ready <= 1'b1;
        end
      end

      case (scale_state)
        SCALE_IDLE: begin
          if (start) begin
            scale_state <= SCALE_WAIT_PIVOT;
            pivot <= '0;
          end
        end
        SCALE_AMPLITUDE: begin
          if (recip_wait == 3'd0) begin
            recip_wait <= 3'd5;
          end else if (recip_wait == 3'd1) begin
            recip_wait <= '0;
            if (amplitude_second) begin
              scale_state <= SCALE_WAIT_BACK;
            end
            amplitude_second <= 1'b1;
          end else begin
            recip_wait <= recip_wait - 1'b1;
          end
        end
        SCALE_WAIT_PIVOT: begin
          if (diagonal_ready[pivot] || pivot_written) begin
            scale_state <= SCALE_RECIP;
            recip_wait <= 3'd5;
          end
        end
        SCALE_RECIP: begin
          if (recip_wait != 3'd1) begin
            recip_wait <= recip_wait - 1'b1;
          end else begin
            scale_state <= SCALE_COLUMN;
            scale_row <= (pivot == 3'd5) ? 3'd6 : pivot + 1'b1;
          end
        end
        SCALE_COLUMN: begin
          if (!column_written[pivot]) begin
            // the last dots of the column are still on their way
          end else if (scale_row == 3'd6) begin
            if (pivot == 3'd5) begin
              scale_state <= SCALE_AMPLITUDE;
              amplitude_second <= 1'b0;
              recip_wait <= '0;
            end else begin
              scale_state <= SCALE_WAIT_PIVOT;
              pivot <= pivot + 1'b1;
            end
          end else if (scale_row == 3'd5) begin
            scale_row <= 3'd6;
          end else begin
            scale_row <= scale_row + 1'b1;
          end
        end
        SCALE_WAIT_BACK: begin
          if (back_done || back_finished) begin
            scale_state <= SCALE_STEPS;
            step_index <= '0;
          end
        end
        SCALE_STEPS: begin
          step_index <= step_index + 1'b1;
          if (step_index == 2'd3) begin
            scale_state <= SCALE_FINISH;
            finish_wait <= 3'd2;
          end
        end
        SCALE_FINISH: begin
          if (finish_wait != 3'd0) begin
            finish_wait <= finish_wait - 1'b1;
          end else begin
            scale_state <= SCALE_IDLE;
            done <= 1'b1;
          end
        end
        default: scale_state <= SCALE_IDLE;
      endcase
    end
  end

  assign idle = (scale_state == SCALE_IDLE) && (dot_state == DOT_IDLE);

  // POSITION STEPS
  logic [1:0] step_slot;

  always_ff @(posedge clk) begin
    if (scale_write && scale_product_kind == SCALE_STEP) begin
      steps[step_slot] <= step_result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_slot <= '0;
    end else if (start) begin
      step_slot <= '0;
    end else if (scale_write && scale_product_kind == SCALE_STEP) begin
      step_slot <= step_slot + 1'b1;
    end
  end

  // UPDATE
  for (genvar k = 0; k < 2; k++) begin : g_update
    logic signed [19:0] amplitude_sum;
    logic signed [11:0] x_sum;
    logic signed [11:0] y_sum;

    assign amplitude_sum = signed'({2'd0, amplitude[k]}) + 20'(backward[3 * k]);
    assign x_sum = 12'(spot_x[k]) + 12'(steps[2 * k]);
    assign y_sum = 12'(spot_y[k]) + 12'(steps[2 * k + 1]);

    assign new_amplitude[k] = (amplitude_sum < 20'sd0) ? 18'd0
                              : (amplitude_sum > 20'sd262143) ? 18'd262143 : 18'(amplitude_sum);
    assign new_x[k] = (x_sum < -12'sd16) ? -11'sd16 : (x_sum > 12'(x_limit)) ? x_limit : 11'(x_sum);
    assign new_y[k] = (y_sum < -12'sd16) ? -11'sd16 : (y_sum > 12'(y_limit)) ? y_limit : 11'(y_sum);
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  multiplier_shared: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    scale_operand_valid |-> !(recip_stage[1] || recip_stage[3]));
  idle_at_start: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    start |-> scale_state == SCALE_IDLE && dot_state == DOT_IDLE);
  recip_correction_range: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    recip_stage[3] |-> (correction >= 17'd65282) && (correction <= 17'd65791));
  /* verilator lint_on SYNCASYNCNET */

endmodule
