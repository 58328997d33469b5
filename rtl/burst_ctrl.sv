// Burst control

module burst_ctrl
  import bcr_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // configuration, events and status
  input  logic                               cfg_enable,
  input  logic                               cfg_loaded,
  input  logic [6:0]                         cfg_preamble_len,
  input  logic [DROP_MARK_BITS-1:0]          cfg_drop_mark,
  output logic                               evt_burst,
  output logic                               evt_abort,
  output logic                               evt_loss,
  output logic                               evt_drop,
  output logic [2:0]                         evt_overflow,
  output logic                               sts_aligned,
  output logic [LANES-1:0]                   sts_lanes_ready,
  output logic                               sts_searching,

  // aligner commands, common to the four lanes
  output logic                               aln_search,
  output logic                               aln_release,
  output logic                               aln_read,
  output logic                               aln_drop,
  output logic                               aln_flush,

  // aligner state of each lane
  input  logic [LANES-1:0]                   sts_overflow,
  input  logic [LANES-1:0]                   aln_ready,
  input  logic [LANES-1:0]                   aln_parked,
  input  logic [LANES-1:0][5:0]              aln_level,
  input  logic [LANES-1:0]                   aln_head_idle,
  input  logic [LANES-1:0]                   aln_next_idle,

  // aligned words of each lane
  input  logic [LANES-1:0]                   buf_wvalid,
  input  logic [LANES-1:0][2:0]              buf_wflags,

  // look-ahead buffer flags
  output logic [BUF_FLAG_BITS-1:0]           buf_write_flags,
  input  logic [LANES-1:0][BUF_FLAG_BITS-1:0] buf_read_flags,

  // burst queue
  output logic                               queue_alloc,
  output logic                               queue_accept,
  output logic                               queue_abort,
  output logic [1:0]                         queue_mark_index,
  output logic                               queue_estimate_valid,
  output logic [1:0]                         queue_estimate_index,
  output logic                               queue_estimate_due,
  output logic                               queue_pop,
  input  logic [2:0]                         queue_count,
  input  logic                               queue_head_accepted,
  input  logic                               queue_head_aborted,
  input  logic                               queue_head_estimated,
  input  logic [PHASE_BITS-1:0]              queue_head_delta,

  // tracking slot control of each lane
  output logic [LANES-1:0]                   trk_slot_data,
  output logic [LANES-1:0]                   trk_slot_first,
  output logic [LANES-1:0]                   trk_slot_pre,
  output logic [LANES-1:0]                   trk_slot_end,
  output logic [LANES-1:0][PHASE_BITS-1:0]   trk_delta,
  output logic [LANES-1:0][PHASE_BITS-1:0]   trk_ramp_base,

  // test
  input  logic                               scan_en
);

  logic                        slot_word;
  logic                        slot_loss;
  logic                        discard;
  logic                        suppressed;

  // Lane aligner
  burst_aligner u_aligner (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_loaded      (cfg_loaded),
    .cfg_drop_mark   (cfg_drop_mark),
    .evt_loss        (evt_loss),
    .evt_drop        (evt_drop),
    .evt_overflow    (evt_overflow),
    .sts_aligned     (sts_aligned),
    .sts_lanes_ready (sts_lanes_ready),
    .sts_searching   (sts_searching),
    .aln_search      (aln_search),
    .aln_release     (aln_release),
    .aln_read        (aln_read),
    .aln_drop        (aln_drop),
    .aln_flush       (aln_flush),
    .sts_overflow    (sts_overflow),
    .aln_ready       (aln_ready),
    .aln_parked      (aln_parked),
    .aln_level       (aln_level),
    .aln_head_idle   (aln_head_idle),
    .aln_next_idle   (aln_next_idle),
    .buf_wvalid      (buf_wvalid),
    .buf_wflags      (buf_wflags),
    .slot_word       (slot_word),
    .slot_loss       (slot_loss)
  );

  // Burst framing on the write side
  burst_framer u_framer (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .cfg_preamble_len     (cfg_preamble_len),
    .discard              (discard),
    .slot_word            (slot_word),
    .slot_loss            (slot_loss),
    .word_flags           (buf_wflags[0]),
    .buf_write_flags      (buf_write_flags),
    .queue_alloc          (queue_alloc),
    .queue_accept         (queue_accept),
    .queue_abort          (queue_abort),
    .queue_mark_index     (queue_mark_index),
    .queue_estimate_valid (queue_estimate_valid),
    .queue_estimate_index (queue_estimate_index),
    .queue_estimate_due   (queue_estimate_due),
    .queue_count          (queue_count)
  );

  // Read side and ramp
  burst_reader u_reader (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .delivered            (evt_burst),
    .suppressed           (suppressed),
    .buf_read_flags       (buf_read_flags),
    .queue_pop            (queue_pop),
    .queue_count          (queue_count),
    .queue_head_accepted  (queue_head_accepted),
    .queue_head_aborted   (queue_head_aborted),
    .queue_head_estimated (queue_head_estimated),
    .queue_head_delta     (queue_head_delta),
    .trk_slot_data        (trk_slot_data),
    .trk_slot_first       (trk_slot_first),
    .trk_slot_pre         (trk_slot_pre),
    .trk_slot_end         (trk_slot_end),
    .trk_delta            (trk_delta),
    .trk_ramp_base        (trk_ramp_base),
    .scan_en              (scan_en)
  );

  // Pass aborts on, one a cycle
  // A discard on the write side and a suppressed pop on the read side can
  // fall in one cycle, so aborts wait in a small count and leave one a cycle.
  logic [2:0]                  aborts_waiting;
  logic [3:0]                  aborts_total;

  assign aborts_total = 4'(aborts_waiting) + 4'(discard) + 4'(suppressed);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      aborts_waiting <= '0;
      evt_abort <= 1'b0;
    end else begin
      evt_abort <= (aborts_total != '0);
      if (aborts_total == '0) begin
        aborts_waiting <= '0;
      end else if (aborts_total > 4'd8) begin
        aborts_waiting <= '1;
      end else begin
        aborts_waiting <= 3'(aborts_total - 1'b1);
      end
    end
  end

endmodule
