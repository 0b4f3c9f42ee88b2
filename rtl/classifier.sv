// Classifies closed clusters and dispatches the larger ones to the fitters.
module classifier
  import clf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  // CLOSED CLUSTERS
  input  logic             close_valid,
  output logic             close_ready,
  input  close_record_t    close_data,
  // STRIPE BUFFER READ
  input  logic [8:0]       stripe_write_row,
  output logic [3:0]       stripe_rd_en,
  output logic [3:0][7:0]  stripe_rd_addr,
  input  logic [3:0][31:0] stripe_rd_data,
  // LINKS TO THE FITTERS, before the link stages
  output logic [3:0]       lnk_valid,
  output logic [3:0][63:0] lnk_data,
  input  logic [3:0]       lnk_credit,
  // CONFIGURATION FLITS FROM CSR
  input  logic             cfg_valid,
  input  logic [1:0]       cfg_fitter,
  input  logic [63:0]      cfg_flit,
  output logic             cfg_ready,       // the flit was sent this cycle
  input  logic             hold,
  // MERGER
  input  logic [15:0]      out_frame,       // frame whose end marker is next
  input  logic [3:0]       result_done,     // pulse: a fitter's cluster returned its last event
  output logic             frame_begin,     // pulse: classification of a frame starts
  output logic [15:0]      frame_begin_number,
  output logic             frame_begin_admit,
  output logic             local_valid,     // single, pair or oversize event of the current frame
  output logic [63:0]      local_data,
  output logic             dispatch,        // pulse: a cluster of the current frame went to a fitter
  output logic             frame_end,       // pulse: the current frame has no more clusters
  output logic [4:0]       frame_end_flags, // {dropped, incomplete, label, long, short}
  output logic [15:0]      frame_end_clusters,
  // STATUS
  output logic [3:0]       fitter_idle,     // no cluster queued at the fitter
  output logic             count_cluster,   // pulses for the counters
  output logic             count_fit,
  output logic             count_drop_fit,
  output logic             count_drop_frame,
  output logic             count_lost
);

endmodule
