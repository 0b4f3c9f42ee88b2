// Core side of the APB bridge, clocked by clk and reset by presetn only.
module apb_bridge_core (
  input  logic        clk,
  input  logic        rst_n,             // presetn, synchronized to clk
  // REQUEST FROM THE PCLK HALF
  input  logic        req_toggle,        // synchronized to clk
  input  logic        held_write,
  input  logic [15:2] held_addr,
  input  logic [31:0] held_wdata,
  // ANSWER TO THE PCLK HALF
  output logic        ack_toggle,
  output logic        answer_error,
  output logic [31:0] answer_rdata,
  // CORE RESET STATE, from the core reset synchronizer
  input  logic        core_mem_enable,
  input  logic        core_rst_n,
  // REGISTERS
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  typedef enum logic [1:0] {
    STATE_SETTLE,
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT
  } state_t;

  state_t state;
  logic   taken_toggle;

  // CORE RESET
  // mem_enable falls two cycles before the core reset and rises two cycles before its
  // release, and a short pulse shows as separate low cycles on each. core_down bridges
  // the gap so every cycle from mem_enable falling to the release counts as reset.
  logic core_down;
  logic core_reset_seen;
  logic core_released;
  logic core_in_reset;

  assign core_released = core_rst_n & core_reset_seen;
  assign core_in_reset = core_down | ~core_mem_enable | ~core_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_down <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      core_down <= ~core_mem_enable | (core_down & ~core_released);
      core_reset_seen <= core_down & ~core_released & (core_reset_seen | ~core_rst_n);
    end
  end

  // REQUEST COPY
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) & (req_toggle != taken_toggle)) begin
      req_write <= held_write;
      req_addr <= held_addr;
      req_wdata <= held_wdata;
    end
  end

  assign req_valid = (state == STATE_ISSUE) & ~core_in_reset;

  // SEQUENCE
  // After presetn the pclk half may not have been reset yet, and its toggle can still
  // show the request that presetn abandoned. SETTLE takes nothing until the toggle reads
  // 0, its value after the pclk half's reset, so that request is never taken twice.
  // A request that meets the core in reset, or is still open in the core when it
  // resets, ends here with an error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SETTLE;
      taken_toggle <= 1'b0;
      ack_toggle <= 1'b0;
      answer_error <= 1'b1;
      answer_rdata <= '0;
    end else begin
      case (state)
        STATE_SETTLE: begin
          if (!req_toggle) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (req_toggle != taken_toggle) begin
            taken_toggle <= req_toggle;
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (core_in_reset) begin
            answer_error <= 1'b1;
            answer_rdata <= '0;
            ack_toggle <= taken_toggle;
            state <= STATE_IDLE;
          end else if (req_ready) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (core_in_reset) begin
            answer_error <= 1'b1;
            answer_rdata <= '0;
            ack_toggle <= taken_toggle;
            state <= STATE_IDLE;
          end else if (resp_valid) begin
            answer_error <= resp_error;
            answer_rdata <= resp_rdata;
            ack_toggle <= taken_toggle;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_SETTLE;
        end
      endcase
    end
  end

endmodule
