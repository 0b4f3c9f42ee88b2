// Restoring divider that gives one quotient bit a cycle.
module fit_ctrl_divider #(
  parameter int NUMERATOR_BITS = 29,
  parameter int DIVISOR_BITS = 19,
  parameter int QUOTIENT_BITS = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      settled,  // for assertions only
  input  logic                      start,
  input  logic [NUMERATOR_BITS-1:0] numerator,
  input  logic [DIVISOR_BITS-1:0]   divisor,
  output logic                      busy,
  output logic [QUOTIENT_BITS-1:0]  quotient
);

  localparam int WIDE = NUMERATOR_BITS + 1;

  logic [NUMERATOR_BITS-1:0] remainder;
  logic [DIVISOR_BITS-1:0]   held_divisor;
  logic [$clog2(QUOTIENT_BITS+1)-1:0] position;
  logic [WIDE-1:0]           trial;
  logic [WIDE-1:0]           scaled;

  // The caller guarantees that the quotient fits, so the divisor shifted by the
  // current position never needs more than one bit above the numerator.
  assign scaled = WIDE'(held_divisor) << (position - 1'b1);
  assign trial = WIDE'(remainder) - scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (start) begin
      position <= ($clog2(QUOTIENT_BITS+1))'(QUOTIENT_BITS);
    end else if (busy) begin
      position <= position - 1'b1;
    end
  end

  assign busy = (position != '0);

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator;
      held_divisor <= divisor;
      quotient <= '0;
    end else if (busy) begin
      quotient <= {quotient[QUOTIENT_BITS-2:0], !trial[WIDE-1]};
      if (!trial[WIDE-1]) begin
        remainder <= trial[NUMERATOR_BITS-1:0];
      end
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  quotient_fits: assert property (@(posedge clk) disable iff (!rst_n || !settled)
    start |-> (64'(divisor) << QUOTIENT_BITS) > 64'(numerator));
  /* verilator lint_on SYNCASYNCNET */

endmodule
