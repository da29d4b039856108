// Shared widths, geometry constants and the event schedule.
package extender_pkg;

  // GEOMETRY
  localparam int N_LANES_IN   = 24;
  localparam int N_LANES_OUT  = 8;
  localparam int N_SEED       = 12;
  localparam int N_PROJ       = 6;
  localparam int N_REGIONS    = 8;
  localparam int N_MATCH      = 16;
  localparam int N_CAND       = 12;

  localparam int R1_KR = 736;
  localparam int R2_KR = 1144;
  localparam int R3_KR = 1624;
  localparam int R4_KR = 2192;

  localparam int SEED_BIN_WIDTH   = 1366;   // layer 1 phi bin of one seed engine
  localparam int SEED_OUTER_MARGIN = 1366;  // layer 2 margin around the bin
  localparam int SEED_OUTER_MARGIN_SET1 = 1771;   // the same in window set 1
  localparam int REGION_MARGIN    = 256;    // match engine stub memory overlap

  // FORMATS
  localparam int STUB_W      = 36;
  localparam int INDEX_W     = 7;
  localparam int TRACKLET_W  = 72;
  localparam int PROJ_W      = 36;
  localparam int CAND_W      = 96;
  localparam int STUB_MEM_W  = 50;          // stub, index and SECDED
  localparam int TABLE_W     = 18;          // 12 data bits and SECDED

  typedef struct packed {
    logic signed [6:0]  roff;
    logic signed [11:0] z;
    logic        [13:0] phi;
    logic signed [2:0]  bend;
  } stub_t;

  typedef struct packed {
    logic signed [13:0] rinv;
    logic signed [17:0] phi0;
    logic signed [13:0] tanl;
    logic signed [11:0] z0;
    logic        [6:0]  index1;
    logic        [6:0]  index2;
  } tracklet_t;

  typedef struct packed {
    logic        [10:0] phi;
    logic signed [8:0]  z;
    logic        [5:0]  number;
    logic signed [5:0]  rinv_slope;
    logic signed [3:0]  tanl_slope;
  } projection_t;

  typedef struct packed {
    logic [2:0] unit;
    logic [5:0] number;
    logic [6:0] index;
    logic [7:0] score;
  } match_result_t;

  typedef struct packed {
    logic signed [13:0] rinv;
    logic signed [17:0] phi0;
    logic signed [13:0] tanl;
    logic signed [9:0]  z0;
    logic        [6:0]  index1;
    logic        [6:0]  index2;
    logic        [6:0]  index3;
    logic        [6:0]  index4;
    logic        [1:0]  hits;          // bit 0 layer 3, bit 1 layer 4
    logic        [7:0]  quality;
    logic        [1:0]  spare;
  } candidate_t;

  // CONTROL TO ENGINES
  // The window set leads, so that a concatenation of the other fields alone gives set 0.
  typedef struct packed {
    logic       window_set;         // CONTROL bit 0 of the event
    logic       start;              // tick 0 of the stage window
    logic       valid;              // event is valid
    logic [7:0] event_number;       // page is the low bits
  } sched_t;

  typedef struct packed {
    logic [12:0] rinv_max;
    logic [12:0] rinv_max_set1;
    logic [12:0] tanl_max;
    logic [10:0] z0_max;
    logic        window_set;         // read by the sequencer alone
    logic [23:0] lane_enable;
  } cfg_t;

  // Table port B numbering: bend 0-11, inverse radius 12-23, window 24-39
  localparam int N_TABLES = 40;

  // SCHEDULE
  localparam int EVENT_TICKS   = 40;
  localparam int PAGES         = 8;
  localparam int ROUTER_START  = 0;
  localparam int ROUTER_TICKS  = 25;
  localparam int SEED_START    = 27;
  localparam int PROJ_START    = 79;
  localparam int MATCH_START   = 125;
  localparam int RANK_START    = 177;
  localparam int FRAME_READY   = 223;
  localparam int WINDOW_TICKS  = 40;
  localparam int SEED_PIPE     = 12;
  localparam int PROJ_PIPE     = 6;
  localparam int MATCH_PIPE    = 12;
  localparam int RANK_PIPE     = 6;

  localparam int MAX_PAIRS        = 40;
  localparam int MAX_TRACKLETS    = 40;
  localparam int PROJ_SLOTS       = 4;
  localparam int PROJ_PAGES       = 4;
  localparam int RESULT_SLOTS     = 16;
  localparam int RESULT_PAGES     = 4;
  localparam int RANK_LIST        = 16;

  // LANE FRAMES
  localparam logic [9:0] K28_5_RDN = 10'b0011111010;  // sent with running disparity negative
  localparam int FRAME_CHARS = 24;
  localparam int FRAME_LANE_TICKS = 60;

endpackage
