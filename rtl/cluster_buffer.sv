// Pixel-list memory of the fitter, written by the link and read by the fetch.
module cluster_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,        // for assertions only
  input  logic        mem_enable,
  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_valid,     // at most every other cycle
  input  logic [8:0]  read_addr,
  output logic        data_valid,     // three cycles after read_valid
  output logic [19:0] data            // {dx, dy, value}
);

  logic [31:0] rdata;
  logic [11:0] unused_high;           // written 0
  logic [2:0]  read_delay;

  // MEMORY
  // Port A only writes and port B only reads.
  sram_2p_512x32 u_sram (
    .clk        (clk),
    .mem_enable (mem_enable),
    .a_en       (write_valid),
    .a_we       (1'b1),
    .a_addr     (write_addr),
    .a_wdata    (write_data),
    .a_rdata    (),
    .b_en       (read_valid),
    .b_we       (1'b0),
    .b_addr     (read_addr),
    .b_wdata    (32'd0),
    .b_rdata    (rdata)
  );

  // READ CAPTURE
  // Multicycle path: DOUT is registered in the second cycle after the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 3'b000;
    end else begin
      read_delay <= {read_delay[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[1]) begin
      data <= rdata[19:0];
    end
  end

  assign data_valid = read_delay[2];
  assign unused_high = rdata[31:20];

  // TWO-CYCLE READ RULE
  /* verilator lint_off SYNCASYNCNET */
  read_b_spacing: assert property (@(posedge clk) disable iff (!rst_n || !settled) read_valid |=> !read_valid);
  read_b_capture: assert property (@(posedge clk) disable iff (!rst_n || !settled) $changed(data) |-> $past(read_valid, 3));
  /* verilator lint_on SYNCASYNCNET */

endmodule
