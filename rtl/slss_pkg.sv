// ============================================================================
// slss_pkg.sv
// Shared sizes, register map and report codes
// ============================================================================

package slss_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES          = 16;
  localparam int SEARCH_LANES   = 16;
  localparam int CAPTURE_SLOTS  = 2 * LANES;
  localparam int PEERS          = 64;

  localparam int SAMPLE_W       = 16;
  localparam int LANE_SAMPLE_W  = 4;
  localparam int LANE_RESULT_W  = 13;
  localparam int INDEX_W        = 12;
  localparam int SUBFRAME_W     = 16;
  localparam int LAG_W          = 16;

  localparam int SUBFRAME_SAMPLES = 3840;
  localparam int SPSS_LENGTH      = 128;
  localparam int SYMBOL_SAMPLES   = 137;
  localparam int SSS_OFFSET       = 274;
  localparam int SSB_LEAD         = 148;
  localparam int SSB_SAMPLES      = 1920;
  localparam int RING_SAMPLES     = 1024;
  localparam int SLOT_CYCLES      = 20;
  localparam int ROWS             = 16;
  localparam int ROW_TAPS         = 8;

  // ---------------------------------------------------------------------------
  // Command opcodes
  // ---------------------------------------------------------------------------
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_PEER_READ  = 8'h03;
  localparam logic [7:0] OP_PEER_WRITE = 8'h04;
  localparam logic [7:0] OP_PEER_CLEAR = 8'h05;

  // ---------------------------------------------------------------------------
  // Report types
  // ---------------------------------------------------------------------------
  localparam logic [3:0] RPT_DETECT    = 4'h1;
  localparam logic [3:0] RPT_SSS       = 4'h2;
  localparam logic [3:0] RPT_PEER      = 4'h3;
  localparam logic [3:0] RPT_SYNC      = 4'h4;
  localparam logic [3:0] RPT_READ_DATA = 4'h5;
  localparam logic [3:0] RPT_PEER_DATA = 4'h6;
  localparam logic [3:0] RPT_ERROR     = 4'h7;
  localparam logic [3:0] RPT_OCCASION  = 4'h8;

  // ---------------------------------------------------------------------------
  // Error codes
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ERR_CMD_MALFORMED    = 8'h01;
  localparam logic [7:0] ERR_FIFO_OVERFLOW_A  = 8'h02;
  localparam logic [7:0] ERR_FIFO_OVERFLOW_B  = 8'h03;
  localparam logic [7:0] ERR_ANT_DROPPED_A    = 8'h04;
  localparam logic [7:0] ERR_ANT_DROPPED_B    = 8'h05;
  localparam logic [7:0] ERR_RING_OVERRUN_SMP = 8'h06;
  localparam logic [7:0] ERR_RING_OVERRUN_SSS = 8'h07;
  localparam logic [7:0] ERR_REPORT_LOST      = 8'h08;

  // ---------------------------------------------------------------------------
  // Register addresses
  // ---------------------------------------------------------------------------
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0001;
  localparam logic [15:0] REG_OCCASION     = 16'h0002;
  localparam logic [15:0] REG_THRESHOLD    = 16'h0003;
  localparam logic [15:0] REG_WINDOW_SHIFT = 16'h0004;
  localparam logic [15:0] REG_DEROT_FREQ_A = 16'h0005;
  localparam logic [15:0] REG_DEROT_FREQ_B = 16'h0006;
  localparam logic [15:0] REG_GNSS_TIMEOUT = 16'h0007;
  localparam logic [15:0] REG_BS_TIMEOUT   = 16'h0008;
  localparam logic [15:0] REG_PEER_TIMEOUT = 16'h0009;
  localparam logic [15:0] REG_SSS_REVISIT  = 16'h000A;
  localparam logic [15:0] REG_STATUS       = 16'h0010;
  localparam logic [15:0] REG_LAGS_DONE    = 16'h0011;
  localparam logic [15:0] REG_LAG_BUSY     = 16'h0012;
  localparam logic [15:0] REG_SAMPLES_IN   = 16'h0013;
  localparam logic [15:0] REG_SYNC_STATE   = 16'h0014;
  localparam logic [15:0] REG_REPORT_LOST  = 16'h0015;
  localparam logic [15:0] REG_TIMEBASE     = 16'h0016;
  localparam logic [15:0] REG_PPS_STAMP    = 16'h0017;
  localparam logic [15:0] REG_BS_STAMP     = 16'h0018;

  localparam logic [31:0] ID_VALUE = 32'h534C_5353;

  // ---------------------------------------------------------------------------
  // Configuration from the command interface
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        search_enable;
    logic [1:0]  antenna_enable;
    logic        sss_enable;
    logic        sample_enable;
    logic        priority_mode;
    logic        peer_reports;
    logic        detect_reports;
    logic [15:0] occasion_period;
    logic [15:0] occasion_offset;
    logic [7:0]  threshold;
    logic [3:0]  window_shift;
    logic [23:0] derot_freq_a;
    logic [23:0] derot_freq_b;
    logic [15:0] gnss_timeout;
    logic [15:0] bs_timeout;
    logic [7:0]  peer_timeout;
    logic [7:0]  sss_revisit;
  } config_t;

endpackage
