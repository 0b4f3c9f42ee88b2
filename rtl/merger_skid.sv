// Output register and skid register for the event stream at the pins.
module merger_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,   // scan_en or test_mode
  // FROM THE MERGER
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  // PINS
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        out_free;
  logic        in_take;

  // The merger sees a registered ready. evt_ready itself only selects the load of the
  // output register, one mux in front of the pin flops, because a valid/ready source
  // must change its output in the cycle after a transfer.
  assign in_ready = ~skid_valid;
  assign in_take = in_valid & ~skid_valid;
  assign out_free = ~evt_valid | evt_ready;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        evt_valid <= skid_valid | in_take;
        skid_valid <= 1'b0;
      end else if (in_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_data <= '0;
    end else if (out_free) begin
      evt_data <= skid_valid ? skid_data : in_data;
    end
  end

  // The skid register loads on every take and is read only when the output register
  // was full at the take. Its gate then needs no evt_ready, which arrives late.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_take),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
