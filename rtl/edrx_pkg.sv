// ============================================================================
// edrx_pkg.sv : sizes, configuration and status types
// ============================================================================

package edrx_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int NUM_HYP      = 4;
  localparam int MAX_HYP      = 7;
  localparam int HYP_W        = 3;

  // ---------------------------------------------------------------- symbol geometry
  localparam int CODE_LEN     = 31;
  localparam int CHIPS_PER_WORD = 8;
  localparam int NUM_BINS     = 496;
  localparam int WORDS_PER_SYM = 62;
  localparam int BIN_W        = 9;
  localparam int SYMS_PER_SEG = 8;
  localparam int SEGS_PER_GRP = 4;

  // ---------------------------------------------------------------- widths
  localparam int ENERGY_W     = 5;
  localparam int WORD_W       = CHIPS_PER_WORD * ENERGY_W;
  localparam int CHIP_W       = 24;
  localparam int SEG_BIN_W    = 16;
  localparam int PROF_W       = 10;
  localparam int CORR_W       = 14;
  localparam int SUM_W        = 19;
  localparam int DRIFT_W      = 7;
  localparam int DIFF_W       = 15;
  localparam int WEIGHT_W     = 4;

  // ---------------------------------------------------------------- receiver states
  typedef enum logic [2:0] {
    STATE_IDLE    = 3'd0,
    STATE_SEARCH  = 3'd1,
    STATE_SFD     = 3'd2,
    STATE_PHR     = 3'd3,
    STATE_PAYLOAD = 3'd4
  } edrx_state_e;

  // ---------------------------------------------------------------- configuration, clk side
  typedef struct packed {
    logic [CODE_LEN-1:0]              code_mag;
    logic [7:0]                       det_ratio;
    logic [7:0]                       fp_frac;
    logic [CORR_W-1:0]                fp_floor;
    logic [14:0]                      scr_seed;
    logic [7:0]                       sfd_timeout;
    logic [MAX_HYP-1:0][DRIFT_W-1:0]  drift;
  } edrx_cfg_t;

  localparam int CFG_W = $bits(edrx_cfg_t);

  // Drift steps half a bin per segment apart, zero included
  localparam edrx_cfg_t CFG_RESET = '{
    code_mag:    '0,
    det_ratio:   8'h30,
    fp_frac:     8'h40,
    fp_floor:    '0,
    scr_seed:    '0,
    sfd_timeout: 8'd80,
    drift:       {-7'sd24, 7'sd24, 7'sd16, 7'sd8, 7'sd0, -7'sd8, -7'sd16}
  };

  // ---------------------------------------------------------------- status, clk side
  typedef struct packed {
    logic [15:0]         sfd_timeouts;
    logic [15:0]         detections;
    logic [2:0]          state;
    logic                det_hit;
    logic [BIN_W-1:0]    det_phase;
    logic [HYP_W-1:0]    det_hyp;
    logic [CORR_W-1:0]   det_peak;
    logic [SUM_W-1:0]    det_sum;
    logic [7:0]          search_last;
    logic [7:0]          search_max;
    logic [BIN_W-1:0]    fp_bin;
    logic [CHIP_W-1:0]   timestamp;
    logic [18:0]         phr_bits;
    logic                phr_ok;
    logic                phr_corrected;
    logic [15:0]         frame_count;
    logic [15:0]         error_count;
  } edrx_status_t;

  localparam int STATUS_W = $bits(edrx_status_t);

endpackage
