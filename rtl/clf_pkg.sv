// Shared sizes and codes of the pixel, link and event formats.
package clf_pkg;

  // FRAME
  localparam int PAIRS_PER_ROW = 128;
  localparam int ROWS_PER_FRAME = 256;
  localparam int PAIRS_PER_FRAME = PAIRS_PER_ROW * ROWS_PER_FRAME;

  // LABELER FRAME ENDS
  // A tag names one of the frames that can hold closing labels at once: those
  // in the frame-end queue and the frame in stage X.
  localparam int FRAME_END_DEPTH = 8;
  localparam int CLOSE_TAG_BITS = $clog2(FRAME_END_DEPTH + 1);

  // CLUSTER LIMITS
  localparam int FIT_MIN_PIXELS = 3;
  localparam int FIT_MAX_PIXELS = 25;
  localparam int FIT_MAX_ROWS = 6;
  localparam int FIT_MAX_COLUMNS = 25;
  localparam int CHARGE_BITS = 18;
  localparam int COUNT_BITS = 6;

  // LINKS
  localparam int LNK_CREDITS = 8;      // granted by each fitter
  localparam int RES_CREDITS = 4;      // granted by the top to each fitter
  localparam int FITTER_QUEUE = 3;     // clusters queued at one fitter at most
  localparam int FITTERS = 4;
  localparam int FITTER_CHAINS = 8;
  localparam int TOP_CHAINS = 24;      // 23 on clk, the last on pclk

  localparam logic [1:0] FLIT_HEADER = 2'b00;
  localparam logic [1:0] FLIT_PIXELS = 2'b01;
  localparam logic [1:0] FLIT_CONFIG = 2'b10;
  localparam logic [1:0] FLIT_ANSWER = 2'b11;

  // EVENTS
  localparam logic [1:0] KIND_ELECTRON = 2'b00;
  localparam logic [1:0] KIND_MARKER = 2'b01;
  localparam logic [1:0] KIND_OVERSIZE = 2'b10;

  localparam logic [1:0] SOURCE_SINGLE = 2'b00;
  localparam logic [1:0] SOURCE_PAIR = 2'b01;
  localparam logic [1:0] SOURCE_FIT1 = 2'b10;
  localparam logic [1:0] SOURCE_FIT2 = 2'b11;

  // REGISTERS
  localparam logic [31:0] ID_VALUE = 32'h434C_4601;
  localparam logic [11:0] THRESHOLD_RESET = 12'h040;

  // CLOSED CLUSTER RECORD
  // frame_end records carry the frame's flags and zero record fields.
  typedef struct packed {
    logic        frame_end;
    logic [15:0] frame;
    logic [7:0]  x_min;
    logic [7:0]  x_max;
    logic [7:0]  y_min;
    logic [7:0]  y_max;
    logic [17:0] charge;
    logic [5:0]  count;
    logic [7:0]  x_first;
    logic        short_frame;
    logic        long_frame;
    logic        label_miss;
    logic        incomplete;
  } close_record_t;

  // STRIPE WORD
  localparam int STRIPE_FLAG0 = 24;    // pixel 2k joined a cluster
  localparam int STRIPE_FLAG1 = 25;    // pixel 2k+1 joined a cluster

endpackage
