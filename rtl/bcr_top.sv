// Pianola-BCR top

module bcr_top
  import bcr_pkg::*;
(
  // core clock and reset
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // lanes
  input  logic                          lane_clk0,
  input  logic                          lane_clk1,
  input  logic                          lane_clk2,
  input  logic                          lane_clk3,
  input  logic                          lane_rst_n0,
  input  logic                          lane_rst_n1,
  input  logic                          lane_rst_n2,
  input  logic                          lane_rst_n3,
  input  logic [WORD_BITS-1:0]          lane_word0,
  input  logic [WORD_BITS-1:0]          lane_word1,
  input  logic [WORD_BITS-1:0]          lane_word2,
  input  logic [WORD_BITS-1:0]          lane_word3,

  // APB
  input  logic                          apb_clk,
  input  logic                          apb_rst_n,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // FEC
  output logic                          fec_valid,
  output logic                          fec_first,
  output logic [LANES*S*OUT_SAMPLE_BITS-1:0] fec_xi,
  output logic [LANES*S*OUT_SAMPLE_BITS-1:0] fec_xq,
  output logic [LANES*S*OUT_SAMPLE_BITS-1:0] fec_yi,
  output logic [LANES*S*OUT_SAMPLE_BITS-1:0] fec_yq,
  output logic [LANES*S*2-1:0]          fec_xbits,
  output logic [LANES*S*2-1:0]          fec_ybits,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  localparam int BSUM_BUS = POLS * 2 * BSUM_BITS;
  localparam int PHI_BUS = POLS * ANGLE_BITS;
  localparam int QUAD_BUS = POLS * 2;
  localparam int SAMPLE_BUS = S * OUT_SAMPLE_BITS;
  localparam int TOP_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_APB_SCAN_CHAINS;

  // synchronize the core reset
  // Every partition and the top's own core logic take the synchronized reset
  // through the same stages, so all of them leave reset in one cycle. The
  // partitions register core_rst_n once more at their boundary, so the top's
  // own branch has one stage more here.
  logic             core_sync_rst_n;
  logic             core_stage_rst_n;
  logic [LANES-1:0] lane_core_rst_n;
  logic             top_stage_rst_n;
  logic             top_core_rst_n;

  bcr_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_sync_rst_n),
    .rst_n_early()
  );

  // The stages copy the reset itself, so an unknown reset stays unknown in
  // simulation instead of reading as released.
  always_ff @(posedge core_clk) begin
    core_stage_rst_n <= core_sync_rst_n;
  end

  always_ff @(posedge core_clk) begin
    lane_core_rst_n <= {LANES{core_stage_rst_n}};
    top_stage_rst_n <= core_stage_rst_n;
  end

  always_ff @(posedge core_clk) begin
    top_core_rst_n <= top_stage_rst_n;
  end

  // synchronize the APB reset
  logic apb_sync_rst_n;
  logic apb_port_rst_n;

  bcr_reset_sync #(
    .STAGED(1'b1)
  ) u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n_in(apb_rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_sync_rst_n),
    .rst_n_early(apb_port_rst_n)
  );

  // configuration, events and status
  logic                  cfg_enable;
  logic [6:0]            cfg_preamble_len;
  logic [DROP_MARK_BITS-1:0] cfg_drop_mark;
  logic                  cfg_loaded;
  logic                  evt_burst;
  logic                  evt_abort;
  logic                  evt_loss;
  logic                  evt_drop;
  logic [2:0]            evt_overflow;
  logic                  sts_aligned;
  logic [LANES-1:0]      sts_lanes_ready;
  logic                  sts_searching;
  logic [PHASE_BITS-1:0] sts_delta;

  // aligner
  logic                  aln_search;
  logic                  aln_release;
  logic                  aln_read;
  logic                  aln_drop;
  logic                  aln_flush;
  logic [LANES-1:0]      sts_overflow;
  logic [LANES-1:0]      aln_ready;
  logic [LANES-1:0]      aln_parked;
  logic [LANES-1:0][5:0] aln_level;
  logic [LANES-1:0]      aln_head_idle;
  logic [LANES-1:0]      aln_next_idle;

  // look-ahead buffer
  logic [LANES-1:0]                     buf_wvalid;
  logic [LANES-1:0][2:0]                buf_wflags;
  logic [LANES-1:0][PAYLOAD_BITS-1:0]   buf_wdata;
  logic [LANES-1:0][PAYLOAD_BITS-1:0]   buf_rdata;
  logic [BUF_FLAG_BITS-1:0]             buf_write_flags;
  logic [LANES-1:0][BUF_FLAG_BITS-1:0]  buf_read_flags;

  // frequency estimate and burst queue
  logic [LANES-1:0]                     fe_valid;
  logic [LANES-1:0][FE_SUM_BITS-1:0]    fe_sum_i;
  logic [LANES-1:0][FE_SUM_BITS-1:0]    fe_sum_q;
  logic                                 queue_alloc;
  logic                                 queue_accept;
  logic                                 queue_abort;
  logic [1:0]                           queue_mark_index;
  logic                                 queue_estimate_valid;
  logic [1:0]                           queue_estimate_index;
  logic                                 queue_estimate_due;
  logic                                 queue_pop;
  logic [2:0]                           queue_count;
  logic                                 queue_head_accepted;
  logic                                 queue_head_aborted;
  logic                                 queue_head_estimated;
  logic [PHASE_BITS-1:0]                queue_head_delta;
  logic                                 queue_head_decided;

  // tracking slots
  logic [LANES-1:0]                     trk_slot_data;
  logic [LANES-1:0]                     trk_slot_first;
  logic [LANES-1:0]                     trk_slot_pre;
  logic [LANES-1:0]                     trk_slot_end;
  logic [LANES-1:0][PHASE_BITS-1:0]     trk_delta;
  logic [LANES-1:0][PHASE_BITS-1:0]     trk_ramp_base;

  // tracking exchange
  logic [LANES-1:0]                     trk_bsum_valid;
  logic [LANES-1:0]                     trk_bsum_first;
  logic [LANES-1:0]                     trk_bsum_end;
  logic [LANES-1:0][BSUM_BUS-1:0]       trk_bsum;
  logic                                 trk_win_valid;
  logic [LANES-1:0][BSUM_BUS-1:0]       trk_bsum_left;
  logic [LANES-1:0][BSUM_BUS-1:0]       trk_bsum_right;
  logic [LANES-1:0]                     trk_phi_valid;
  logic [LANES-1:0]                     trk_phi_first;
  logic [LANES-1:0][PHI_BUS-1:0]        trk_phi;
  logic [LANES-1:0][PHI_BUS-1:0]        trk_phi_prev;
  logic [LANES-1:0]                     trk_jump_valid;
  logic [LANES-1:0]                     trk_jump_first;
  logic [LANES-1:0][QUAD_BUS-1:0]       trk_jump;
  logic [LANES-1:0][QUAD_BUS-1:0]       trk_qoffset;
  logic [LANES-1:0]                     trk_qlast_valid;
  logic [LANES-1:0]                     trk_qlast_first;
  logic [LANES-1:0][QUAD_BUS-1:0]       trk_qlast;
  logic [LANES-1:0][QUAD_BUS-1:0]       trk_qprev;

  // lane FEC words
  logic [LANES-1:0]                     lane_fec_valid;
  logic [LANES-1:0]                     lane_fec_first;
  logic [LANES-1:0][SAMPLE_BUS-1:0]     lane_fec_xi;
  logic [LANES-1:0][SAMPLE_BUS-1:0]     lane_fec_xq;
  logic [LANES-1:0][SAMPLE_BUS-1:0]     lane_fec_yi;
  logic [LANES-1:0][SAMPLE_BUS-1:0]     lane_fec_yq;
  logic [LANES-1:0][S*2-1:0]            lane_fec_xbits;
  logic [LANES-1:0][S*2-1:0]            lane_fec_ybits;

  // connect the lane partitions, lane 0 at the west
  bcr_lane u_lane0 (
    .lane_clk(lane_clk0),
    .lane_rst_n(lane_rst_n0),
    .lane_word(lane_word0),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[0]),
    .cfg_preamble_len(cfg_preamble_len),
    .sts_overflow(sts_overflow[0]),
    .aln_search(aln_search),
    .aln_release(aln_release),
    .aln_read(aln_read),
    .aln_drop(aln_drop),
    .aln_flush(aln_flush),
    .aln_ready(aln_ready[0]),
    .aln_parked(aln_parked[0]),
    .aln_level(aln_level[0]),
    .aln_head_idle(aln_head_idle[0]),
    .aln_next_idle(aln_next_idle[0]),
    .buf_wvalid(buf_wvalid[0]),
    .buf_wflags(buf_wflags[0]),
    .buf_wdata(buf_wdata[0]),
    .buf_rdata(buf_rdata[0]),
    .fe_valid(fe_valid[0]),
    .fe_sum_i(fe_sum_i[0]),
    .fe_sum_q(fe_sum_q[0]),
    .trk_slot_data(trk_slot_data[0]),
    .trk_slot_first(trk_slot_first[0]),
    .trk_slot_pre(trk_slot_pre[0]),
    .trk_slot_end(trk_slot_end[0]),
    .trk_delta(trk_delta[0]),
    .trk_ramp_base(trk_ramp_base[0]),
    .trk_bsum_valid(trk_bsum_valid[0]),
    .trk_bsum_first(trk_bsum_first[0]),
    .trk_bsum_end(trk_bsum_end[0]),
    .trk_bsum(trk_bsum[0]),
    .trk_win_valid(trk_win_valid),
    .trk_bsum_left(trk_bsum_left[0]),
    .trk_bsum_right(trk_bsum_right[0]),
    .trk_phi_valid(trk_phi_valid[0]),
    .trk_phi_first(trk_phi_first[0]),
    .trk_phi(trk_phi[0]),
    .trk_phi_prev(trk_phi_prev[0]),
    .trk_jump_valid(trk_jump_valid[0]),
    .trk_jump_first(trk_jump_first[0]),
    .trk_jump(trk_jump[0]),
    .trk_qoffset(trk_qoffset[0]),
    .trk_qlast_valid(trk_qlast_valid[0]),
    .trk_qlast_first(trk_qlast_first[0]),
    .trk_qlast(trk_qlast[0]),
    .trk_qprev(trk_qprev[0]),
    .fec_valid(lane_fec_valid[0]),
    .fec_first(lane_fec_first[0]),
    .fec_xi(lane_fec_xi[0]),
    .fec_xq(lane_fec_xq[0]),
    .fec_yi(lane_fec_yi[0]),
    .fec_yq(lane_fec_yq[0]),
    .fec_xbits(lane_fec_xbits[0]),
    .fec_ybits(lane_fec_ybits[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PART_SCAN_CHAINS*0 +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[PART_SCAN_CHAINS*0 +: PART_SCAN_CHAINS])
  );

  bcr_lane u_lane1 (
    .lane_clk(lane_clk1),
    .lane_rst_n(lane_rst_n1),
    .lane_word(lane_word1),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[1]),
    .cfg_preamble_len(cfg_preamble_len),
    .sts_overflow(sts_overflow[1]),
    .aln_search(aln_search),
    .aln_release(aln_release),
    .aln_read(aln_read),
    .aln_drop(aln_drop),
    .aln_flush(aln_flush),
    .aln_ready(aln_ready[1]),
    .aln_parked(aln_parked[1]),
    .aln_level(aln_level[1]),
    .aln_head_idle(aln_head_idle[1]),
    .aln_next_idle(aln_next_idle[1]),
    .buf_wvalid(buf_wvalid[1]),
    .buf_wflags(buf_wflags[1]),
    .buf_wdata(buf_wdata[1]),
    .buf_rdata(buf_rdata[1]),
    .fe_valid(fe_valid[1]),
    .fe_sum_i(fe_sum_i[1]),
    .fe_sum_q(fe_sum_q[1]),
    .trk_slot_data(trk_slot_data[1]),
    .trk_slot_first(trk_slot_first[1]),
    .trk_slot_pre(trk_slot_pre[1]),
    .trk_slot_end(trk_slot_end[1]),
    .trk_delta(trk_delta[1]),
    .trk_ramp_base(trk_ramp_base[1]),
    .trk_bsum_valid(trk_bsum_valid[1]),
    .trk_bsum_first(trk_bsum_first[1]),
    .trk_bsum_end(trk_bsum_end[1]),
    .trk_bsum(trk_bsum[1]),
    .trk_win_valid(trk_win_valid),
    .trk_bsum_left(trk_bsum_left[1]),
    .trk_bsum_right(trk_bsum_right[1]),
    .trk_phi_valid(trk_phi_valid[1]),
    .trk_phi_first(trk_phi_first[1]),
    .trk_phi(trk_phi[1]),
    .trk_phi_prev(trk_phi_prev[1]),
    .trk_jump_valid(trk_jump_valid[1]),
    .trk_jump_first(trk_jump_first[1]),
    .trk_jump(trk_jump[1]),
    .trk_qoffset(trk_qoffset[1]),
    .trk_qlast_valid(trk_qlast_valid[1]),
    .trk_qlast_first(trk_qlast_first[1]),
    .trk_qlast(trk_qlast[1]),
    .trk_qprev(trk_qprev[1]),
    .fec_valid(lane_fec_valid[1]),
    .fec_first(lane_fec_first[1]),
    .fec_xi(lane_fec_xi[1]),
    .fec_xq(lane_fec_xq[1]),
    .fec_yi(lane_fec_yi[1]),
    .fec_yq(lane_fec_yq[1]),
    .fec_xbits(lane_fec_xbits[1]),
    .fec_ybits(lane_fec_ybits[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS])
  );

  bcr_lane u_lane2 (
    .lane_clk(lane_clk2),
    .lane_rst_n(lane_rst_n2),
    .lane_word(lane_word2),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[2]),
    .cfg_preamble_len(cfg_preamble_len),
    .sts_overflow(sts_overflow[2]),
    .aln_search(aln_search),
    .aln_release(aln_release),
    .aln_read(aln_read),
    .aln_drop(aln_drop),
    .aln_flush(aln_flush),
    .aln_ready(aln_ready[2]),
    .aln_parked(aln_parked[2]),
    .aln_level(aln_level[2]),
    .aln_head_idle(aln_head_idle[2]),
    .aln_next_idle(aln_next_idle[2]),
    .buf_wvalid(buf_wvalid[2]),
    .buf_wflags(buf_wflags[2]),
    .buf_wdata(buf_wdata[2]),
    .buf_rdata(buf_rdata[2]),
    .fe_valid(fe_valid[2]),
    .fe_sum_i(fe_sum_i[2]),
    .fe_sum_q(fe_sum_q[2]),
    .trk_slot_data(trk_slot_data[2]),
    .trk_slot_first(trk_slot_first[2]),
    .trk_slot_pre(trk_slot_pre[2]),
    .trk_slot_end(trk_slot_end[2]),
    .trk_delta(trk_delta[2]),
    .trk_ramp_base(trk_ramp_base[2]),
    .trk_bsum_valid(trk_bsum_valid[2]),
    .trk_bsum_first(trk_bsum_first[2]),
    .trk_bsum_end(trk_bsum_end[2]),
    .trk_bsum(trk_bsum[2]),
    .trk_win_valid(trk_win_valid),
    .trk_bsum_left(trk_bsum_left[2]),
    .trk_bsum_right(trk_bsum_right[2]),
    .trk_phi_valid(trk_phi_valid[2]),
    .trk_phi_first(trk_phi_first[2]),
    .trk_phi(trk_phi[2]),
    .trk_phi_prev(trk_phi_prev[2]),
    .trk_jump_valid(trk_jump_valid[2]),
    .trk_jump_first(trk_jump_first[2]),
    .trk_jump(trk_jump[2]),
    .trk_qoffset(trk_qoffset[2]),
    .trk_qlast_valid(trk_qlast_valid[2]),
    .trk_qlast_first(trk_qlast_first[2]),
    .trk_qlast(trk_qlast[2]),
    .trk_qprev(trk_qprev[2]),
    .fec_valid(lane_fec_valid[2]),
    .fec_first(lane_fec_first[2]),
    .fec_xi(lane_fec_xi[2]),
    .fec_xq(lane_fec_xq[2]),
    .fec_yi(lane_fec_yi[2]),
    .fec_yq(lane_fec_yq[2]),
    .fec_xbits(lane_fec_xbits[2]),
    .fec_ybits(lane_fec_ybits[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS])
  );

  bcr_lane u_lane3 (
    .lane_clk(lane_clk3),
    .lane_rst_n(lane_rst_n3),
    .lane_word(lane_word3),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[3]),
    .cfg_preamble_len(cfg_preamble_len),
    .sts_overflow(sts_overflow[3]),
    .aln_search(aln_search),
    .aln_release(aln_release),
    .aln_read(aln_read),
    .aln_drop(aln_drop),
    .aln_flush(aln_flush),
    .aln_ready(aln_ready[3]),
    .aln_parked(aln_parked[3]),
    .aln_level(aln_level[3]),
    .aln_head_idle(aln_head_idle[3]),
    .aln_next_idle(aln_next_idle[3]),
    .buf_wvalid(buf_wvalid[3]),
    .buf_wflags(buf_wflags[3]),
    .buf_wdata(buf_wdata[3]),
    .buf_rdata(buf_rdata[3]),
    .fe_valid(fe_valid[3]),
    .fe_sum_i(fe_sum_i[3]),
    .fe_sum_q(fe_sum_q[3]),
    .trk_slot_data(trk_slot_data[3]),
    .trk_slot_first(trk_slot_first[3]),
    .trk_slot_pre(trk_slot_pre[3]),
    .trk_slot_end(trk_slot_end[3]),
    .trk_delta(trk_delta[3]),
    .trk_ramp_base(trk_ramp_base[3]),
    .trk_bsum_valid(trk_bsum_valid[3]),
    .trk_bsum_first(trk_bsum_first[3]),
    .trk_bsum_end(trk_bsum_end[3]),
    .trk_bsum(trk_bsum[3]),
    .trk_win_valid(trk_win_valid),
    .trk_bsum_left(trk_bsum_left[3]),
    .trk_bsum_right(trk_bsum_right[3]),
    .trk_phi_valid(trk_phi_valid[3]),
    .trk_phi_first(trk_phi_first[3]),
    .trk_phi(trk_phi[3]),
    .trk_phi_prev(trk_phi_prev[3]),
    .trk_jump_valid(trk_jump_valid[3]),
    .trk_jump_first(trk_jump_first[3]),
    .trk_jump(trk_jump[3]),
    .trk_qoffset(trk_qoffset[3]),
    .trk_qlast_valid(trk_qlast_valid[3]),
    .trk_qlast_first(trk_qlast_first[3]),
    .trk_qlast(trk_qlast[3]),
    .trk_qprev(trk_qprev[3]),
    .fec_valid(lane_fec_valid[3]),
    .fec_first(lane_fec_first[3]),
    .fec_xi(lane_fec_xi[3]),
    .fec_xq(lane_fec_xq[3]),
    .fec_yi(lane_fec_yi[3]),
    .fec_yq(lane_fec_yq[3]),
    .fec_xbits(lane_fec_xbits[3]),
    .fec_ybits(lane_fec_ybits[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS])
  );
  // connect the APB registers
  logic apb_ready_reg;
  logic apb_error_reg;

  apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_sync_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_ready_reg),
    .apb_pslverr(apb_error_reg),
    .core_clk(core_clk),
    .core_rst_n(top_core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_preamble_len(cfg_preamble_len),
    .cfg_drop_mark(cfg_drop_mark),
    .cfg_loaded(cfg_loaded),
    .evt_burst(evt_burst),
    .evt_abort(evt_abort),
    .evt_loss(evt_loss),
    .evt_drop(evt_drop),
    .evt_overflow(evt_overflow),
    .sts_aligned(sts_aligned),
    .sts_lanes_ready(sts_lanes_ready),
    .sts_searching(sts_searching),
    .sts_delta(sts_delta),
    .scan_en(scan_en)
  );

  // Close the APB port as the reset pin falls
  // The registers take the reset an edge after the fall, so a transfer
  // taken in that edge would otherwise complete during the reset and be
  // lost. The ready and error outputs fall with the synchronizer's second
  // stage instead, and the master holds the transfer until the reload.
  assign apb_pready = apb_ready_reg & apb_port_rst_n;
  assign apb_pslverr = apb_error_reg & apb_port_rst_n;

  // run the aligner, framing and slot control
  burst_ctrl u_burst_ctrl (
    .core_clk(core_clk),
    .core_rst_n(top_core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_loaded(cfg_loaded),
    .cfg_preamble_len(cfg_preamble_len),
    .cfg_drop_mark(cfg_drop_mark),
    .evt_burst(evt_burst),
    .evt_abort(evt_abort),
    .evt_loss(evt_loss),
    .evt_drop(evt_drop),
    .evt_overflow(evt_overflow),
    .sts_aligned(sts_aligned),
    .sts_lanes_ready(sts_lanes_ready),
    .sts_searching(sts_searching),
    .aln_search(aln_search),
    .aln_release(aln_release),
    .aln_read(aln_read),
    .aln_drop(aln_drop),
    .aln_flush(aln_flush),
    .sts_overflow(sts_overflow),
    .aln_ready(aln_ready),
    .aln_parked(aln_parked),
    .aln_level(aln_level),
    .aln_head_idle(aln_head_idle),
    .aln_next_idle(aln_next_idle),
    .buf_wvalid(buf_wvalid),
    .buf_wflags(buf_wflags),
    .buf_write_flags(buf_write_flags),
    .buf_read_flags(buf_read_flags),
    .queue_alloc(queue_alloc),
    .queue_accept(queue_accept),
    .queue_abort(queue_abort),
    .queue_mark_index(queue_mark_index),
    .queue_estimate_valid(queue_estimate_valid),
    .queue_estimate_index(queue_estimate_index),
    .queue_estimate_due(queue_estimate_due),
    .queue_pop(queue_pop),
    .queue_count(queue_count),
    .queue_head_accepted(queue_head_accepted),
    .queue_head_aborted(queue_head_aborted),
    .queue_head_estimated(queue_head_estimated),
    .queue_head_delta(queue_head_delta),
    .trk_slot_data(trk_slot_data),
    .trk_slot_first(trk_slot_first),
    .trk_slot_pre(trk_slot_pre),
    .trk_slot_end(trk_slot_end),
    .trk_delta(trk_delta),
    .trk_ramp_base(trk_ramp_base),
    .scan_en(scan_en)
  );

  // delay the words in the look-ahead buffer
  // A burst is decided once it is aborted, or accepted with its estimate
  assign queue_head_decided = queue_head_aborted | (queue_head_accepted & queue_head_estimated);

  lookahead_buf u_lookahead_buf (
    .core_clk(core_clk),
    .core_rst_n(top_core_rst_n),
    .buf_wvalid(buf_wvalid[0]),
    .buf_wdata(buf_wdata),
    .buf_write_flags(buf_write_flags),
    .queue_head_decided(queue_head_decided),
    .buf_rdata(buf_rdata),
    .buf_read_flags(buf_read_flags),
    .scan_en(scan_en)
  );

  // combine the estimates and queue them
  est_combine u_est_combine (
    .core_clk(core_clk),
    .core_rst_n(top_core_rst_n),
    .fe_valid(fe_valid),
    .fe_sum_i(fe_sum_i),
    .fe_sum_q(fe_sum_q),
    .sts_delta(sts_delta),
    .queue_alloc(queue_alloc),
    .queue_accept(queue_accept),
    .queue_abort(queue_abort),
    .queue_mark_index(queue_mark_index),
    .queue_estimate_valid(queue_estimate_valid),
    .queue_estimate_index(queue_estimate_index),
    .queue_estimate_due(queue_estimate_due),
    .queue_pop(queue_pop),
    .queue_count(queue_count),
    .queue_head_accepted(queue_head_accepted),
    .queue_head_aborted(queue_head_aborted),
    .queue_head_estimated(queue_head_estimated),
    .queue_head_delta(queue_head_delta),
    .scan_en(scan_en)
  );

  // exchange windows and add the quadrant offsets
  window_xchg u_window_xchg (
    .core_clk(core_clk),
    .core_rst_n(top_core_rst_n),
    .bsum_valid(trk_bsum_valid),
    .bsum_first(trk_bsum_first),
    .bsum_end(trk_bsum_end),
    .bsum(trk_bsum),
    .win_valid(trk_win_valid),
    .bsum_left(trk_bsum_left),
    .bsum_right(trk_bsum_right),
    .phi_valid(trk_phi_valid),
    .phi_first(trk_phi_first),
    .phi(trk_phi),
    .phi_prev(trk_phi_prev),
    .jump_valid(trk_jump_valid),
    .jump_first(trk_jump_first),
    .jump(trk_jump),
    .qoffset(trk_qoffset),
    .qlast_valid(trk_qlast_valid),
    .qlast_first(trk_qlast_first),
    .qlast(trk_qlast),
    .qprev(trk_qprev),
    .scan_en(scan_en)
  );

  // register the FEC output
  fec_out u_fec_out (
    .core_clk(core_clk),
    .core_rst_n(top_core_rst_n),
    .lane_valid(lane_fec_valid),
    .lane_first(lane_fec_first),
    .lane_xi(lane_fec_xi),
    .lane_xq(lane_fec_xq),
    .lane_yi(lane_fec_yi),
    .lane_yq(lane_fec_yq),
    .lane_xbits(lane_fec_xbits),
    .lane_ybits(lane_fec_ybits),
    .fec_valid(fec_valid),
    .fec_first(fec_first),
    .fec_xi(fec_xi),
    .fec_xq(fec_xq),
    .fec_yi(fec_yi),
    .fec_yq(fec_yq),
    .fec_xbits(fec_xbits),
    .fec_ybits(fec_ybits)
  );

  // tie off the top's own chains until they are stitched
  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_CHAINS-1:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[LANES*PART_SCAN_CHAINS +: TOP_CHAINS];
  assign scan_out[LANES*PART_SCAN_CHAINS +: TOP_CHAINS] = '0;

endmodule
