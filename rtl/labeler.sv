// Single-pass 8-connected labeler, two pixels a cycle.
module labeler
  import clf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mem_enable,
  input  logic [11:0]   threshold,          // sampled at pix_sof
  // PIXELS, registered at the pins by the top
  input  logic          pix_valid,
  input  logic          pix_sof,
  input  logic [23:0]   pix_data,
  // STRIPE BUFFER WRITE
  output logic          stripe_we,
  output logic [8:0]    stripe_row,         // {frame[0], row}
  output logic [6:0]    stripe_pair,
  output logic [31:0]   stripe_word,
  // CLOSED CLUSTERS
  output logic          close_valid,
  input  logic          close_ready,
  output close_record_t close_data,
  // STATUS
  output logic          frame_started,      // pulse: a pix_sof was taken
  output logic          label_miss,         // pulse: a run was treated as background
  output logic          close_lost          // pulse: a closed cluster found the FIFO full
);

endmodule
