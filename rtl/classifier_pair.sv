// Charge-weighted centroid of a two-pixel cluster.
module classifier_pair
  import clf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              settled,       // for assertions only
  input  logic              test_enable,   // scan_en or test_mode
  // START
  input  logic              start,
  input  logic [5:0]        frame,
  input  logic [7:0]        x_min,
  input  logic [7:0]        x_max,
  input  logic [7:0]        y_min,
  input  logic [7:0]        y_max,
  input  logic [7:0]        x_first,
  input  logic [17:0]       charge,
  input  logic [5:0]        count,
  output logic              busy,
  // PIXEL VALUES
  input  logic              value_valid,
  input  logic [11:0]       first_value,      // pixel (x_first, y_min)
  input  logic [11:0]       second_value,
  // EVENT
  output logic              event_valid,      // pulse
  output logic [63:0]       event_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    LOAD,
    DIVIDE
  } state_t;

  state_t state;

  // CLUSTER FIELDS
  logic [5:0]  event_frame;
  logic [7:0]  base_x;
  logic [7:0]  base_y;
  logic [17:0] event_charge;
  logic [5:0]  event_count;
  logic        first_right;                 // first pixel is in column x_min + 1
  logic        second_right;
  logic        second_below;

  logic [7:0] second_x;

  assign second_x = (x_first == x_min) ? x_max : x_min;

  // Gates of registers with a reset also open while rst_n is low, so that these
  // registers see clock edges in reset as the ungated ones do. A simulation that
  // starts with rst_n already low has no falling edge to reset them otherwise.
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      ((state == IDLE) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame <= '0;
      base_x <= '0;
      base_y <= '0;
      event_charge <= '0;
      event_count <= '0;
      first_right <= 1'b0;
      second_right <= 1'b0;
      second_below <= 1'b0;
    end else begin
      event_frame <= frame;
      base_x <= x_min;
      base_y <= y_min;
      event_charge <= charge;
      event_count <= count;
      first_right <= (x_first != x_min);
      second_right <= (second_x != x_min);
      second_below <= (y_max != y_min);
    end
  end

  // NUMERATORS
  // With both pixels within one column of x_min, 32 * x_min divides out exactly:
  // x = 32 * x_min + floor((32 * (offsets times values) + sum / 2) / sum).
  logic [12:0] sum;
  logic [12:0] weight_x;
  logic [12:0] weight_y;

  logic weights_clk;

  clock_gate u_weights_gate (
    .clk         (clk),
    .enable      ((state == WAIT) && value_valid),
    .test_enable (test_enable),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    sum <= {1'b0, first_value} + {1'b0, second_value};
    weight_x <= (first_right ? {1'b0, first_value} : 13'd0) + (second_right ? {1'b0, second_value} : 13'd0);
    weight_y <= second_below ? {1'b0, second_value} : 13'd0;
  end

  // DIVIDE
  // Long division, one quotient bit a cycle. The numerator is below 64 times the sum,
  // so its upper 13 bits start below the divisor and the remainder stays within 14 bits.
  logic [18:0] numerator_x;
  logic [18:0] numerator_y;
  logic [12:0] remainder_x;
  logic [12:0] remainder_y;
  logic [5:0]  low_x;
  logic [5:0]  low_y;
  logic [5:0]  quotient_x;
  logic [5:0]  quotient_y;
  logic [2:0]  step;
  logic [13:0] shifted_x;
  logic [13:0] shifted_y;
  logic [14:0] trial_x;
  logic [14:0] trial_y;

  assign numerator_x = {1'b0, weight_x, 5'b0} + {7'b0, sum[12:1]};
  assign numerator_y = {1'b0, weight_y, 5'b0} + {7'b0, sum[12:1]};
  assign shifted_x = {remainder_x, low_x[5]};
  assign shifted_y = {remainder_y, low_y[5]};
  assign trial_x = {1'b0, shifted_x} - {2'b0, sum};
  assign trial_y = {1'b0, shifted_y} - {2'b0, sum};

  logic divide_clk;
  logic quotient_clk;

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      ((state == LOAD) || (state == DIVIDE) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      ((state == DIVIDE) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_x <= '0;
      remainder_y <= '0;
      low_x <= '0;
      low_y <= '0;
    end else if (state == LOAD) begin
      remainder_x <= numerator_x[18:6];
      remainder_y <= numerator_y[18:6];
      low_x <= numerator_x[5:0];
      low_y <= numerator_y[5:0];
    end else begin
      remainder_x <= trial_x[14] ? shifted_x[12:0] : trial_x[12:0];
      remainder_y <= trial_y[14] ? shifted_y[12:0] : trial_y[12:0];
      low_x <= {low_x[4:0], 1'b0};
      low_y <= {low_y[4:0], 1'b0};
    end
  end

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_x <= '0;
      quotient_y <= '0;
    end else begin
      quotient_x <= {quotient_x[4:0], !trial_x[14]};
      quotient_y <= {quotient_y[4:0], !trial_y[14]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (value_valid) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= DIVIDE;
          step <= '0;
        end
        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // EVENT
  logic [12:0] position_x;
  logic [12:0] position_y;

  assign position_x = {base_x, 5'b0} + {7'b0, quotient_x};
  assign position_y = {base_y, 5'b0} + {7'b0, quotient_y};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= (state == DIVIDE) && (step == 3'd5);
    end
  end

  assign event_data = {KIND_ELECTRON, event_frame, SOURCE_PAIR, 1'b0, position_y, position_x, 3'b0, event_charge, event_count};
  assign busy = (state != IDLE) || event_valid;

  // CHECKS
  // Both pixels are flagged, so each value exceeds a threshold of at least 0.
  nonzero_divisor: assert property (@(posedge clk) disable iff (!rst_n || !settled) (state == LOAD) |-> (sum != 13'd0));
  remainder_below_divisor: assert property (@(posedge clk) disable iff (!rst_n || !settled) (state == DIVIDE) |-> (trial_x[14] || !trial_x[13]) && (trial_y[14] || !trial_y[13]));

endmodule
