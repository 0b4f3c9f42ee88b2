// Fit sequencer with two clusters in flight: start point, four iterations, decision and events.
module fit_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,  // for assertions only

  // next cluster
  input  logic        cluster_valid,
  output logic        cluster_pop,
  input  logic [8:0]  cluster_start,
  input  logic [4:0]  cluster_count,
  input  logic [5:0]  cluster_frame,
  input  logic [7:0]  cluster_x,
  input  logic [7:0]  cluster_y,
  input  logic [4:0]  cluster_width,
  input  logic [2:0]  cluster_height,
  input  logic [16:0] cluster_charge,
  input  logic [21:0] cluster_moment_x,
  input  logic [18:0] cluster_moment_y,

  // pixel pass
  output logic        pass_start,
  output logic [8:0]  pass_base,
  output logic [4:0]  pass_count,
  output logic [17:0] pass_amplitude [2],
  output logic signed [10:0] pass_x [2],
  output logic signed [10:0] pass_y [2],
  input  logic        sums_held,
  output logic        fan_go,

  // solve
  input  logic        solver_idle,
  input  logic        solve_done,
  output logic [17:0] solve_amplitude [2],
  output logic signed [10:0] solve_x [2],
  output logic signed [10:0] solve_y [2],
  output logic signed [10:0] solve_x_limit,
  output logic signed [10:0] solve_y_limit,
  input  logic [17:0] new_amplitude [2],
  input  logic signed [10:0] new_x [2],
  input  logic signed [10:0] new_y [2],

  // events
  output logic        event_valid,
  output logic [63:0] event_data,
  input  logic        event_ready
);

  localparam int ITERATIONS = 4;

  // SLOTS
  // A cluster holds a slot from its start point to its events. Slots fill and
  // finish in turn, so results leave in arrival order.
  typedef enum logic [2:0] {
    EMPTY,
    READY,                           // waiting for the array
    PASSING,                         // pixel pass, or sums held in the columns
    SOLVING,
    FINISHED
  } slot_state_t;

  slot_state_t slot_state [2];
  logic [1:0]  iteration [2];
  logic [8:0]  base [2];
  logic [4:0]  count [2];
  logic [5:0]  frame [2];
  logic [7:0]  origin_x [2];
  logic [7:0]  origin_y [2];
  logic [4:0]  width [2];             // minus one
  logic [2:0]  height [2];            // minus one
  logic [17:0] amplitude [2][2];
  logic signed [10:0] spot_x [2][2];
  logic signed [10:0] spot_y [2][2];

  logic fill;                        // slot of the next cluster
  logic finish;                      // slot of the next events
  logic pass_slot;
  logic solve_slot;

  // DIVIDERS
  // Both serve the centroid of the start point and the weighted mean of the result.
  logic        divide_start;
  logic [28:0] numerator [2];
  logic [18:0] divisor;
  logic [9:0]  quotient [2];
  logic        divide_busy [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_divider
    fit_ctrl_divider #(
      .NUMERATOR_BITS (29),
      .DIVISOR_BITS   (19),
      .QUOTIENT_BITS  (10)
    ) u_divider (
      .clk       (clk),
      .rst_n     (rst_n),
      .settled   (settled),
      .start     (divide_start),
      .numerator (numerator[axis]),
      .divisor   (divisor),
      .busy      (divide_busy[axis]),
      .quotient  (quotient[axis])
    );
  end

  // START STAGE
  typedef enum logic [1:0] {
    START_IDLE,
    START_DIVIDE,
    START_WRITE
  } start_state_t;

  start_state_t start_state;
  logic [16:0]  start_charge;
  logic [1:0]   start_wait;
  logic         mean_go;              // the decision stage takes the dividers now
  logic         mean_lock;            // its quotient is not read yet

  // A quotient is read after its division ends, so each stage keeps the dividers until then.
  assign cluster_pop = (start_state == START_IDLE) && cluster_valid && (slot_state[fill] == EMPTY)
                       && !mean_lock && !mean_go;

  always_ff @(posedge clk) begin
    if (cluster_pop) begin
      base[fill] <= cluster_start;
      count[fill] <= cluster_count;
      frame[fill] <= cluster_frame;
      origin_x[fill] <= cluster_x;
      origin_y[fill] <= cluster_y;
      width[fill] <= cluster_width;
      height[fill] <= cluster_height;
      start_charge <= cluster_charge;
    end
  end

  // start point from the centroid
  logic signed [10:0] centre_x;
  logic signed [10:0] centre_y;
  logic [4:0]         longer;         // minus one
  logic [8:0]         split;
  logic               wide;
  logic signed [10:0] fill_x_limit;
  logic signed [10:0] fill_y_limit;
  logic signed [11:0] first_x;
  logic signed [11:0] first_y;
  logic signed [11:0] second_x;
  logic signed [11:0] second_y;

  assign centre_x = signed'({1'b0, quotient[0]});
  assign centre_y = signed'({1'b0, quotient[1]});
  assign wide = (width[fill] >= 5'(height[fill]));
  assign longer = wide ? width[fill] : 5'(height[fill]);
  assign split = (longer <= 5'd1) ? 9'd8 : {longer - 5'd1, 4'd0};
  assign fill_x_limit = signed'({1'b0, width[fill], 5'd15});
  assign fill_y_limit = signed'({3'd0, height[fill], 5'd15});

  always_comb begin
    first_x = 12'(centre_x);
    first_y = 12'(centre_y);
    second_x = 12'(centre_x);
    second_y = 12'(centre_y);
    if (wide) begin
      first_x = 12'(centre_x) - 12'(split);
      second_x = 12'(centre_x) + 12'(split);
    end else begin
      first_y = 12'(centre_y) - 12'(split);
      second_y = 12'(centre_y) + 12'(split);
    end
  end

  function automatic logic signed [10:0] clamp_position(logic signed [11:0] value, logic signed [10:0] limit);
    if (value < -12'sd16) begin
      return -11'sd16;
    end
    if (value > 12'(limit)) begin
      return limit;
    end
    return 11'(value);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_state <= START_IDLE;
      start_wait <= '0;
    end else begin
      case (start_state)
        START_IDLE: begin
          if (cluster_pop) begin
            start_state <= START_DIVIDE;
            start_wait <= 2'd1;
          end
        end
        START_DIVIDE: begin
          if (start_wait != 2'd0) begin
            start_wait <= start_wait - 1'b1;
          end else if (!divide_busy[0]) begin
            start_state <= START_WRITE;
          end
        end
        default: start_state <= START_IDLE;
      endcase
    end
  end

  // PASS AND FAN-IN SCHEDULE
  // The array takes the older ready slot first. Its sums go to the solver once the
  // solver is idle, and the array is free again from then on.
  logic array_busy;
  logic pass_pending;
  logic pass_choice;
  logic pass_request;

  assign pass_request = !array_busy && ((slot_state[finish] == READY) || (slot_state[!finish] == READY));
  assign pass_choice = (slot_state[finish] == READY) ? finish : !finish;
  assign fan_go = sums_held && solver_idle;
  assign pass_start = pass_pending;

  assign pass_base = base[pass_slot];
  assign pass_count = count[pass_slot];
  assign pass_amplitude = amplitude[pass_slot];
  assign pass_x = spot_x[pass_slot];
  assign pass_y = spot_y[pass_slot];

  assign solve_amplitude = amplitude[solve_slot];
  assign solve_x = spot_x[solve_slot];
  assign solve_y = spot_y[solve_slot];
  assign solve_x_limit = signed'({1'b0, width[solve_slot], 5'd15});
  assign solve_y_limit = signed'({3'd0, height[solve_slot], 5'd15});

  // DECISION STAGE
  typedef enum logic [2:0] {
    DECIDE_IDLE,
    DECIDE_PRODUCTS,
    DECIDE_TEST,
    DECIDE_DIVIDE,
    DECIDE_EMIT
  } decide_state_t;

  decide_state_t decide_state;

  // One small multiplier forms N1 (x1 + 16), N2 (x2 + 16), N1 (y1 + 16),
  // N2 (y2 + 16) and the two squared distances, one a cycle.
  logic [17:0]        final_amplitude [2];
  logic signed [10:0] final_x [2];
  logic signed [10:0] final_y [2];
  logic [2:0]         product_index;
  logic [2:0]         added_index;
  logic               product_ready;
  logic signed [18:0] product_left;
  logic signed [11:0] product_right;
  logic signed [29:0] product;
  logic [29:0]        mean_x;
  logic [29:0]        mean_y;
  logic [20:0]        distance;
  logic [18:0]        total;
  logic signed [11:0] offset_x [2];
  logic signed [11:0] offset_y [2];
  logic signed [11:0] apart_x;
  logic signed [11:0] apart_y;

  assign final_amplitude = amplitude[finish];
  assign final_x = spot_x[finish];
  assign final_y = spot_y[finish];
  assign total = 19'(final_amplitude[0]) + 19'(final_amplitude[1]);

  for (genvar k = 0; k < 2; k++) begin : g_offset
    assign offset_x[k] = 12'(final_x[k]) + 12'sd16;
    assign offset_y[k] = 12'(final_y[k]) + 12'sd16;
  end

  assign apart_x = 12'(final_x[0]) - 12'(final_x[1]);
  assign apart_y = 12'(final_y[0]) - 12'(final_y[1]);

  always_comb begin
    case (product_index)
      3'd0: begin
        product_left = signed'({1'b0, final_amplitude[0]});
        product_right = offset_x[0];
      end
      3'd1: begin
        product_left = signed'({1'b0, final_amplitude[1]});
        product_right = offset_x[1];
      end
      3'd2: begin
        product_left = signed'({1'b0, final_amplitude[0]});
        product_right = offset_y[0];
      end
      3'd3: begin
        product_left = signed'({1'b0, final_amplitude[1]});
        product_right = offset_y[1];
      end
      3'd4: begin
        product_left = 19'(apart_x);
        product_right = apart_x;
      end
      default: begin
        product_left = 19'(apart_y);
        product_right = apart_y;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (decide_state == DECIDE_PRODUCTS) begin
      product <= product_left * product_right;
    end
  end

  // The product of index i is added in the cycle after it is formed.
  always_ff @(posedge clk) begin
    if (decide_state == DECIDE_PRODUCTS && product_index == 3'd0) begin
      mean_x <= 30'(total >> 1);
      mean_y <= 30'(total >> 1);
      distance <= '0;
    end else if (product_ready) begin
      case (added_index)
        3'd0, 3'd1: mean_x <= mean_x + 30'(product);
        3'd2, 3'd3: mean_y <= mean_y + 30'(product);
        default:    distance <= distance + 21'(product);
      endcase
    end
  end

  logic        weak_spot;
  logic        close_spots;
  logic [17:0] smaller;
  logic        one_event;
  logic        empty_fit;
  logic [1:0]  decide_wait;

  assign smaller = (final_amplitude[0] < final_amplitude[1]) ? final_amplitude[0] : final_amplitude[1];
  assign weak_spot = ({smaller, 3'd0} < 21'(total));
  assign close_spots = (distance < 21'd1024);
  assign mean_go = (decide_state == DECIDE_DIVIDE) && (decide_wait == 2'd2) && one_event && !empty_fit
                   && (start_state == START_IDLE);

  // DIVIDER INPUTS
  always_comb begin
    if (mean_go) begin
      numerator[0] = mean_x[28:0];
      numerator[1] = mean_y[28:0];
      divisor = total;
    end else begin
      numerator[0] = 29'({cluster_moment_x, 5'd0}) + 29'(cluster_charge >> 1);
      numerator[1] = 29'({cluster_moment_y, 5'd0}) + 29'(cluster_charge >> 1);
      divisor = 19'(cluster_charge);
    end
  end

  assign divide_start = cluster_pop || mean_go;

  // EVENTS
  logic [63:0] event_word [2];
  logic [1:0]  events_held;
  logic        event_head;
  logic signed [10:0] middle_x;
  logic signed [10:0] middle_y;
  logic signed [10:0] one_x;
  logic signed [10:0] one_y;

  function automatic logic [12:0] absolute(logic [7:0] origin, logic signed [10:0] position);
    logic signed [14:0] value;
    value = signed'({2'd0, origin, 5'd0}) + 15'(position);
    if (value < 15'sd0) begin
      return 13'd0;
    end
    if (value > 15'sd8191) begin
      return 13'd8191;
    end
    return 13'(value);
  endfunction

  function automatic logic [63:0] electron(logic [5:0] frame_number, logic two, logic second_spot,
                                           logic [12:0] x, logic [12:0] y, logic [18:0] amount,
                                           logic [4:0] pixels);
    logic [17:0] capped;
    capped = amount[18] ? 18'd262143 : amount[17:0];
    return {2'b00, frame_number, 1'b1, two, second_spot, y, x, 3'd0, capped, 1'b0, pixels};
  endfunction

  assign middle_x = 11'((12'(final_x[0]) + 12'(final_x[1])) >>> 1);
  assign middle_y = 11'((12'(final_y[0]) + 12'(final_y[1])) >>> 1);
  assign one_x = empty_fit ? middle_x : 11'(signed'({1'b0, quotient[0]}) - 11'sd16);
  assign one_y = empty_fit ? middle_y : 11'(signed'({1'b0, quotient[1]}) - 11'sd16);

  assign event_valid = (events_held != 2'd0);
  assign event_data = event_word[event_head];

  always_ff @(posedge clk) begin
    if (decide_state == DECIDE_EMIT) begin
      if (one_event) begin
        event_word[0] <= electron(frame[finish], 1'b0, 1'b0, absolute(origin_x[finish], one_x),
                                  absolute(origin_y[finish], one_y), empty_fit ? 19'd0 : total,
                                  count[finish]);
      end else begin
        event_word[0] <= electron(frame[finish], 1'b1, 1'b0, absolute(origin_x[finish], final_x[0]),
                                  absolute(origin_y[finish], final_y[0]), 19'(final_amplitude[0]),
                                  count[finish]);
        event_word[1] <= electron(frame[finish], 1'b1, 1'b1, absolute(origin_x[finish], final_x[1]),
                                  absolute(origin_y[finish], final_y[1]), 19'(final_amplitude[1]),
                                  count[finish]);
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state[0] <= EMPTY;
      slot_state[1] <= EMPTY;
      iteration[0] <= '0;
      iteration[1] <= '0;
      fill <= 1'b0;
      finish <= 1'b0;
      pass_slot <= 1'b0;
      solve_slot <= 1'b0;
      array_busy <= 1'b0;
      pass_pending <= 1'b0;
      decide_state <= DECIDE_IDLE;
      product_index <= '0;
      added_index <= '0;
      product_ready <= 1'b0;
      decide_wait <= '0;
      mean_lock <= 1'b0;
      one_event <= 1'b0;
      empty_fit <= 1'b0;
      events_held <= '0;
      event_head <= 1'b0;
    end else begin
      pass_pending <= 1'b0;

      // start point written
      if (start_state == START_WRITE) begin
        slot_state[fill] <= READY;
        iteration[fill] <= '0;
        fill <= !fill;
      end

      // pass issue
      if (pass_request) begin
        slot_state[pass_choice] <= PASSING;
        pass_slot <= pass_choice;
        pass_pending <= 1'b1;
        array_busy <= 1'b1;
      end

      // sums to the solver
      if (fan_go) begin
        slot_state[pass_slot] <= SOLVING;
        solve_slot <= pass_slot;
        array_busy <= 1'b0;
      end

      // iteration done
      if (solve_done) begin
        iteration[solve_slot] <= iteration[solve_slot] + 1'b1;
        slot_state[solve_slot] <= (iteration[solve_slot] == 2'(ITERATIONS - 1)) ? FINISHED : READY;
      end

      // events leave
      if (event_valid && event_ready) begin
        events_held <= events_held - 1'b1;
        event_head <= !event_head;
      end

      // decision
      if (mean_go) begin
        mean_lock <= 1'b1;
      end else if (decide_state == DECIDE_EMIT) begin
        mean_lock <= 1'b0;
      end
      product_ready <= (decide_state == DECIDE_PRODUCTS);
      added_index <= product_index;
      case (decide_state)
        DECIDE_IDLE: begin
          if (slot_state[finish] == FINISHED) begin
            decide_state <= DECIDE_PRODUCTS;
            product_index <= '0;
          end
        end
        DECIDE_PRODUCTS: begin
          product_index <= product_index + 1'b1;
          if (product_index == 3'd5) begin
            decide_state <= DECIDE_TEST;
            decide_wait <= 2'd1;
          end
        end
        DECIDE_TEST: begin
          // the last product is still being added in the first cycle here
          if (decide_wait != 2'd0) begin
            decide_wait <= decide_wait - 1'b1;
          end else begin
            empty_fit <= (total == 19'd0);
            one_event <= (total == 19'd0) || weak_spot || close_spots;
            decide_state <= DECIDE_DIVIDE;
            decide_wait <= 2'd2;
          end
        end
        DECIDE_DIVIDE: begin
          // a start point in progress finishes first
          if (decide_wait == 2'd2) begin
            if (mean_go || !one_event || empty_fit) begin
              decide_wait <= 2'd1;
            end
          end else if (decide_wait != 2'd0) begin
            decide_wait <= decide_wait - 1'b1;
          end else if (!divide_busy[0] && events_held == 2'd0) begin
            decide_state <= DECIDE_EMIT;
          end
        end
        DECIDE_EMIT: begin
          decide_state <= DECIDE_IDLE;
          events_held <= one_event ? 2'd1 : 2'd2;
          event_head <= 1'b0;
          slot_state[finish] <= EMPTY;
          finish <= !finish;
        end
        default: decide_state <= DECIDE_IDLE;
      endcase
    end
  end

  // PARAMETERS
  always_ff @(posedge clk) begin
    if (start_state == START_WRITE) begin
      amplitude[fill][0] <= 18'(start_charge >> 1);
      amplitude[fill][1] <= 18'(start_charge) - 18'(start_charge >> 1);
      spot_x[fill][0] <= clamp_position(first_x, fill_x_limit);
      spot_y[fill][0] <= clamp_position(first_y, fill_y_limit);
      spot_x[fill][1] <= clamp_position(second_x, fill_x_limit);
      spot_y[fill][1] <= clamp_position(second_y, fill_y_limit);
    end
    if (solve_done) begin
      amplitude[solve_slot] <= new_amplitude;
      spot_x[solve_slot] <= new_x;
      spot_y[solve_slot] <= new_y;
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  no_event_overwrite: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    decide_state == DECIDE_EMIT |-> events_held == 2'd0);
  one_owner_of_dividers: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    divide_start |-> !divide_busy[0] && !(cluster_pop && mean_go));
  start_into_empty: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    start_state == START_WRITE |-> slot_state[fill] == EMPTY);
  /* verilator lint_on SYNCASYNCNET */

endmodule
