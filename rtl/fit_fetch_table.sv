// Lookup table memory that serves one access a cycle over two half-rate ports.
module fit_fetch_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,        // for assertions only
  input  logic        mem_enable,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic        data_valid,     // three cycles after a read request
  output logic [31:0] data
);

  logic        use_b;
  logic        a_read;
  logic        b_read;
  logic [31:0] a_rdata;
  logic [31:0] b_rdata;
  logic [1:0]  a_delay;
  logic [1:0]  b_delay;
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic        a_valid;
  logic        b_valid;

  // PORT CHOICE
  // A port read in the last cycle is still busy, so the access goes to the other one.
  assign use_b = a_delay[0];
  assign a_read = request & !write & !use_b;
  assign b_read = request & !write & use_b;

  sram_2p_512x32 u_sram (
    .clk        (clk),
    .mem_enable (mem_enable),
    .a_en       (request & !use_b),
    .a_we       (write),
    .a_addr     (addr),
    .a_wdata    (wdata),
    .a_rdata    (a_rdata),
    .b_en       (request & use_b),
    .b_we       (write),
    .b_addr     (addr),
    .b_wdata    (wdata),
    .b_rdata    (b_rdata)
  );

  // READ CAPTURE
  // Multicycle path: each DOUT is registered in the second cycle after its read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_delay <= 2'b00;
      b_delay <= 2'b00;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_delay <= {a_delay[0], a_read};
      b_delay <= {b_delay[0], b_read};
      a_valid <= a_delay[1];
      b_valid <= b_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (a_delay[1]) begin
      a_data <= a_rdata;
    end
    if (b_delay[1]) begin
      b_data <= b_rdata;
    end
  end

  assign data_valid = a_valid | b_valid;
  assign data = b_valid ? b_data : a_data;

  // TWO-CYCLE READ RULE
  /* verilator lint_off SYNCASYNCNET */
  read_a_spacing: assert property (@(posedge clk) disable iff (!rst_n || !settled) a_read |=> !a_read);
  read_b_spacing: assert property (@(posedge clk) disable iff (!rst_n || !settled) b_read |=> !b_read);
  read_a_capture: assert property (@(posedge clk) disable iff (!rst_n || !settled) $changed(a_data) |-> $past(a_read, 3));
  read_b_capture: assert property (@(posedge clk) disable iff (!rst_n || !settled) $changed(b_data) |-> $past(b_read, 3));
  /* verilator lint_on SYNCASYNCNET */

endmodule
