// Result sender that puts table answers ahead of events and keeps one credit for them.
module result_tx
  import clf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,  // for assertions only

  // link
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_credit,

  // table answers, in request order
  input  logic        answer_valid,
  input  logic [7:0]  answer_tag,
  input  logic [31:0] answer_data,
  output logic        answer_ready,

  // events, in cluster order
  input  logic        event_valid,
  input  logic [63:0] event_data,
  output logic        event_ready
);

  // PORT REGISTERS
  logic credit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= res_credit;
    end
  end

  // ANSWER QUEUE
  logic        answer_pop;
  logic [39:0] answer;
  logic        answer_empty;
  logic        answer_full;

  link_rx_fifo #(
    .WIDTH (40),
    .DEPTH (2)
  ) u_answers (
    .clk       (clk),
    .rst_n     (rst_n),
    .settled   (settled),
    .push      (answer_valid && !answer_full),
    .push_data ({answer_tag, answer_data}),
    .pop       (answer_pop),
    .pop_data  (answer),
    .empty     (answer_empty),
    .full      (answer_full)
  );

  assign answer_ready = !answer_full;

  // CREDITS
  logic [2:0] credits;
  logic       send_answer;
  logic       send_event;

  // An event leaves only while a second credit is held for a table answer.
  assign send_answer = !answer_empty && (credits != 3'd0);
  assign send_event = answer_empty && event_valid && (credits >= 3'd2);
  assign answer_pop = send_answer;
  assign event_ready = send_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd0;
    end else begin
      credits <= credits + 3'(credit_q) - 3'(send_answer || send_event);
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send_answer || send_event;
    end
  end

  always_ff @(posedge clk) begin
    if (send_answer) begin
      res_data <= {FLIT_ANSWER, 14'd0, answer[39:32], 8'd0, answer[31:0]};
    end else if (send_event) begin
      res_data <= event_data;
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n || !settled) credit_q |-> credits < 3'(RES_CREDITS) || send_answer || send_event);
  answer_accepted: assert property (@(posedge clk) disable iff (!rst_n || !settled) answer_valid |-> !answer_full);
  /* verilator lint_on SYNCASYNCNET */

endmodule
