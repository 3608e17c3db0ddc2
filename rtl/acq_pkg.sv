// Bowfell-ACQ package

package acq_pkg;

  // lanes, allowed from 8 to 12, set from the first cell count
  localparam int LANES = 8;

  // snapshot geometry
  localparam int SNAP_WORDS = 2046;
  localparam int SNAP_SAMPLES = 16368;
  localparam int MS_SAMPLES = 4092;

  // broadcast sideband codes
  typedef enum logic [2:0] {
    WORD_NONE     = 3'd0,
    WORD_FIRST    = 3'd1,
    WORD_SPLIT    = 3'd2,
    WORD_BOUNDARY = 3'd3,
    WORD_LAST     = 3'd4
  } word_code_t;

  // link packet types
  localparam logic [3:0] PKT_NULL         = 4'd0;
  localparam logic [3:0] PKT_SLOT_CONFIG  = 4'd1;
  localparam logic [3:0] PKT_TABLE_WRITE  = 4'd2;
  localparam logic [3:0] PKT_SEARCH_START = 4'd3;
  localparam logic [3:0] PKT_RESULTS_DUMP = 4'd4;
  localparam logic [3:0] PKT_ABORT        = 4'd5;

  // reseed record types
  localparam logic [3:0] REC_FLUSH  = 4'd0;
  localparam logic [3:0] REC_RESEED = 4'd1;
  localparam logic [3:0] REC_STATUS = 4'd2;
  localparam logic [3:0] REC_DIAG   = 4'd3;

  // reseed status
  localparam logic [3:0] RSD_OK      = 4'd0;
  localparam logic [3:0] RSD_NO_PEAK = 4'd1;
  localparam logic [3:0] RSD_RANGE   = 4'd2;

  // status codes
  localparam logic [3:0] ST_REJECT_BUSY    = 4'd1;
  localparam logic [3:0] ST_REJECT_FORMAT  = 4'd2;
  localparam logic [3:0] ST_CAPTURE_DONE   = 4'd3;
  localparam logic [3:0] ST_CAPTURE_ERROR  = 4'd4;
  localparam logic [3:0] ST_SEARCH_DONE    = 4'd5;
  localparam logic [3:0] ST_SEARCH_ABORTED = 4'd6;
  localparam logic [3:0] ST_NO_RESULTS     = 4'd7;

  // causes of capture errors and aborts
  localparam logic [1:0] CAUSE_WAKE_ABORT  = 2'd1;
  localparam logic [1:0] CAUSE_ABORT       = 2'd1;
  localparam logic [1:0] CAUSE_SAMPLE_RST  = 2'd2;
  localparam logic [1:0] CAUSE_SAMPLE_STOP = 2'd3;

  // hypothesis as loaded into a lane's shadow registers
  typedef struct packed {
    logic        active;
    logic [6:0]  index;
    logic [3:0]  slot;
    logic [31:0] freq;
    logic [23:0] rate;
    logic [11:0] chip_frac;
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [9:0]  g2_taps;
  } lane_hyp_t;

  // one pass result of a lane
  typedef struct packed {
    logic [6:0]  index;
    logic [3:0]  slot;
    logic [31:0] energy;
    logic [15:0] last_i;
    logic [15:0] last_q;
  } lane_result_t;

endpackage
