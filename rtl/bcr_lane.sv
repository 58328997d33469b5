// Lane partition

module bcr_lane
  import bcr_pkg::*;
(
  // lane side
  input  logic                        lane_clk,
  input  logic                        lane_rst_n,
  input  logic [WORD_BITS-1:0]        lane_word,

  // core side
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // configuration and status
  input  logic [6:0]                  cfg_preamble_len,
  output logic                        sts_overflow,

  // aligner
  input  logic                        aln_search,
  input  logic                        aln_release,
  input  logic                        aln_read,
  input  logic                        aln_drop,
  input  logic                        aln_flush,
  output logic                        aln_ready,
  output logic                        aln_parked,
  output logic [5:0]                  aln_level,
  output logic                        aln_head_idle,
  output logic                        aln_next_idle,

  // look-ahead buffer, write side
  output logic                        buf_wvalid,
  output logic [2:0]                  buf_wflags,
  output logic [PAYLOAD_BITS-1:0]     buf_wdata,

  // look-ahead buffer, read side (SRAM outputs)
  input  logic [PAYLOAD_BITS-1:0]     buf_rdata,

  // frequency estimate
  output logic                        fe_valid,
  output logic signed [FE_SUM_BITS-1:0] fe_sum_i,
  output logic signed [FE_SUM_BITS-1:0] fe_sum_q,

  // tracking slot control
  input  logic                        trk_slot_data,
  input  logic                        trk_slot_first,
  input  logic                        trk_slot_pre,
  input  logic                        trk_slot_end,
  input  logic [PHASE_BITS-1:0]       trk_delta,
  input  logic [PHASE_BITS-1:0]       trk_ramp_base,

  // window exchange
  output logic                        trk_bsum_valid,
  output logic                        trk_bsum_first,
  output logic                        trk_bsum_end,
  output logic [POLS*2*BSUM_BITS-1:0] trk_bsum,
  input  logic                        trk_win_valid,
  input  logic [POLS*2*BSUM_BITS-1:0] trk_bsum_left,
  input  logic [POLS*2*BSUM_BITS-1:0] trk_bsum_right,

  // unwrapping and quadrant offset
  output logic                        trk_phi_valid,
  output logic                        trk_phi_first,
  output logic [POLS*ANGLE_BITS-1:0]  trk_phi,
  input  logic [POLS*ANGLE_BITS-1:0]  trk_phi_prev,
  output logic                        trk_jump_valid,
  output logic                        trk_jump_first,
  output logic [POLS*2-1:0]           trk_jump,
  input  logic [POLS*2-1:0]           trk_qoffset,

  // last quadrant
  output logic                        trk_qlast_valid,
  output logic                        trk_qlast_first,
  output logic [POLS*2-1:0]           trk_qlast,
  input  logic [POLS*2-1:0]           trk_qprev,

  // FEC output
  output logic                        fec_valid,
  output logic                        fec_first,
  output logic [S*OUT_SAMPLE_BITS-1:0] fec_xi,
  output logic [S*OUT_SAMPLE_BITS-1:0] fec_xq,
  output logic [S*OUT_SAMPLE_BITS-1:0] fec_yi,
  output logic [S*OUT_SAMPLE_BITS-1:0] fec_yq,
  output logic [S*2-1:0]              fec_xbits,
  output logic [S*2-1:0]              fec_ybits,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  localparam int OVERFLOW_BITS = 4;

  logic [FIFO_DEPTH-1:0][FIFO_ENTRY_BITS-1:0] fifo_entry;
  logic [FIFO_PTR_BITS-1:0]                 write_gray;
  logic [FIFO_PTR_BITS-1:0]                 read_gray;
  logic [OVERFLOW_BITS-1:0]                 overflow_gray;
  // The lane side's reset clears the read side's synchronizers
  // asynchronously and its other flops synchronously, which is intended.
  // verilator lint_off SYNCASYNCNET
  logic                                     lane_side_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic                                     core_reset_n;

  // Register the core reset at the boundary
  // The port arrives late in the cycle, so it drives this flop alone. Every
  // unit below, the lane side's reset synchronizer included, takes the
  // registered copy, which leaves reset one core cycle after the port.
  // Copy the reset as the top's stages do, so that an unknown reset stays
  // unknown in a four-state simulation instead of reading as released.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // FIFO write side
  lane_rx #(
    .OVERFLOW_BITS (OVERFLOW_BITS)
  ) u_lane_rx (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .core_rst_n      (core_reset_n),
    .lane_word       (lane_word),
    .fifo_entry      (fifo_entry),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .overflow_gray   (overflow_gray),
    .lane_side_rst_n (lane_side_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // FIFO read side and deskew
  lane_deskew #(
    .OVERFLOW_BITS (OVERFLOW_BITS)
  ) u_lane_deskew (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .lane_side_rst_n (lane_side_rst_n),
    .fifo_entry      (fifo_entry),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .overflow_gray   (overflow_gray),
    .aln_search      (aln_search),
    .aln_release     (aln_release),
    .aln_read        (aln_read),
    .aln_drop        (aln_drop),
    .aln_flush       (aln_flush),
    .aln_ready       (aln_ready),
    .aln_parked      (aln_parked),
    .aln_level       (aln_level),
    .aln_head_idle   (aln_head_idle),
    .aln_next_idle   (aln_next_idle),
    .buf_wvalid      (buf_wvalid),
    .buf_wflags      (buf_wflags),
    .buf_wdata       (buf_wdata),
    .sts_overflow    (sts_overflow),
    .test_mode       (test_mode)
  );

  // Preamble estimate on the live aligned word
  freq_est u_freq_est (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .word_valid   (buf_wvalid),
    .word_flags   (buf_wflags),
    .word_data    (buf_wdata),
    .flush        (aln_flush),
    .preamble_len (cfg_preamble_len),
    .fe_valid     (fe_valid),
    .fe_sum_i     (fe_sum_i),
    .fe_sum_q     (fe_sum_q),
    .scan_en      (scan_en)
  );

  // Tracking on the buffered word
  track u_track (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .buf_rdata       (buf_rdata),
    .trk_slot_data   (trk_slot_data),
    .trk_slot_first  (trk_slot_first),
    .trk_slot_pre    (trk_slot_pre),
    .trk_slot_end    (trk_slot_end),
    .trk_delta       (trk_delta),
    .trk_ramp_base   (trk_ramp_base),
    .trk_bsum_valid  (trk_bsum_valid),
    .trk_bsum_first  (trk_bsum_first),
    .trk_bsum_end    (trk_bsum_end),
    .trk_bsum        (trk_bsum),
    .trk_win_valid   (trk_win_valid),
    .trk_bsum_left   (trk_bsum_left),
    .trk_bsum_right  (trk_bsum_right),
    .trk_phi_valid   (trk_phi_valid),
    .trk_phi_first   (trk_phi_first),
    .trk_phi         (trk_phi),
    .trk_phi_prev    (trk_phi_prev),
    .trk_jump_valid  (trk_jump_valid),
    .trk_jump_first  (trk_jump_first),
    .trk_jump        (trk_jump),
    .trk_qoffset     (trk_qoffset),
    .trk_qlast_valid (trk_qlast_valid),
    .trk_qlast_first (trk_qlast_first),
    .trk_qlast       (trk_qlast),
    .trk_qprev       (trk_qprev),
    .fec_valid       (fec_valid),
    .fec_first       (fec_first),
    .fec_xi          (fec_xi),
    .fec_xq          (fec_xq),
    .fec_yi          (fec_yi),
    .fec_yq          (fec_yq),
    .fec_xbits       (fec_xbits),
    .fec_ybits       (fec_ybits),
    .scan_en         (scan_en)
  );

  // Leave the scan chains open until they are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  logic [PART_SCAN_CHAINS-1:0] chain_in;
  // verilator lint_on UNUSEDSIGNAL

  assign chain_in = scan_in;
  assign scan_out = '0;

endmodule
