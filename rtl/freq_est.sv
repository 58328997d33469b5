// Preamble frequency estimate

module freq_est
  import bcr_pkg::*;
  import bcr_tables_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // live aligned word
  input  logic                          word_valid,
  input  logic [2:0]                    word_flags,
  input  logic [PAYLOAD_BITS-1:0]       word_data,
  input  logic                          flush,

  // configuration
  input  logic [6:0]                    preamble_len,

  // estimate
  output logic                          fe_valid,
  output logic signed [FE_SUM_BITS-1:0] fe_sum_i,
  output logic signed [FE_SUM_BITS-1:0] fe_sum_q,

  // test
  input  logic                          scan_en
);

  localparam int PAIRS = POLS * (S - 1);
  localparam int DIFF_BITS = ANGLE_BITS - 2;
  localparam int TREE_BITS = UNIT_BITS + $clog2(PAIRS);

  // pick out data words, dropped on a flush
  logic data_word;
  logic burst_start;

  assign data_word = word_valid & word_flags[2] & ~word_flags[0] & ~flush;
  assign burst_start = data_word & word_flags[1];

  // count the preamble words of a burst
  localparam int GAP_BITS = $clog2(END_GAP_SLOTS);

  logic                collecting;
  logic [6:0]          length;
  logic [6:0]          count;
  logic [6:0]          count_next;
  logic [GAP_BITS-1:0] gap_count;
  logic                gap_end;
  logic                take;
  logic                take_last;

  assign take = burst_start | (data_word & collecting);
  assign count_next = burst_start ? 7'd1 : count + 7'd1;
  assign take_last = take & (count_next == (burst_start ? preamble_len : length));

  // End the collection where the framer ends the burst
  // A burst ends after END_GAP_SLOTS slots without a data word, and data
  // words after that belong to no burst, so they must not complete a short
  // burst's preamble.
  assign gap_end = collecting & ~data_word & (gap_count == GAP_BITS'(END_GAP_SLOTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      length <= 7'd0;
      count <= 7'd0;
      gap_count <= '0;
    end else begin
      if (burst_start) begin
        length <= preamble_len;
      end
      if (take) begin
        count <= count_next;
      end
      if (flush || gap_end) begin
        collecting <= 1'b0;
      end else if (take) begin
        collecting <= ~take_last;
      end
      if (data_word || !collecting) begin
        gap_count <= '0;
      end else begin
        gap_count <= gap_count + 1'b1;
      end
    end
  end

  // look up the angles, keeping what the fourth power needs
  // Every stage below loads only with a preamble word on its way to the sum,
  // so the stages hold for the rest of the burst and between bursts.
  logic [DIFF_BITS-1:0] angle_s1 [POLS][S];
  logic                 take_s1;
  logic                 clear_s1;
  logic                 last_s1;
  logic                 angle_clk;

  bcr_clock_gate u_angle_gate (
    .clk     (clk),
    .enable  (~rst_n | take),
    .scan_en (scan_en),
    .gclk    (angle_clk)
  );

  for (genvar p = 0; p < POLS; p++) begin : g_pol_angle
    for (genvar n = 0; n < S; n++) begin : g_symbol_angle
      // the two upper bits are not needed
      /* verilator lint_off UNUSEDSIGNAL */
      logic [ANGLE_BITS-1:0] angle;
      /* verilator lint_on UNUSEDSIGNAL */

      angle_lut u_angle (
        .sample_i(word_data[SYMBOL_BITS*(POLS*n+p) +: SAMPLE_BITS]),
        .sample_q(word_data[SYMBOL_BITS*(POLS*n+p) + SAMPLE_BITS +: SAMPLE_BITS]),
        .angle(angle)
      );

      always_ff @(posedge angle_clk) begin
        if (!rst_n) begin
          angle_s1[p][n] <= '0;
        end else begin
          angle_s1[p][n] <= DIFF_BITS'(angle);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_s1 <= 1'b0;
      clear_s1 <= 1'b0;
      last_s1 <= 1'b0;
    end else begin
      take_s1 <= take;
      clear_s1 <= burst_start;
      last_s1 <= take_last;
    end
  end

  // take the differences of neighbouring symbols
  logic [DIFF_BITS-1:0] diff_s2 [PAIRS];
  logic                 take_s2;
  logic                 clear_s2;
  logic                 last_s2;
  logic                 diff_clk;

  bcr_clock_gate u_diff_gate (
    .clk     (clk),
    .enable  (~rst_n | take_s1),
    .scan_en (scan_en),
    .gclk    (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        diff_s2[k] <= '0;
      end
    end else begin
      for (int p = 0; p < POLS; p++) begin
        for (int n = 1; n < S; n++) begin
          diff_s2[p*(S-1)+n-1] <= angle_s1[p][n] - angle_s1[p][n-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_s2 <= 1'b0;
      clear_s2 <= 1'b0;
      last_s2 <= 1'b0;
    end else begin
      take_s2 <= take_s1;
      clear_s2 <= clear_s1;
      last_s2 <= last_s1;
    end
  end

  // look up the unit vectors of the fourth powers
  logic signed [UNIT_BITS-1:0] unit_i_s3 [PAIRS];
  logic signed [UNIT_BITS-1:0] unit_q_s3 [PAIRS];
  logic                        take_s3;
  logic                        clear_s3;
  logic                        last_s3;
  logic                        unit_clk;

  bcr_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (~rst_n | take_s2),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        unit_i_s3[k] <= '0;
        unit_q_s3[k] <= '0;
      end
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        unit_i_s3[k] <= unit_cos({diff_s2[k], 2'b00});
        unit_q_s3[k] <= unit_sin({diff_s2[k], 2'b00});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_s3 <= 1'b0;
      clear_s3 <= 1'b0;
      last_s3 <= 1'b0;
    end else begin
      take_s3 <= take_s2;
      clear_s3 <= clear_s2;
      last_s3 <= last_s2;
    end
  end

  // sum the word
  logic signed [TREE_BITS-1:0] tree_i;
  logic signed [TREE_BITS-1:0] tree_q;
  logic signed [TREE_BITS-1:0] word_i_s4;
  logic signed [TREE_BITS-1:0] word_q_s4;
  logic                        take_s4;
  logic                        clear_s4;
  logic                        last_s4;
  logic                        word_clk;

  always_comb begin
    tree_i = '0;
    tree_q = '0;
    for (int k = 0; k < PAIRS; k++) begin
      tree_i = tree_i + TREE_BITS'(unit_i_s3[k]);
      tree_q = tree_q + TREE_BITS'(unit_q_s3[k]);
    end
  end

  bcr_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (~rst_n | take_s3),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_i_s4 <= '0;
      word_q_s4 <= '0;
    end else begin
      word_i_s4 <= tree_i;
      word_q_s4 <= tree_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_s4 <= 1'b0;
      clear_s4 <= 1'b0;
      last_s4 <= 1'b0;
    end else begin
      take_s4 <= take_s3;
      clear_s4 <= clear_s3;
      last_s4 <= last_s3;
    end
  end

  // accumulate, and present the sum after the last preamble word
  logic signed [FE_SUM_BITS-1:0] sum_i;
  logic signed [FE_SUM_BITS-1:0] sum_q;
  logic signed [FE_SUM_BITS-1:0] sum_i_next;
  logic signed [FE_SUM_BITS-1:0] sum_q_next;
  logic                          sum_clk;

  assign sum_i_next = (clear_s4 ? FE_SUM_BITS'(0) : sum_i) + FE_SUM_BITS'(word_i_s4);
  assign sum_q_next = (clear_s4 ? FE_SUM_BITS'(0) : sum_q) + FE_SUM_BITS'(word_q_s4);

  bcr_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (~rst_n | take_s4),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_i_next;
      sum_q <= sum_q_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
      fe_sum_i <= '0;
      fe_sum_q <= '0;
    end else begin
      fe_valid <= take_s4 & last_s4;
      if (take_s4 & last_s4) begin
        fe_sum_i <= sum_i_next;
        fe_sum_q <= sum_q_next;
      end
    end
  end

endmodule
