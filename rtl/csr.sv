// Register file, event counters and table access through the configuration flits.
module csr
  import clf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // REQUESTS FROM THE BRIDGE
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,        // pulse, ends the request taken last
  output logic        resp_error,
  output logic [31:0] resp_rdata,
  // CONTROL
  output logic        hold,
  output logic [11:0] threshold,
  // CONFIGURATION FLITS, through the classifier
  output logic        cfg_valid,
  output logic [1:0]  cfg_fitter,
  output logic [63:0] cfg_flit,
  input  logic        cfg_ready,
  input  logic        answer_valid,
  input  logic [1:0]  answer_fitter,
  input  logic [7:0]  answer_tag,
  input  logic [31:0] answer_data,
  // STATUS
  input  logic [3:0]  fitter_idle,
  input  logic        frame_started,
  input  logic        frame_end,
  input  logic [4:0]  frame_end_flags,   // {dropped, incomplete, label, long, short}
  input  logic        count_cluster,
  input  logic        count_fit,
  input  logic        count_drop_event,
  input  logic        count_drop_fit,
  input  logic        count_drop_frame,
  input  logic        count_lost,
  input  logic        close_lost,
  input  logic        label_miss
);

  localparam int COUNTERS = 7;
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_THRESHOLD = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_FRAMES = 4'd4;
  localparam logic [3:0] INDEX_FIRST_COUNTER = 4'd5;
  localparam logic [3:0] INDEX_FRAME_FLAGS = 4'd12;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_SEND,
    STATE_WAIT
  } state_t;

  state_t state;

  // REQUEST COPY
  // The copy and the state survive presetn, so a request taken before it ends here
  // and its answer is dropped by the bridge.
  logic        copy_write;
  logic [15:2] copy_addr;
  logic [31:0] copy_wdata;

  assign req_ready = (state == STATE_IDLE);

  always_ff @(posedge clk) begin
    if (req_valid & req_ready) begin
      copy_write <= req_write;
      copy_addr <= req_addr;
      copy_wdata <= req_wdata;
    end
  end

  // DECODE
  logic       is_table;
  logic [3:0] index;
  logic       index_valid;
  logic [2:0] table_fitter;
  logic       table_allowed;
  logic       register_write;
  logic       counter_clear_any;
  logic [3:0] counter_index;
  logic       all_idle;

  assign is_table = copy_addr[15];
  assign index = copy_addr[5:2];
  assign index_valid = (copy_addr[14:6] == '0) & (index <= INDEX_FRAME_FLAGS);
  assign table_fitter = copy_addr[14:12];
  assign all_idle = &fitter_idle;
  assign table_allowed = copy_write ? ((table_fitter <= 3'd4) & hold & all_idle)
                                    : (table_fitter <= 3'd3);
  assign register_write = (state == STATE_DECODE) & ~is_table & index_valid & copy_write;
  assign counter_index = index - INDEX_FIRST_COUNTER;
  assign counter_clear_any = register_write & (index >= INDEX_FIRST_COUNTER)
                           & (index < INDEX_FRAME_FLAGS);

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      threshold <= THRESHOLD_RESET;
    end else if (register_write) begin
      if (index == INDEX_CTRL) begin
        hold <= copy_wdata[0];
      end
      if (index == INDEX_THRESHOLD) begin
        threshold <= copy_wdata[11:0];
      end
    end
  end

  // COUNTERS
  logic [31:0]               frames;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][1:0]  counter_step;

  assign counter_step[0] = 2'(count_cluster) + 2'(close_lost);
  assign counter_step[1] = 2'(count_fit);
  assign counter_step[2] = 2'(count_drop_event);
  assign counter_step[3] = 2'(count_drop_fit);
  assign counter_step[4] = 2'(count_drop_frame);
  assign counter_step[5] = 2'(count_lost) + 2'(close_lost);
  assign counter_step[6] = 2'(label_miss);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (frame_started) begin
      frames <= frames + 32'd1;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter

    logic [32:0] sum;

    assign sum = {1'b0, counter[c]} + 33'(counter_step[c]);

    // A clearing write keeps the count of its own cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (counter_clear_any & (counter_index == 4'(c))) begin
        counter[c] <= 32'(counter_step[c]);
      end else begin
        counter[c] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
    end

  end

  // FRAME FLAGS
  logic [4:0] frame_flags;
  logic [4:0] flags_set;
  logic [4:0] flags_clear;

  assign flags_set = (frame_end ? frame_end_flags : 5'd0) | {1'b0, count_drop_event, 3'b000};
  assign flags_clear = (register_write & (index == INDEX_FRAME_FLAGS)) ? copy_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_flags <= '0;
    end else begin
      frame_flags <= (frame_flags & ~flags_clear) | flags_set;
    end
  end

  // READ
  logic [31:0] register_rdata;
  logic [31:0] status;
  logic        table_busy;

  assign table_busy = (state == STATE_SEND) | (state == STATE_WAIT);
  assign status = {24'd0, fitter_idle, 2'b00, hold, all_idle & ~table_busy};

  always_comb begin
    case (index)
      INDEX_ID:          register_rdata = ID_VALUE;
      INDEX_CTRL:        register_rdata = {31'd0, hold};
      INDEX_THRESHOLD:   register_rdata = {20'd0, threshold};
      INDEX_STATUS:      register_rdata = status;
      INDEX_FRAMES:      register_rdata = frames;
      INDEX_FRAME_FLAGS: register_rdata = {27'd0, frame_flags};
      default:           register_rdata = counter[3'(counter_index)];
    endcase
  end

  // TABLE ACCESS
  // A broadcast write goes to fitters 0 to 3 one after the other. Only one flit is
  // outstanding, and only the answer with its fitter and tag ends the wait.
  logic       broadcast;
  logic [1:0] target;
  logic [7:0] tag;
  logic [7:0] tag_sent;
  logic       answer_match;

  assign cfg_valid = (state == STATE_SEND);
  assign cfg_fitter = target;
  assign cfg_flit = {FLIT_CONFIG, ~copy_write, copy_addr[11], 3'b000, copy_addr[10:2], tag,
                     8'd0, copy_write ? copy_wdata : 32'd0};
  assign answer_match = answer_valid & (answer_fitter == target) & (answer_tag == tag_sent);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      broadcast <= 1'b0;
      target <= '0;
      tag <= '0;
      tag_sent <= '0;
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (req_valid) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (!is_table) begin
            resp_valid <= 1'b1;
            resp_error <= ~index_valid;
            resp_rdata <= (index_valid & ~copy_write) ? register_rdata : 32'd0;
            state <= STATE_IDLE;
          end else if (!table_allowed) begin
            resp_valid <= 1'b1;
            resp_error <= 1'b1;
            resp_rdata <= '0;
            state <= STATE_IDLE;
          end else begin
            broadcast <= (table_fitter == 3'd4);
            target <= table_fitter[1:0];
            state <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          if (cfg_ready) begin
            tag_sent <= tag;
            tag <= tag + 8'd1;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (answer_match) begin
            if (broadcast & (target != 2'd3)) begin
              target <= target + 2'd1;
              state <= STATE_SEND;
            end else begin
              resp_valid <= 1'b1;
              resp_error <= 1'b0;
              resp_rdata <= copy_write ? 32'd0 : answer_data;
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
