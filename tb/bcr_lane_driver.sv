// Lane PHY model

module bcr_lane_driver
  import bcr_pkg::*;
  import bcr_model_pkg::*;
  import bcr_tb_pkg::*;
(
  input  int                    lane,
  output logic                  lane_clk,
  output logic                  lane_rst_n,
  output logic [WORD_BITS-1:0]  lane_word
);

  timeunit 1fs;
  timeprecision 1fs;

  bit in_reset = 1'b1;

  initial begin
    lane_clk = 1'b0;
    lane_rst_n = 1'b0;
    lane_word = '0;
  end

  // clock at its own period and phase; the period is read every cycle
  initial begin
    wait (clocks_configured);
    #(2 * lane_period_fs[lane] + lane_phase_fs[lane]);
    forever begin
      lane_clk = 1'b1;
      #(lane_period_fs[lane] / 2);
      lane_clk = 1'b0;
      #(lane_period_fs[lane] - lane_period_fs[lane] / 2);
    end
  end

  // drive reset and the next due word half a cycle before the capturing edge
  always @(negedge lane_clk) begin
    bit reset_ends;
    longint now;

    now = $time;
    reset_ends = 1'b0;
    if (lane_reset_cycles[lane] > 0) begin
      lane_reset_cycles[lane]--;
      lane_rst_n = 1'b0;
      in_reset = 1'b1;
    end else begin
      reset_ends = in_reset;
      lane_rst_n = 1'b1;
      in_reset = 1'b0;
    end

    // a lost word leaves a gap in its place
    if (tx_word[lane].size() > 0 && tx_due[lane][0] <= now)
      slot_pin_fs[lane].push_back(now + lane_period_fs[lane] - lane_period_fs[lane] / 2);
    if (lane_lose_words[lane] > 0 && tx_word[lane].size() > 0 && tx_due[lane][0] <= now) begin
      lane_lose_words[lane]--;
      void'(tx_word[lane].pop_front());
      void'(tx_due[lane].pop_front());
      void'(tx_mark[lane].pop_front());
      lane_word = gap_word();
    end else if (tx_word[lane].size() > 0 && tx_due[lane][0] <= now) begin
      int mark;
      mark = tx_mark[lane].pop_front();
      lane_word = tx_word[lane].pop_front();
      void'(tx_due[lane].pop_front());
      lane_sent[lane]++;
      if (mark >= 0)
        mark_time[mark] = now + lane_period_fs[lane] - lane_period_fs[lane] / 2;
      if (reset_ends && core_cycle > 0)
        note($sformatf("lane %0d: %s word at the first edge after reset", lane,
                       lane_word[FLAG_IDLE] ? "idle" : lane_word[FLAG_VALID] ? "data" : "gap"));
    end else begin
      lane_word = gap_word();
    end
  end

endmodule
