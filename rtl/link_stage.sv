// Register stages on one partition link, flits one way and credits the other.
module link_stage #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  // SENDER SIDE
  input  logic        src_valid,
  input  logic [63:0] src_data,
  output logic        src_credit,
  // RECEIVER SIDE
  output logic        dst_valid,
  output logic [63:0] dst_data,
  input  logic        dst_credit
);

  if (STAGES == 0) begin : g_wire

    assign dst_valid = src_valid;
    assign dst_data = src_data;
    assign src_credit = dst_credit;

  end else begin : g_stages

    logic [STAGES-1:0]       valid;
    logic [STAGES-1:0][63:0] data;
    logic [STAGES-1:0]       credit;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= '0;
        credit <= '0;
      end else begin
        for (int i = 0; i < STAGES; i++) begin
          valid[i] <= (i == 0) ? src_valid : valid[i-1];
          credit[i] <= (i == 0) ? dst_credit : credit[i-1];
        end
      end
    end

    // DATA
    // Flit data needs no reset because the valid bit travels beside it.
    always_ff @(posedge clk) begin
      for (int i = 0; i < STAGES; i++) begin
        data[i] <= (i == 0) ? src_data : data[i-1];
      end
    end

    assign dst_valid = valid[STAGES-1];
    assign dst_data = data[STAGES-1];
    assign src_credit = credit[STAGES-1];

  end

endmodule
