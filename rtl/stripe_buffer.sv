// Eight-row ring of pixel pairs in four two-port SRAMs.
module stripe_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mem_enable,
  // WRITE, from the labeler
  input  logic             wr_en,
  input  logic [8:0]       wr_row,          // {frame[0], row}
  input  logic [6:0]       wr_pair,
  input  logic [31:0]      wr_word,
  output logic [8:0]       write_row,       // row of the last word written
  output logic [6:0]       write_pair,      // and its pair
  // READ, one port a bank; bank = row mod 4, address = 128 * ((row / 4) mod 2) + pair
  input  logic [3:0]       rd_en,
  input  logic [3:0][7:0]  rd_addr,
  output logic [3:0][31:0] rd_data          // valid two cycles after rd_en
);

  // WRITE REGISTERS
  // The labeler sits in the band below, so the write is registered again at the macros.
  logic        write_enable;
  logic [8:0]  write_row_next;
  logic [6:0]  write_pair_next;
  logic [7:0]  write_address;
  logic [31:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_row <= 9'd0;
      write_pair <= 7'd0;
    end else begin
      write_enable <= wr_en;
      if (write_enable) begin
        write_row <= write_row_next;
        write_pair <= write_pair_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_row_next <= wr_row;
    write_pair_next <= wr_pair;
    write_address <= {wr_row[2], wr_pair};
    write_word <= wr_word;
  end

  // BANKS
  logic [3:0][31:0] bank_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_2p_256x32 u_sram (
      .clk        (clk),
      .mem_enable (mem_enable),
      .a_en       (write_enable && write_row_next[1:0] == 2'(bank)),
      .a_we       (1'b1),
      .a_addr     (write_address),
      .a_wdata    (write_word),
      .a_rdata    (),
      .b_en       (rd_en[bank]),
      .b_we       (1'b0),
      .b_addr     (rd_addr[bank]),
      .b_wdata    (32'd0),
      .b_rdata    (bank_rdata[bank])
    );
  end

  // READ REGISTERS
  always_ff @(posedge clk) begin
    rd_data <= bank_rdata;
  end

endmodule
