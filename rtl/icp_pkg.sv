// Montargis-ICP shared types

package icp_pkg;

  // frame and band geometry
  localparam int COLS = 320;
  localparam int BAND_SLOTS = 24;
  localparam int MAX_HEIGHT = 480;
  localparam int PIXEL_W = 117;
  localparam int ENTRIES = 28;

  // Gate levels between the registers of a multiply-add tree. Eleven close 625 ps at SS once the layout has
  // repaired them, as thirteen closed 714 ps.
  localparam int STAGE_DEPTH = 10;

  // slot context carried alongside the band read
  localparam int CTX_W = 225;

  // configuration as copied into the core at START
  typedef struct packed {
    logic signed [8:0][17:0] rot;
    logic signed [2:0][23:0] trans;
    logic [15:0] fx;
    logic [15:0] fy;
    logic [17:0] cx;
    logic [17:0] cy;
    logic [8:0]  height;
    logic [4:0]  lead;
    logic [19:0] depth_gate;
    logic signed [15:0] normal_gate;
    logic [11:0] intensity_gate;
    logic [4:0]  shift_geo;
    logic [4:0]  shift_pho;
    logic [15:0] weight_geo;
    logic [15:0] weight_pho;
  } icp_cfg_t;

  // one source slot as it enters the pipeline
  typedef struct packed {
    logic signed [2:0][19:0] p;
    logic signed [2:0][15:0] n;
    logic [11:0] intensity;
    logic        pvalid;
    logic        eor;
    logic        eof;
    logic [15:0] row;
  } icp_slot_t;

endpackage
