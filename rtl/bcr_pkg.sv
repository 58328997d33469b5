// Pianola-BCR package

package bcr_pkg;

  // sizing
  localparam int SYMBOLS_PER_LANE = 4;
  localparam int S = SYMBOLS_PER_LANE;
  localparam int LANES = 4;
  localparam int POLS = 2;

  // lane word layout
  localparam int WORD_BITS = 128;
  localparam int SAMPLE_BITS = 5;
  localparam int SYMBOL_BITS = 2 * SAMPLE_BITS;
  localparam int PAYLOAD_BITS = POLS * S * SYMBOL_BITS;
  localparam int FLAG_VALID = 127;
  localparam int FLAG_BURST_START = 126;
  localparam int FLAG_IDLE = 125;

  // elastic buffer
  localparam int FIFO_DEPTH = 32;
  localparam int FIFO_PTR_BITS = 6;
  localparam int FIFO_ENTRY_BITS = PAYLOAD_BITS + 3;
  localparam int PARK_MIN_RUN = 32;
  localparam int PARK_START_GAP = 31;
  localparam int PARK_QUIET = 64;
  localparam int PARK_TIMEOUT = 16;
  // An idle is dropped once every lane shows DROP_MARK words above the
  // steady fill of the lagging lane, which is the read in flight plus one
  // entry (the synchronizer hides the rest). The mark is a register: at 1,
  // the release 1.0 value, one gained word drops. Its range is derived in
  // the specification (Deskew).
  localparam int DROP_MARK_BITS = 3;
  localparam int DROP_MARK_MIN = 1;
  localparam int DROP_MARK_MAX = 5;
  localparam int DROP_MARK_DEFAULT = 1;

  // framing
  localparam int PREAMBLE_MIN = 16;
  localparam int PREAMBLE_MAX = 64;
  localparam int PREAMBLE_DEFAULT = 32;
  localparam int SHORT_MARGIN = 16;
  localparam int END_GAP_SLOTS = 16;
  // cycles from a preamble's last word on the aligned stream to the
  // combined estimate at the burst queue
  localparam int ESTIMATE_DELAY = 14;
  localparam int BURST_QUEUE_DEPTH = 4;

  // look-ahead buffer
  localparam int BUF_DELAY = 112;
  localparam int BUF_ADDR_BITS = 7;
  localparam int BUF_HALF_BITS = 64;
  localparam int BUF_FLAG_BITS = 4;

  // angles and sums
  localparam int ANGLE_BITS = 8;
  localparam int UNIT_BITS = 8;
  localparam int UNIT_SCALE = 127;
  localparam int PHASE_BITS = 16;
  localparam int FE_SUM_BITS = 18;
  localparam int FE_TOTAL_BITS = 20;
  localparam int BSUM_BITS = 11;
  localparam int WSUM_BITS = 13;
  localparam int OUT_SAMPLE_BITS = 6;

  // scan
  localparam int LANE_SCAN_CHAINS = 2;
  localparam int CORE_SCAN_CHAINS = 4;
  localparam int PART_SCAN_CHAINS = LANE_SCAN_CHAINS + CORE_SCAN_CHAINS;
  localparam int TOP_CORE_SCAN_CHAINS = 2;
  localparam int TOP_APB_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = LANES * PART_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_APB_SCAN_CHAINS;

endpackage
