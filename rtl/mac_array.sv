// Pixel-term pipeline and the multiply-accumulate columns of the normal equations.
module mac_array #(
  parameter int COLUMNS = 12,
  parameter int SLOTS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,  // for assertions only

  // lookups from the fetch stage
  input  logic        term_valid,
  input  logic [77:0] term_data,
  output logic        term_pop,

  // amplitudes of the two spots, stable for the pass
  input  logic [17:0] amplitude [2],
  input  logic        pass_start,

  // the sums wait in the columns until the solver takes them
  output logic        sums_held,
  input  logic        fan_go,

  // rounded sums, slot by slot
  output logic        sum_valid,
  output logic [2:0]  sum_slot,
  output logic signed [17:0] sums [COLUMNS]
);

  // ENTRY DECODE
  logic        entry_last;
  logic        entry_row;
  logic [11:0] entry_value;
  logic [15:0] entry_profile [2];
  logic [15:0] entry_slope [2];

  assign {entry_last, entry_row, entry_value,
          entry_profile[0], entry_slope[0], entry_profile[1], entry_slope[1]} = term_data;

  // ISSUE
  // A pixel starts every SLOTS cycles. A row entry may replace the y lookups only
  // after the last product of the pixel before it has read them.
  logic [2:0] gap;
  logic       take_pixel;
  logic       take_row;

  assign take_pixel = term_valid && !entry_row && (gap == 3'd0);
  assign take_row = term_valid && entry_row && (gap <= 3'(SLOTS - 3));
  assign term_pop = take_pixel || take_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (take_pixel) begin
      gap <= 3'(SLOTS - 1);
    end else if (gap != 3'd0) begin
      gap <= gap - 1'b1;
    end
  end

  // OPERANDS
  logic [15:0] profile_x [2];
  logic [15:0] slope_x [2];
  logic [15:0] profile_y [2];
  logic [15:0] slope_y [2];
  logic [11:0] value;
  logic        last;

  always_ff @(posedge clk) begin
    if (take_pixel) begin
      profile_x <= entry_profile;
      slope_x <= entry_slope;
      value <= entry_value;
      last <= entry_last;
    end
    if (take_row) begin
      profile_y <= entry_profile;
      slope_y <= entry_slope;
    end
  end

  // FRONT-END STAGES
  logic [4:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], take_pixel};
    end
  end

  // JACOBIAN PRODUCTS
  // Each spot has one multiplier: Px * Py, then Sx * Py, then Px * Sy.
  logic signed [33:0] lane_product [2];
  logic [14:0]        jacobian_n [2];
  logic signed [16:0] jacobian_x [2];
  logic signed [16:0] jacobian_y [2];

  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic signed [16:0] lane_left;
    logic signed [16:0] lane_right;

    assign lane_left = stage[1] ? 17'(signed'(slope_x[k])) : signed'({1'b0, profile_x[k]});
    assign lane_right = stage[2] ? 17'(signed'(slope_y[k])) : signed'({1'b0, profile_y[k]});

    always_ff @(posedge clk) begin
      if (stage[0] || stage[1] || stage[2]) begin
        lane_product[k] <= lane_left * lane_right;
      end
      if (stage[1]) begin
        jacobian_n[k] <= 15'(lane_product[k] >>> 17);
      end
      if (stage[2]) begin
        jacobian_x[k] <= 17'((-lane_product[k]) >>> 15);
      end
      if (stage[3]) begin
        jacobian_y[k] <= 17'((-lane_product[k]) >>> 15);
      end
    end
  end

  // MODEL
  logic [32:0] model_product;
  logic [32:0] model_first;
  logic [11:0] late_value;
  logic        late_last;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      model_product <= amplitude[0] * jacobian_n[0];
      late_value <= value;
      late_last <= last;
    end
    if (stage[3]) begin
      model_product <= amplitude[1] * jacobian_n[1];
      model_first <= model_product;
    end
  end

  logic [34:0]        model_sum;
  logic [19:0]        model;
  logic signed [20:0] difference;
  logic signed [17:0] residual;

  assign model_sum = 35'(model_first) + 35'(model_product) + 35'd16384;
  assign model = 20'(model_sum >> 15);
  assign difference = signed'({9'd0, late_value}) - signed'({1'b0, model});
  assign residual = (difference < -21'sd131072) ? -18'sd131072 : 18'(difference);

  // TERM VECTOR
  logic signed [17:0] term [7];
  logic               term_first;
  logic               term_last;
  logic               pass_first;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      term[0] <= 18'(jacobian_n[0]);
      term[1] <= 18'(jacobian_x[0]);
      term[2] <= 18'(jacobian_y[0]);
      term[3] <= 18'(jacobian_n[1]);
      term[4] <= 18'(jacobian_x[1]);
      term[5] <= 18'(jacobian_y[1]);
      term[6] <= residual;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_first <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_first <= 1'b1;
      end else if (stage[4]) begin
        pass_first <= 1'b0;
      end
      if (stage[4]) begin
        term_first <= pass_first;
        term_last <= late_last;
      end
    end
  end

  // SLOT SEQUENCE
  logic       slot_valid;
  logic [2:0] slot;
  logic       final_slot;

  assign final_slot = slot_valid && (slot == 3'(SLOTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot <= '0;
    end else if (stage[4]) begin
      slot_valid <= 1'b1;
      slot <= '0;
    end else if (final_slot) begin
      slot_valid <= 1'b0;
    end else if (slot_valid) begin
      slot <= slot + 1'b1;
    end
  end

  // FAN-IN
  // The last product is in its accumulator at the end of the cycle after the last
  // slot. The sums then stay in the columns until the solver is free.
  logic       drain;
  logic       fan_valid;
  logic [2:0] fan_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
      sums_held <= 1'b0;
      fan_valid <= 1'b0;
      fan_slot <= '0;
      sum_valid <= 1'b0;
      sum_slot <= '0;
    end else begin
      drain <= final_slot && term_last;
      if (drain) begin
        sums_held <= 1'b1;
      end else if (fan_go) begin
        sums_held <= 1'b0;
      end
      if (fan_go) begin
        fan_valid <= 1'b1;
        fan_slot <= '0;
      end else if (fan_valid && fan_slot == 3'(SLOTS - 1)) begin
        fan_valid <= 1'b0;
      end else if (fan_valid) begin
        fan_slot <= fan_slot + 1'b1;
      end
      sum_valid <= fan_valid;
      sum_slot <= fan_slot;
    end
  end

  // COLUMNS
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    mac_column #(
      .COLUMN  (c),
      .COLUMNS (COLUMNS),
      .SLOTS   (SLOTS)
    ) u_column (
      .clk        (clk),
      .rst_n      (rst_n),
      .settled    (settled),
      .term       (term),
      .slot_valid (slot_valid),
      .slot       (slot),
      .first      (term_first),
      .fan_valid  (fan_valid),
      .fan_slot   (fan_slot),
      .sum        (sums[c])
    );
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  fan_after_sums: assert property (@(posedge clk) disable iff (!rst_n || !settled) fan_go |-> sums_held);
  no_pass_over_sums: assert property (@(posedge clk) disable iff (!rst_n || !settled) pass_start |-> !sums_held);
  no_product_in_fan_in: assert property (@(posedge clk) disable iff (!rst_n || !settled) slot_valid |-> !fan_valid);
  pixel_period: assert property (@(posedge clk) disable iff (!rst_n || !settled) stage[4] |-> !slot_valid || final_slot);
  /* verilator lint_on SYNCASYNCNET */

endmodule
