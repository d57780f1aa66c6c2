package tdcp_pkg;

  // sizing
  localparam int NUM_CHANNELS = 16;
  localparam int CH_W = 5;
  localparam int GROUP_SIZE = 4;
  localparam int NUM_GROUPS = (NUM_CHANNELS + GROUP_SIZE - 1) / GROUP_SIZE;

  // memories
  localparam int RING_AW = 9;
  localparam int LOS_AW = 8;
  localparam int LOOPST_AW = 8;
  localparam int PROMPT_AW = 9;
  localparam int SOL_AW = 8;

  // number formats
  localparam int ACC_W = 20;
  localparam int PHASE_W = 64;
  localparam int DELTA_W = 48;

  // aiding filter: extra fraction bits of the solution accumulators
  localparam int AID_SHIFT = 5;

  // record types on the stream
  localparam logic [7:0] REC_PROMPT = 8'h50;
  localparam logic [7:0] REC_SOLUTION = 8'h53;
  localparam int PROMPT_WORDS = 2;
  localparam int SOLUTION_WORDS = 8;

  // records waiting for the prompt FIFO's port, at most half of a burst of NUM_CHANNELS takes because
  // the port writes one record in two cycles and a channel is taken again only after a whole code
  localparam int PROMPT_SLOTS = (NUM_CHANNELS + 1) / 2;

  // channel register offsets (word index within a channel's 16-word block)
  localparam logic [3:0] CH_CTRL = 4'h0;
  localparam logic [3:0] CH_START = 4'h1;
  localparam logic [3:0] CH_CARR_RATE = 4'h2;
  localparam logic [3:0] CH_CODE_RATE = 4'h3;
  localparam logic [3:0] CH_STATUS = 4'h4;
  localparam logic [3:0] CH_CARR_INC = 4'h5;
  localparam logic [3:0] CH_AID_RATE = 4'h6;
  localparam logic [3:0] CH_LOOP_INT = 4'h7;
  localparam logic [3:0] CH_LOOP_PROP = 4'h8;
  localparam logic [3:0] CH_SNAP_LO = 4'h9;
  localparam logic [3:0] CH_SNAP_HI = 4'hA;

  // dump record carried from a channel to the loop engine
  typedef struct packed {
    logic signed [ACC_W-1:0] ie;
    logic signed [ACC_W-1:0] qe;
    logic signed [ACC_W-1:0] ip;
    logic signed [ACC_W-1:0] qp;
    logic signed [ACC_W-1:0] il;
    logic signed [ACC_W-1:0] ql;
    logic signed [31:0] loop_int;
    logic [31:0] code_rate;
    logic aided;
    logic fresh;
    logic system;
  } dump_t;

  // snapshot carried from a channel to the phase-delta unit
  typedef struct packed {
    logic [PHASE_W-1:0] phase;
    logic track_ok;
    logic enabled;
    logic aided;
    logic system;
  } snap_t;

  // host configuration, held in the core-side register file
  typedef struct packed {
    logic solver_en;
    logic aid_en;
    logic integrity_en;
    logic prompt_stream_en;
    logic solution_stream_en;
    logic [16:0] samples_expected;
    logic [7:0] samples_tolerance;
    logic [31:0] chi2_threshold;
    logic [31:0] pivot_floor;
    logic [4:0] pll_kp_shift;
    logic [4:0] pll_ki_shift;
    logic [4:0] fll_kf_shift;
    logic [4:0] dll_kp_shift;
    logic [4:0] dll_ki_shift;
    logic [3:0] lock_threshold;
    logic [15:0] lock_min_amp;
  } cfg_t;

  // phase-delta unit status
  typedef struct packed {
    logic [15:0] epoch;
    logic [15:0] dropped_marks;
    logic [16:0] last_samples;
    logic last_epoch_valid;
    logic busy;
    logic [15:0] ring_mask;
  } pd_status_t;

  // solver status and the latest solution
  typedef struct packed {
    logic [31:0] vel_x;
    logic [31:0] vel_y;
    logic [31:0] vel_z;
    logic [31:0] drift;
    logic [31:0] chi2;
    logic [7:0] sol_code;
    logic [7:0] used;
    logic [7:0] excluded;
    logic [15:0] sol_epoch;
    logic [15:0] vel_cycles;
    logic [15:0] solve_cycles;
    logic front_valid;
    logic front_index;
    logic commit_pending;
    logic [15:0] sol_drops;
  } sv_status_t;

  // loop engine status
  typedef struct packed {
    logic [15:0] prompt_drops;
    logic [15:0] dumps;
  } le_status_t;

  // one-cycle interrupt events in the core domain
  typedef struct packed {
    logic solution;
    logic no_solution;
    logic mark_dropped;
    logic epoch_invalid;
    logic fifo_drop;
  } irq_events_t;

endpackage
