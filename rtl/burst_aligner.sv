// Lane aligner

module burst_aligner
  import bcr_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // configuration and status
  input  logic                               cfg_enable,
  input  logic                               cfg_loaded,
  input  logic [DROP_MARK_BITS-1:0]          cfg_drop_mark,
  output logic                               evt_loss,
  output logic                               evt_drop,
  output logic [2:0]                         evt_overflow,
  output logic                               sts_aligned,
  output logic [LANES-1:0]                   sts_lanes_ready,
  output logic                               sts_searching,

  // commands, common to the four lanes
  output logic                               aln_search,
  output logic                               aln_release,
  output logic                               aln_read,
  output logic                               aln_drop,
  output logic                               aln_flush,

  // lane state
  input  logic [LANES-1:0]                   sts_overflow,
  input  logic [LANES-1:0]                   aln_ready,
  input  logic [LANES-1:0]                   aln_parked,
  input  logic [LANES-1:0][5:0]              aln_level,
  input  logic [LANES-1:0]                   aln_head_idle,
  input  logic [LANES-1:0]                   aln_next_idle,
  input  logic [LANES-1:0]                   buf_wvalid,
  input  logic [LANES-1:0][2:0]              buf_wflags,

  // aligned stream
  output logic                               slot_word,
  output logic                               slot_loss
);

  localparam int FLAG_IDLE_BIT = 0;
  localparam int TIMER_BITS = $clog2(PARK_TIMEOUT + 1);

  // Give each active state a bit of its own, sent as status
  typedef enum logic [1:0] {
    WAIT = 2'b00,
    SEARCH = 2'b01,
    ALIGNED = 2'b10
  } state_t;

  state_t                      state;
  state_t                      state_next;
  logic [TIMER_BITS-1:0]       park_timer;
  logic                        park_started;
  logic                        word_expected;

  // Count the entries of the command in flight
  logic [1:0]                  in_flight;
  logic [LANES-1:0]            lane_can_read;
  logic [LANES-1:0]            lane_can_drop;
  logic [LANES-1:0]            lane_head_idle;
  logic                        can_read;
  logic                        can_drop;

  assign in_flight = aln_drop ? 2'd2 : {1'b0, aln_read | aln_release};

  // Keep the least levels for a drop in registers, one for no read in
  // flight and one for a read or release in flight, so that the drop
  // decision compares each level with a register and not with a sum. They
  // follow the core copy of the mark one cycle later. No drop is chosen
  // while a drop is in flight, so its level is not needed.
  localparam int DROP_LEVEL_BITS = DROP_MARK_BITS + 1;
  logic [DROP_LEVEL_BITS-1:0]  drop_level_idle;
  logic [DROP_LEVEL_BITS-1:0]  drop_level_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_level_idle <= DROP_LEVEL_BITS'(DROP_MARK_DEFAULT + 1);
      drop_level_busy <= DROP_LEVEL_BITS'(DROP_MARK_DEFAULT + 2);
    end else begin
      drop_level_idle <= DROP_LEVEL_BITS'(cfg_drop_mark) + DROP_LEVEL_BITS'(1);
      drop_level_busy <= DROP_LEVEL_BITS'(cfg_drop_mark) + DROP_LEVEL_BITS'(2);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_can_read[lane] = aln_level[lane] > 6'(in_flight);
      lane_can_drop[lane] = (aln_read | aln_release) ? aln_level[lane] >= 6'(drop_level_busy)
                                                     : aln_level[lane] >= 6'(drop_level_idle);
      lane_head_idle[lane] = (aln_read | aln_release) ? aln_next_idle[lane] : aln_head_idle[lane];
    end
  end

  assign can_read = &lane_can_read;
  assign can_drop = &lane_can_drop & &lane_head_idle & ~aln_drop;

  // Check the words read together
  // Lane readiness and overflows take effect a cycle late, through their
  // status registers, to keep them off the path into the buffer flags. A word
  // read from a lane in reset arrives without valid and is caught at once.
  logic [LANES-1:0]            overflow_seen;
  logic [LANES-1:0]            word_idle;
  logic                        word_mismatch;
  logic                        lane_lost;
  logic                        start_allowed;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_idle[lane] = buf_wflags[lane][FLAG_IDLE_BIT];
    end
  end

  assign word_mismatch = word_expected
                       & ((|buf_wvalid & ~&buf_wvalid) | (|word_idle & ~&word_idle));
  assign lane_lost = ~&sts_lanes_ready | |overflow_seen;
  assign slot_loss = (state == ALIGNED) & (lane_lost | word_mismatch);
  assign slot_word = word_expected & buf_wvalid[0] & ~slot_loss;
  assign start_allowed = &sts_lanes_ready & ~|overflow_seen & cfg_enable & cfg_loaded;

  // Choose the next command
  logic                        search_next;
  logic                        release_next;
  logic                        read_next;
  logic                        drop_next;
  logic                        flush_next;

  always_comb begin
    state_next = state;
    search_next = 1'b0;
    release_next = 1'b0;
    read_next = 1'b0;
    drop_next = 1'b0;
    flush_next = 1'b0;
    case (state)
      // Keep the FIFOs empty while a lane or the configuration is not
      // ready, so that the lanes still running never overflow behind a lane
      // in reset. With ENABLE clear they are left to fill and overflow, and
      // once it is set they are flushed until the overflows stop. A search
      // starts with a flush too, so that the lanes search from empty FIFOs
      // and the skew bounds which words they can park on.
      WAIT: begin
        if (start_allowed) begin
          state_next = SEARCH;
          flush_next = 1'b1;
        end else if (!(&sts_lanes_ready) || !cfg_loaded || cfg_enable) begin
          flush_next = 1'b1;
        end
      end
      // Stop the search when ENABLE is cleared, and leave the FIFOs unread
      // as WAIT does
      SEARCH: begin
        if (lane_lost) begin
          state_next = WAIT;
          flush_next = 1'b1;
        end else if (!cfg_enable) begin
          state_next = WAIT;
        end else if (&aln_parked) begin
          state_next = ALIGNED;
          release_next = 1'b1;
        end else if (park_started && park_timer == TIMER_BITS'(PARK_TIMEOUT)) begin
          state_next = WAIT;
          flush_next = 1'b1;
        end else begin
          search_next = 1'b1;
        end
      end
      default: begin
        if (slot_loss) begin
          state_next = WAIT;
          flush_next = 1'b1;
        end else if (can_drop) begin
          drop_next = 1'b1;
        end else if (can_read) begin
          read_next = 1'b1;
        end
      end
    endcase
  end

  // Register the command and the state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= WAIT;
      park_timer <= '0;
      park_started <= 1'b0;
      word_expected <= 1'b0;
      aln_search <= 1'b0;
      aln_release <= 1'b0;
      aln_read <= 1'b0;
      aln_drop <= 1'b0;
      aln_flush <= 1'b0;
    end else begin
      state <= state_next;
      word_expected <= (aln_release | aln_read | aln_drop) & ~slot_loss;
      aln_search <= search_next;
      aln_release <= release_next;
      aln_read <= read_next;
      aln_drop <= drop_next;
      aln_flush <= flush_next;
      if (state != SEARCH || state_next != SEARCH) begin
        park_started <= 1'b0;
        park_timer <= '0;
      end else if (park_started || |aln_parked) begin
        park_started <= 1'b1;
        park_timer <= park_timer + 1'b1;
      end
    end
  end

  // Count overflowing lanes
  logic [2:0]                  overflow_lanes;

  always_comb begin
    overflow_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      overflow_lanes = overflow_lanes + 3'(sts_overflow[lane]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_loss <= 1'b0;
      evt_overflow <= '0;
      overflow_seen <= '0;
      sts_lanes_ready <= '0;
    end else begin
      evt_loss <= slot_loss;
      evt_overflow <= overflow_lanes;
      overflow_seen <= sts_overflow;
      sts_lanes_ready <= aln_ready;
    end
  end

  assign evt_drop = aln_drop;
  assign sts_searching = state[0];
  assign sts_aligned = state[1];

endmodule
