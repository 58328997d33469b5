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

endmodule
