// Reset synchronizer that times both edges of the reset to the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic mem_enable,   // falls two cycles before rst_n
  output logic rst_n
);

  logic capture;
  logic [3:0] stage;

  // CAPTURE
  // Only this flop sees the raw reset, so a pulse shorter than a cycle is still caught.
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

  // OUTPUTS
  assign mem_enable = test_mode ? rst_n_async : stage[1];
  assign rst_n = test_mode ? rst_n_async : stage[3];

endmodule
