// Returns events in frame order and routes configuration answers.
module merger
  import clf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  // CLASSIFIER
  input  logic             frame_begin,
  input  logic [15:0]      frame_begin_number,
  input  logic             frame_begin_admit,
  input  logic             local_valid,
  input  logic [63:0]      local_data,
  input  logic             dispatch,
  input  logic             frame_end,
  input  logic [4:0]       frame_end_flags,
  input  logic [15:0]      frame_end_clusters,
  output logic [15:0]      out_frame,
  output logic [3:0]       result_done,
  // RESULT LINKS, after the link stages
  input  logic [3:0]       res_valid,
  input  logic [3:0][63:0] res_data,
  output logic [3:0]       res_credit,
  // EVENTS, to the output skid buffer
  output logic             evt_valid,
  input  logic             evt_ready,
  output logic [63:0]      evt_data,
  // CONFIGURATION ANSWERS
  output logic             answer_valid,
  output logic [1:0]       answer_fitter,
  output logic [7:0]       answer_tag,
  output logic [31:0]      answer_data,
  // STATUS
  output logic             count_drop_event
);

endmodule
