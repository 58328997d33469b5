// Tracking path

module track
  import bcr_pkg::*;
  import bcr_tables_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // buffered word, straight from the SRAMs
  input  logic [PAYLOAD_BITS-1:0]      buf_rdata,

  // slot control, one cycle after buf_rdata
  input  logic                         trk_slot_data,
  input  logic                         trk_slot_first,
  input  logic                         trk_slot_pre,
  input  logic                         trk_slot_end,
  input  logic [PHASE_BITS-1:0]        trk_delta,
  input  logic [PHASE_BITS-1:0]        trk_ramp_base,

  // window exchange
  output logic                         trk_bsum_valid,
  output logic                         trk_bsum_first,
  output logic                         trk_bsum_end,
  output logic [POLS*2*BSUM_BITS-1:0]  trk_bsum,
  input  logic                         trk_win_valid,
  input  logic [POLS*2*BSUM_BITS-1:0]  trk_bsum_left,
  input  logic [POLS*2*BSUM_BITS-1:0]  trk_bsum_right,

  // unwrapping and quadrant offset
  output logic                         trk_phi_valid,
  output logic                         trk_phi_first,
  output logic [POLS*ANGLE_BITS-1:0]   trk_phi,
  input  logic [POLS*ANGLE_BITS-1:0]   trk_phi_prev,
  output logic                         trk_jump_valid,
  output logic                         trk_jump_first,
  output logic [POLS*2-1:0]            trk_jump,
  input  logic [POLS*2-1:0]            trk_qoffset,

  // last quadrant
  output logic                         trk_qlast_valid,
  output logic                         trk_qlast_first,
  output logic [POLS*2-1:0]            trk_qlast,
  input  logic [POLS*2-1:0]            trk_qprev,

  // FEC output
  output logic                         fec_valid,
  output logic                         fec_first,
  output logic [S*OUT_SAMPLE_BITS-1:0] fec_xi,
  output logic [S*OUT_SAMPLE_BITS-1:0] fec_xq,
  output logic [S*OUT_SAMPLE_BITS-1:0] fec_yi,
  output logic [S*OUT_SAMPLE_BITS-1:0] fec_yq,
  output logic [S*2-1:0]               fec_xbits,
  output logic [S*2-1:0]               fec_ybits,

  // test
  input  logic                         scan_en
);

  localparam int SYMBOLS = POLS * S;
  localparam int ANGLE_BUS = SYMBOLS * ANGLE_BITS;
  localparam int QUAD_BUS = SYMBOLS * 2;
  localparam int BSUM_BUS = POLS * 2 * BSUM_BITS;

  // word tags, carried with the symbols
  localparam int TAG_VALID = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_PAYLOAD = 2;
  localparam int TAG_PAYLOAD_FIRST = 3;
  localparam int TAGS = 4;

  // stages between the pending word and the window sum
  localparam int WAIT_STAGES = 3;

  // latency of track_atan12
  localparam int PHASE_STAGES = 6;

  // Angles of symbol S-1 of both polarizations, from this bit up
  // Their quadrants reach trk_qlast in every cycle, valid or not, so these
  // bits stay on the free-running clock. The lower angles matter only for
  // payload words.
  localparam int ANGLE_LAST = ANGLE_BITS * POLS * (S - 1);

  // place symbol n of polarization p on a bus, as in the lane word
  function automatic int at(input int p, input int n);
    return POLS * n + p;
  endfunction

  // map a quadrant difference to its bit pair, bit 1 first
  function automatic logic [1:0] gray(input logic [1:0] difference);
    return {difference[1], difference[1] ^ difference[0]};
  endfunction

  // register the buffered word and wait for its slot control
  // The slot control comes a cycle after the word, so these two stages run
  // in every cycle.
  logic [PAYLOAD_BITS-1:0] word_s0;
  logic [PAYLOAD_BITS-1:0] word_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_s0 <= '0;
      word_s1 <= '0;
    end else begin
      word_s0 <= buf_rdata;
      word_s1 <= word_s0;
    end
  end

  // look up the angles and register the slot control
  logic [ANGLE_BUS-1:0]            theta_s1;
  logic [PAYLOAD_BITS-1:0]         word_s2;
  logic [ANGLE_LAST-1:0]           theta_low_s2;
  logic [ANGLE_BUS-1:ANGLE_LAST]   theta_last_s2;
  logic [ANGLE_BUS-1:0]            theta_s2;
  logic                            data_s2;
  logic                            first_s2;
  logic                            pre_s2;
  logic                            end_s2;
  logic [PHASE_BITS-1:0]           delta_s2;
  logic [PHASE_BITS-1:0]           base_s2;
  logic                            theta_clk;
  logic                            word_s2_clk;

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_angle_in
    logic [ANGLE_BITS-1:0] angle;

    angle_lut u_angle (
      .sample_i(word_s1[SYMBOL_BITS*k +: SAMPLE_BITS]),
      .sample_q(word_s1[SYMBOL_BITS*k + SAMPLE_BITS +: SAMPLE_BITS]),
      .angle(angle)
    );

    assign theta_s1[ANGLE_BITS*k +: ANGLE_BITS] = angle;
  end

  bcr_clock_gate u_theta_gate (
    .clk     (clk),
    .enable  (~rst_n | trk_slot_data),
    .scan_en (scan_en),
    .gclk    (theta_clk)
  );

  bcr_clock_gate u_word_s2_gate (
    .clk     (clk),
    .enable  (~rst_n | (trk_slot_data & ~trk_slot_pre)),
    .scan_en (scan_en),
    .gclk    (word_s2_clk)
  );

  always_ff @(posedge theta_clk) begin
    if (!rst_n) begin
      theta_low_s2 <= '0;
    end else begin
      theta_low_s2 <= theta_s1[ANGLE_LAST-1:0];
    end
  end

  always_ff @(posedge word_s2_clk) begin
    if (!rst_n) begin
      word_s2 <= '0;
    end else begin
      word_s2 <= word_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      theta_last_s2 <= '0;
      data_s2 <= 1'b0;
      first_s2 <= 1'b0;
      pre_s2 <= 1'b0;
      end_s2 <= 1'b0;
      delta_s2 <= '0;
      base_s2 <= '0;
    end else begin
      theta_last_s2 <= theta_s1[ANGLE_BUS-1:ANGLE_LAST];
      data_s2 <= trk_slot_data;
      first_s2 <= trk_slot_first;
      pre_s2 <= trk_slot_pre;
      end_s2 <= trk_slot_end;
      delta_s2 <= trk_delta;
      base_s2 <= trk_ramp_base;
    end
  end

  assign theta_s2 = {theta_last_s2, theta_low_s2};

  // remove the ramp and tag the word
  logic [ANGLE_BUS-1:0]            beta_s2;
  logic [PAYLOAD_BITS-1:0]         word_s3;
  logic [ANGLE_LAST-1:0]           beta_low_s3;
  logic [ANGLE_BUS-1:ANGLE_LAST]   beta_last_s3;
  logic [ANGLE_BUS-1:0]            beta_s3;
  logic [ANGLE_BITS-1:0]           ramp [S];
  logic [TAGS-1:0]                 tags_s3;
  logic                            end_s3;
  logic                            payload_seen;
  logic                            beta_s3_clk;
  logic                            word_s3_clk;

  always_comb begin
    for (int n = 0; n < S; n++) begin
      ramp[n] = ANGLE_BITS'((base_s2 + PHASE_BITS'(n) * delta_s2 + PHASE_BITS'(128)) >> 8);
    end
    for (int p = 0; p < POLS; p++) begin
      for (int n = 0; n < S; n++) begin
        beta_s2[ANGLE_BITS*at(p, n) +: ANGLE_BITS] = theta_s2[ANGLE_BITS*at(p, n) +: ANGLE_BITS] - ramp[n];
      end
    end
  end

  bcr_clock_gate u_beta_s3_gate (
    .clk     (clk),
    .enable  (~rst_n | data_s2),
    .scan_en (scan_en),
    .gclk    (beta_s3_clk)
  );

  bcr_clock_gate u_word_s3_gate (
    .clk     (clk),
    .enable  (~rst_n | (data_s2 & ~pre_s2)),
    .scan_en (scan_en),
    .gclk    (word_s3_clk)
  );

  always_ff @(posedge beta_s3_clk) begin
    if (!rst_n) begin
      beta_low_s3 <= '0;
    end else begin
      beta_low_s3 <= beta_s2[ANGLE_LAST-1:0];
    end
  end

  always_ff @(posedge word_s3_clk) begin
    if (!rst_n) begin
      word_s3 <= '0;
    end else begin
      word_s3 <= word_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beta_last_s3 <= '0;
      tags_s3 <= '0;
      end_s3 <= 1'b0;
      payload_seen <= 1'b0;
    end else begin
      beta_last_s3 <= beta_s2[ANGLE_BUS-1:ANGLE_LAST];
      tags_s3[TAG_VALID] <= data_s2;
      tags_s3[TAG_FIRST] <= data_s2 & first_s2;
      tags_s3[TAG_PAYLOAD] <= data_s2 & ~pre_s2;
      tags_s3[TAG_PAYLOAD_FIRST] <= data_s2 & ~pre_s2 & (first_s2 | ~payload_seen);
      end_s3 <= end_s2;
      if (data_s2) begin
        payload_seen <= ~pre_s2 | (payload_seen & ~first_s2);
      end
    end
  end

  assign beta_s3 = {beta_last_s3, beta_low_s3};

  // sum the fourth powers of each block
  logic [BSUM_BUS-1:0] block_sum;

  always_comb begin
    for (int p = 0; p < POLS; p++) begin
      logic signed [BSUM_BITS-1:0] sum_i;
      logic signed [BSUM_BITS-1:0] sum_q;
      sum_i = '0;
      sum_q = '0;
      for (int n = 0; n < S; n++) begin
        logic [ANGLE_BITS-1:0] fourth;
        fourth = {beta_s3[ANGLE_BITS*at(p, n) +: ANGLE_BITS-2], 2'b00};
        sum_i = sum_i + BSUM_BITS'(unit_cos(fourth));
        sum_q = sum_q + BSUM_BITS'(unit_sin(fourth));
      end
      block_sum[BSUM_BITS*(2*p) +: BSUM_BITS] = sum_i;
      block_sum[BSUM_BITS*(2*p+1) +: BSUM_BITS] = sum_q;
    end
  end

  // present them to the exchange
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_bsum_valid <= 1'b0;
      trk_bsum_first <= 1'b0;
      trk_bsum_end <= 1'b0;
      trk_bsum <= '0;
    end else begin
      trk_bsum_valid <= tags_s3[TAG_VALID];
      trk_bsum_first <= tags_s3[TAG_FIRST];
      trk_bsum_end <= end_s3;
      if (tags_s3[TAG_VALID]) begin
        trk_bsum <= block_sum;
      end
    end
  end

  // hold the pending word
  // Its block sum stays on trk_bsum. The next data slot or a burst end
  // releases it to the wait stages, and the neighbours from the exchange
  // meet it in the third. Slots without data leave it in place. The symbols
  // and the lower angles are kept for payload words alone.
  logic [PAYLOAD_BITS-1:0]         pend_word;
  logic [ANGLE_LAST-1:0]           pend_beta;
  logic [ANGLE_BUS-1:ANGLE_LAST]   pend_beta_last;
  logic [TAGS-1:0]                 pend_tags;
  logic                            release_pend;
  logic                            pend_clk;
  logic                            pend_last_clk;

  assign release_pend = (tags_s3[TAG_VALID] | end_s3) & pend_tags[TAG_VALID];

  bcr_clock_gate u_pend_gate (
    .clk     (clk),
    .enable  (~rst_n | tags_s3[TAG_PAYLOAD]),
    .scan_en (scan_en),
    .gclk    (pend_clk)
  );

  bcr_clock_gate u_pend_last_gate (
    .clk     (clk),
    .enable  (~rst_n | tags_s3[TAG_VALID]),
    .scan_en (scan_en),
    .gclk    (pend_last_clk)
  );

  always_ff @(posedge pend_clk) begin
    if (!rst_n) begin
      pend_word <= '0;
      pend_beta <= '0;
    end else begin
      pend_word <= word_s3;
      pend_beta <= beta_low_s3;
    end
  end

  always_ff @(posedge pend_last_clk) begin
    if (!rst_n) begin
      pend_beta_last <= '0;
    end else begin
      pend_beta_last <= beta_last_s3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_tags <= '0;
    end else if (tags_s3[TAG_VALID]) begin
      pend_tags <= tags_s3;
    end else if (end_s3) begin
      pend_tags <= '0;
    end
  end

  // wait for the neighbours
  logic [PAYLOAD_BITS-1:0]         wait_word [WAIT_STAGES];
  logic [ANGLE_LAST-1:0]           wait_beta [WAIT_STAGES];
  logic [ANGLE_BUS-1:ANGLE_LAST]   wait_beta_last [WAIT_STAGES];
  logic [BSUM_BUS-1:0]             wait_bsum [WAIT_STAGES];
  logic [TAGS-1:0]                 wait_tags [WAIT_STAGES];

  for (genvar k = 0; k < WAIT_STAGES; k++) begin : g_wait
    logic                    load;
    logic [PAYLOAD_BITS-1:0] word_in;
    logic [ANGLE_LAST-1:0]   beta_in;
    logic [PAYLOAD_BITS-1:0] word;
    logic [ANGLE_LAST-1:0]   beta;
    logic                    stage_clk;

    if (k == 0) begin : g_first
      assign load = release_pend & pend_tags[TAG_PAYLOAD];
      assign word_in = pend_word;
      assign beta_in = pend_beta;
    end else begin : g_next
      assign load = wait_tags[k-1][TAG_PAYLOAD];
      assign word_in = wait_word[k-1];
      assign beta_in = wait_beta[k-1];
    end

    bcr_clock_gate u_gate (
      .clk     (clk),
      .enable  (~rst_n | load),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        word <= '0;
        beta <= '0;
      end else begin
        word <= word_in;
        beta <= beta_in;
      end
    end

    assign wait_word[k] = word;
    assign wait_beta[k] = beta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < WAIT_STAGES; k++) begin
        wait_beta_last[k] <= '0;
        wait_bsum[k] <= '0;
        wait_tags[k] <= '0;
      end
    end else begin
      wait_beta_last[0] <= pend_beta_last;
      wait_bsum[0] <= trk_bsum;
      wait_tags[0] <= release_pend ? pend_tags : '0;
      for (int k = 1; k < WAIT_STAGES; k++) begin
        wait_beta_last[k] <= wait_beta_last[k-1];
        wait_bsum[k] <= wait_bsum[k-1];
        wait_tags[k] <= wait_tags[k-1];
      end
    end
  end

  // register the neighbours from the exchange
  logic                win_valid;
  logic [BSUM_BUS-1:0] win_left;
  logic [BSUM_BUS-1:0] win_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_left <= '0;
      win_right <= '0;
    end else begin
      win_valid <= trk_win_valid;
      win_left <= trk_bsum_left;
      win_right <= trk_bsum_right;
    end
  end

  // find the block phase of each polarization
  for (genvar p = 0; p < POLS; p++) begin : g_phase
    track_atan12 u_atan12 (
      .clk(clk),
      .rst_n(rst_n),
      .own_i(wait_bsum[WAIT_STAGES-1][BSUM_BITS*(2*p) +: BSUM_BITS]),
      .own_q(wait_bsum[WAIT_STAGES-1][BSUM_BITS*(2*p+1) +: BSUM_BITS]),
      .left_i(win_left[BSUM_BITS*(2*p) +: BSUM_BITS]),
      .left_q(win_left[BSUM_BITS*(2*p+1) +: BSUM_BITS]),
      .right_i(win_right[BSUM_BITS*(2*p) +: BSUM_BITS]),
      .right_q(win_right[BSUM_BITS*(2*p+1) +: BSUM_BITS]),
      .phase(trk_phi[ANGLE_BITS*p +: ANGLE_BITS])
    );
  end

  // delay the symbols to the block phase
  logic [PAYLOAD_BITS-1:0]         line_word [PHASE_STAGES-1];
  logic [ANGLE_LAST-1:0]           line_beta [PHASE_STAGES-1];
  logic [ANGLE_BUS-1:ANGLE_LAST]   line_beta_last [PHASE_STAGES-1];
  logic [TAGS-1:0]                 line_tags [PHASE_STAGES];

  for (genvar k = 0; k < PHASE_STAGES - 1; k++) begin : g_line
    logic                    load;
    logic [PAYLOAD_BITS-1:0] word_in;
    logic [ANGLE_LAST-1:0]   beta_in;
    logic [PAYLOAD_BITS-1:0] word;
    logic [ANGLE_LAST-1:0]   beta;
    logic                    stage_clk;

    if (k == 0) begin : g_first
      assign load = wait_tags[WAIT_STAGES-1][TAG_PAYLOAD];
      assign word_in = wait_word[WAIT_STAGES-1];
      assign beta_in = wait_beta[WAIT_STAGES-1];
    end else begin : g_next
      assign load = line_tags[k-1][TAG_PAYLOAD];
      assign word_in = line_word[k-1];
      assign beta_in = line_beta[k-1];
    end

    bcr_clock_gate u_gate (
      .clk     (clk),
      .enable  (~rst_n | load),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        word <= '0;
        beta <= '0;
      end else begin
        word <= word_in;
        beta <= beta_in;
      end
    end

    assign line_word[k] = word;
    assign line_beta[k] = beta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PHASE_STAGES - 1; k++) begin
        line_beta_last[k] <= '0;
      end
      for (int k = 0; k < PHASE_STAGES; k++) begin
        line_tags[k] <= '0;
      end
    end else begin
      line_beta_last[0] <= wait_beta_last[WAIT_STAGES-1];
      line_tags[0] <= {wait_tags[WAIT_STAGES-1][TAGS-1:1], win_valid};
      for (int k = 1; k < PHASE_STAGES - 1; k++) begin
        line_beta_last[k] <= line_beta_last[k-1];
      end
      for (int k = 1; k < PHASE_STAGES; k++) begin
        line_tags[k] <= line_tags[k-1];
      end
    end
  end

  // present the block phases
  assign trk_phi_valid = line_tags[PHASE_STAGES-1][TAG_VALID];
  assign trk_phi_first = line_tags[PHASE_STAGES-1][TAG_FIRST];

  // look up the angles again beside the block phase
  logic [ANGLE_BUS-1:0]            theta_line;
  logic [PAYLOAD_BITS-1:0]         word_p0;
  logic [ANGLE_LAST-1:0]           beta_low_p0;
  logic [ANGLE_BUS-1:ANGLE_LAST]   beta_last_p0;
  logic [ANGLE_BUS-1:0]            beta_p0;
  logic [ANGLE_BUS-1:0]            theta_p0;
  logic                            p0_clk;

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_angle_out
    logic [ANGLE_BITS-1:0] angle;

    angle_lut u_angle (
      .sample_i(line_word[PHASE_STAGES-2][SYMBOL_BITS*k +: SAMPLE_BITS]),
      .sample_q(line_word[PHASE_STAGES-2][SYMBOL_BITS*k + SAMPLE_BITS +: SAMPLE_BITS]),
      .angle(angle)
    );

    assign theta_line[ANGLE_BITS*k +: ANGLE_BITS] = angle;
  end

  bcr_clock_gate u_p0_gate (
    .clk     (clk),
    .enable  (~rst_n | line_tags[PHASE_STAGES-2][TAG_PAYLOAD]),
    .scan_en (scan_en),
    .gclk    (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    if (!rst_n) begin
      theta_p0 <= '0;
      word_p0 <= '0;
      beta_low_p0 <= '0;
    end else begin
      theta_p0 <= theta_line;
      word_p0 <= line_word[PHASE_STAGES-2];
      beta_low_p0 <= line_beta[PHASE_STAGES-2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beta_last_p0 <= '0;
    end else begin
      beta_last_p0 <= line_beta_last[PHASE_STAGES-2];
    end
  end

  assign beta_p0 = {beta_last_p0, beta_low_p0};

  // form the rotation and quadrant without the quadrant offset
  logic [ANGLE_BUS-1:0]         rotation_p0;
  logic [QUAD_BUS-1:0]          quadrant_p0;
  logic [PAYLOAD_BITS-1:0]      word_p1;
  logic [ANGLE_BUS-1:0]         rotation_p1;
  logic [QUAD_BUS-1:0]          quadrant_p1;
  logic signed [ANGLE_BITS-1:0] jump_up_above [POLS];
  logic signed [ANGLE_BITS-1:0] jump_down_below [POLS];
  logic [TAGS-1:0]              tags_p1;
  logic                         p1_clk;

  always_comb begin
    for (int p = 0; p < POLS; p++) begin
      for (int n = 0; n < S; n++) begin
        logic [ANGLE_BITS-1:0] phi;
        logic [ANGLE_BITS-1:0] beta;
        phi = trk_phi[ANGLE_BITS*p +: ANGLE_BITS];
        beta = beta_p0[ANGLE_BITS*at(p, n) +: ANGLE_BITS];
        rotation_p0[ANGLE_BITS*at(p, n) +: ANGLE_BITS] = theta_p0[ANGLE_BITS*at(p, n) +: ANGLE_BITS] - beta + phi;
        quadrant_p0[2*at(p, n) +: 2] = 2'((beta - phi) >> (ANGLE_BITS - 2));
      end
    end
  end

  bcr_clock_gate u_p1_gate (
    .clk     (clk),
    .enable  (~rst_n | line_tags[PHASE_STAGES-1][TAG_PAYLOAD]),
    .scan_en (scan_en),
    .gclk    (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    if (!rst_n) begin
      word_p1 <= '0;
      rotation_p1 <= '0;
    end else begin
      word_p1 <= word_p0;
      rotation_p1 <= rotation_p0;
    end
  end

  // set the jump thresholds, so that the jump takes two comparisons
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant_p1 <= '0;
      for (int p = 0; p < POLS; p++) begin
        jump_up_above[p] <= '0;
        jump_down_below[p] <= '0;
      end
      tags_p1 <= '0;
    end else begin
      quadrant_p1 <= quadrant_p0;
      for (int p = 0; p < POLS; p++) begin
        jump_up_above[p] <= signed'(trk_phi[ANGLE_BITS*p +: ANGLE_BITS]) + ANGLE_BITS'(32);
        jump_down_below[p] <= signed'(trk_phi[ANGLE_BITS*p +: ANGLE_BITS]) - ANGLE_BITS'(32);
      end
      tags_p1 <= line_tags[PHASE_STAGES-1];
    end
  end

  // compare with the previous block phase
  // The jump is +1 where phi - previous is below -32 and -1 where it is
  // above 32, so previous is compared with phi + 32 and phi - 32.
  logic [QUAD_BUS-1:0] quadrant_j0;
  logic [TAGS-1:0]     tags_j0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_jump_valid <= 1'b0;
      trk_jump_first <= 1'b0;
      trk_jump <= '0;
      quadrant_j0 <= '0;
      tags_j0 <= '0;
    end else begin
      trk_jump_valid <= tags_p1[TAG_VALID];
      trk_jump_first <= tags_p1[TAG_FIRST];
      for (int p = 0; p < POLS; p++) begin
        logic signed [ANGLE_BITS-1:0] previous;
        previous = trk_phi_prev[ANGLE_BITS*p +: ANGLE_BITS];
        if (previous > jump_up_above[p]) begin
          trk_jump[2*p +: 2] <= 2'b01;
        end else if (previous < jump_down_below[p]) begin
          trk_jump[2*p +: 2] <= 2'b11;
        end else begin
          trk_jump[2*p +: 2] <= 2'b00;
        end
      end
      quadrant_j0 <= quadrant_p1;
      tags_j0 <= tags_p1;
    end
  end

  // register the quadrant offset as it comes
  logic [POLS*2-1:0]   offset_j1;
  logic [QUAD_BUS-1:0] quadrant_j1;
  logic [TAGS-1:0]     tags_j1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_j1 <= '0;
      quadrant_j1 <= '0;
      tags_j1 <= '0;
    end else begin
      offset_j1 <= trk_qoffset;
      quadrant_j1 <= quadrant_j0;
      tags_j1 <= tags_j0;
    end
  end

  // derotate every symbol
  logic signed [OUT_SAMPLE_BITS-1:0] out_i [POLS][S];
  logic signed [OUT_SAMPLE_BITS-1:0] out_q [POLS][S];

  for (genvar p = 0; p < POLS; p++) begin : g_pol_derotate
    for (genvar n = 0; n < S; n++) begin : g_symbol_derotate
      track_derotate u_derotate (
        .clk(clk),
        .rst_n(rst_n),
        .sample_i(word_p1[SYMBOL_BITS*at(p, n) +: SAMPLE_BITS]),
        .sample_q(word_p1[SYMBOL_BITS*at(p, n) + SAMPLE_BITS +: SAMPLE_BITS]),
        .rotation(rotation_p1[ANGLE_BITS*at(p, n) +: ANGLE_BITS]),
        .offset(offset_j1[2*p +: 2]),
        .load_lookup(tags_p1[TAG_PAYLOAD]),
        .load_product(tags_j0[TAG_PAYLOAD]),
        .load_output(tags_j1[TAG_PAYLOAD]),
        .out_i(out_i[p][n]),
        .out_q(out_q[p][n]),
        .scan_en(scan_en)
      );
    end
  end

  // decide the quadrants
  logic [QUAD_BUS-1:0] quadrant_j2;
  logic [TAGS-1:0]     tags_j2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant_j2 <= '0;
      tags_j2 <= '0;
      trk_qlast_valid <= 1'b0;
      trk_qlast_first <= 1'b0;
    end else begin
      for (int p = 0; p < POLS; p++) begin
        for (int n = 0; n < S; n++) begin
          quadrant_j2[2*at(p, n) +: 2] <= quadrant_j1[2*at(p, n) +: 2] - offset_j1[2*p +: 2];
        end
      end
      tags_j2 <= tags_j1;
      trk_qlast_valid <= tags_j1[TAG_VALID];
      trk_qlast_first <= tags_j1[TAG_FIRST];
    end
  end

  // present the last quadrants
  for (genvar p = 0; p < POLS; p++) begin : g_qlast
    assign trk_qlast[2*p +: 2] = quadrant_j2[2*at(p, S-1) +: 2];
  end

  // wait for the previous quadrant
  logic [QUAD_BUS-1:0]                 quadrant_j3;
  logic [TAGS-1:0]                     tags_j3;
  logic [SYMBOLS*OUT_SAMPLE_BITS-1:0]  sample_i_j3;
  logic [SYMBOLS*OUT_SAMPLE_BITS-1:0]  sample_q_j3;
  logic                                j3_clk;

  bcr_clock_gate u_j3_gate (
    .clk     (clk),
    .enable  (~rst_n | tags_j2[TAG_PAYLOAD]),
    .scan_en (scan_en),
    .gclk    (j3_clk)
  );

  always_ff @(posedge j3_clk) begin
    if (!rst_n) begin
      quadrant_j3 <= '0;
      sample_i_j3 <= '0;
      sample_q_j3 <= '0;
    end else begin
      quadrant_j3 <= quadrant_j2;
      for (int p = 0; p < POLS; p++) begin
        for (int n = 0; n < S; n++) begin
          sample_i_j3[OUT_SAMPLE_BITS*at(p, n) +: OUT_SAMPLE_BITS] <= out_i[p][n];
          sample_q_j3[OUT_SAMPLE_BITS*at(p, n) +: OUT_SAMPLE_BITS] <= out_q[p][n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_j3 <= '0;
    end else begin
      tags_j3 <= tags_j2;
    end
  end

  // decode the bit pairs
  logic [S*2-1:0] bits [POLS];

  always_comb begin
    for (int p = 0; p < POLS; p++) begin
      for (int n = 0; n < S; n++) begin
        logic [1:0] previous;
        previous = n == 0 ? trk_qprev[2*p +: 2] : quadrant_j3[2*at(p, n-1) +: 2];
        bits[p][2*n +: 2] = gray(quadrant_j3[2*at(p, n) +: 2] - previous);
      end
    end
  end

  // present payload words, holding the outputs between them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_valid <= 1'b0;
      fec_first <= 1'b0;
      fec_xi <= '0;
      fec_xq <= '0;
      fec_yi <= '0;
      fec_yq <= '0;
      fec_xbits <= '0;
      fec_ybits <= '0;
    end else begin
      fec_valid <= tags_j3[TAG_VALID] & tags_j3[TAG_PAYLOAD];
      if (tags_j3[TAG_VALID] & tags_j3[TAG_PAYLOAD]) begin
        fec_first <= tags_j3[TAG_PAYLOAD_FIRST];
        for (int n = 0; n < S; n++) begin
          fec_xi[OUT_SAMPLE_BITS*n +: OUT_SAMPLE_BITS] <= sample_i_j3[OUT_SAMPLE_BITS*at(0, n) +: OUT_SAMPLE_BITS];
          fec_xq[OUT_SAMPLE_BITS*n +: OUT_SAMPLE_BITS] <= sample_q_j3[OUT_SAMPLE_BITS*at(0, n) +: OUT_SAMPLE_BITS];
          fec_yi[OUT_SAMPLE_BITS*n +: OUT_SAMPLE_BITS] <= sample_i_j3[OUT_SAMPLE_BITS*at(1, n) +: OUT_SAMPLE_BITS];
          fec_yq[OUT_SAMPLE_BITS*n +: OUT_SAMPLE_BITS] <= sample_q_j3[OUT_SAMPLE_BITS*at(1, n) +: OUT_SAMPLE_BITS];
        end
        fec_xbits <= bits[0];
        fec_ybits <= bits[1];
      end
    end
  end

endmodule
