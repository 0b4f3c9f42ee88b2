// Reset synchronizer that times both edges of the reset to the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic mem_enable,   // falls two cycles before rst_n
  output logic rst_n,
  output logic settled       // for assertions only: the reset has reached the registers
);

  logic capture;
  logic [3:0] stage;

  // CAPTURE
  // The raw reset clears this flop at once, so a pulse shorter than a cycle is still caught.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      capture <= 1'b0;
    end else begin
      capture <= 1'b1;
    end
  end

  // SYNCHRONIZE
  // No asynchronous reset here: assertion reaches the SRAM enables and the
  // registers on clock edges, two cycles apart.
  always_ff @(posedge clk) begin
    stage <= {stage[2:0], capture};
  end

  // SETTLED
  // From power-up the stages hold no defined value for four cycles, so the
  // assertions of the units wait until the synchronized reset has been seen.
  // A simulator may see no falling edge of a reset that starts low, so the
  // raw reset also closes the output directly.
  logic settled_seen;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      settled_seen <= 1'b0;
    end else if (!stage[3]) begin
      settled_seen <= 1'b1;
    end
  end

  assign settled = settled_seen & rst_n_async;

  // OUTPUTS
  assign mem_enable = test_mode ? rst_n_async : stage[1];
  assign rst_n = test_mode ? rst_n_async : stage[3];

endmodule
