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
  // READ, one port a bank; bank = row mod 4, address = 128 * ((row / 4) mod 2) + pair
  input  logic [3:0]       rd_en,
  input  logic [3:0][7:0]  rd_addr,
  output logic [3:0][31:0] rd_data          // valid two cycles after rd_en
);

endmodule
